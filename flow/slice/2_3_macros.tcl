# rfe_slice memory placement

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 2_2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find a memory by its instance name or the name of its wrapper
proc find_memory {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one memory named $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Columns from the north edge, pins facing the logic between them
# West: window low over high-water, mirrored so that the pins face east toward the checker.
# Middle: window high over reorder, pins west toward the checker.
# East: context over fragment, pins west toward the reassembler.
set columns {
    west   {u_window_low  u_high_water} MY
    middle {u_window_high u_reorder}    R0
    east   {u_context     u_fragment}   R0
}

# Share the free width between the two channels as 2:1, since the west channel faces four pin
# edges and the east channel two. Each pin edge needs at least 10 um of logic in front of it.
set column_width [lindex [size_of [find_memory u_window_low]] 0]
set free_width [expr {$core_right - $core_left - 3 * $column_width}]
set west_channel [expr {2.0 * $free_width / 3}]
set east_channel [expr {$free_width - $west_channel}]
if {$west_channel < 20.0 || $east_channel < 10.0} {
    error [format "channels of %.1f and %.1f um leave less than 10 um in front of a pin edge" $west_channel $east_channel]
}
puts [format "Channels between the memory columns: %.1f um (west) and %.1f um (east)" $west_channel $east_channel]

set site_width 0.054
set row_height 0.270
set column_left [dict create \
    west $core_left \
    middle [expr {$core_left + $column_width + $west_channel}] \
    east [expr {$core_right - $column_width}]]

foreach {column names orientation} $columns {
    # Snap the column to the site grid and stack its memories down from the core's top
    set x [expr {$core_left + floor(([dict get $column_left $column] - $core_left) / $site_width) * $site_width}]
    set y $core_top
    foreach name $names {
        set inst [find_memory $name]
        lassign [size_of $inst] width height
        set y [expr {$y - $height}]
        set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height) * $row_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        puts [format "Placed %s (%s) at %.3f %.3f %s" $name [[$inst getMaster] getName] $x $y $orientation]
    }
}

# Keep cells and repair buffers off the memories and their edges
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

save_stage 2_3_macros
