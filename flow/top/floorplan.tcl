# rfe_top floorplan

source [file join [file dirname [info script]] tech.tcl]
read_physical_views
read_verilog $::env(NETLIST)
link_design rfe_top

# Swap the flops for scan flops before the outline is sized
# The reset synchronizers assert asynchronously, and no ASAP7 scan flop has an
# asynchronous reset, so they stay out of the chains.
source [file join [file dirname [info script]] .. common scan.tcl]
insert_scan_flops [ord::get_db_block] {u_core_reset.* u_apb_reset.* u_apb_reset_core.*}

read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc sites {microns} {
    return [expr {int(ceil($microns / $::site_width - 1e-6))}]
}
proc rows {microns} {
    return [expr {int(ceil($microns / $::row_height - 1e-6))}]
}

# Find the slices and measure one
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "expected eight rfe_slice instances, found [llength $slices]: $slices"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_sites [sites [ord::dbu_to_microns [$slice_master getWidth]]]
set slice_rows [rows [ord::dbu_to_microns [$slice_master getHeight]]]

# Derive the outline from the slice, in sites across and rows up
set west_strip [sites 40]
set channel_sites [sites 10]
set channel_rows [rows 10]
set column [sites 20]
set south_strip [rows 60]
set north_strip [rows 60]
set slices_east [expr {$west_strip + 4 * $slice_sites + 3 * $channel_sites + $column}]

# Size the east strip at one fifth of the width, so four fifths hold everything to its west
set die_sites [expr {int(ceil($slices_east / 0.8))}]
set die_rows [expr {1 + $south_strip + 2 * $slice_rows + $channel_rows + $north_strip + 1}]
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set keepout_side [expr {$die_width / 5.0}]
puts [format "Outline %.3f x %.3f um, slice %.3f x %.3f um, keep-out %.3f um" $die_width $die_height \
    [expr {$slice_sites * $site_width}] [expr {$slice_rows * $row_height}] $keepout_side]

# Leave the keep-out out of the core, so that it gets no rows. Keep a row free along the south
# and north edges, where a rail on the die edge would get no vias.
set keepout_x [expr {$die_width - $keepout_side}]
set core_south $row_height
set core_north [expr {$die_height - $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list 0 $core_south $keepout_x $core_south $keepout_x $keepout_side \
        $die_width $keepout_side $die_width $core_north 0 $core_north] \
    -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Place the south row upright with pins down, the north row mirrored with pins up
set south_y [expr {(1 + $south_strip) * $row_height}]
set north_y [expr {(1 + $south_strip + $slice_rows + $channel_rows) * $row_height}]
foreach name $slices {
    regexp {u_slice_(\d+)} $name -> index
    set column_index [expr {$index % 4}]
    set x [expr {($west_strip + $column_index * ($slice_sites + $channel_sites)) * $site_width}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $south_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $north_y] -orientation MX
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# Block the south-east corner for the process monitor and thermal sensor
set dbu [$block getDbUnitsPerMicron]
set keepout [list [expr {round($keepout_x * $dbu)}] 0 \
    [expr {round($die_width * $dbu)}] [expr {round($keepout_side * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Keep the routing column east of the slice rows free of cells, from the south row's foot to the
# north row's top: it carries the south row's lanes between the east strip and the south strip.
# With rows there, placement and repair put 1,737 cells in it, the nets from the south strip to
# the repeaters among them turned over u_slice_3's east edge, where the top has no horizontal
# layer, and global routing overflowed there by 1,383 tracks; detailed routing left 668
# violations and sign-off 96 shorts at that edge (run top-route-14).
set column_x0 [expr {round(($west_strip + 4 * $slice_sites + 3 * $channel_sites) * $site_width * $dbu)}]
set column_x1 [expr {round($slices_east * $site_width * $dbu)}]
set column_y0 [expr {round($south_y * $dbu)}]
set column_y1 [expr {round(($north_y + $slice_rows * $row_height) * $dbu)}]
set column_cuts 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $column_y1 || [$box yMax] <= $column_y0
            || [$box xMin] >= $column_x1 || [$box xMax] <= $column_x0} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set pitch [$row_site getWidth]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set direction [$row getDirection]
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($column_x0 - $x) / $pitch}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $x $y $orient $direction $west_sites $pitch
    }
    set east_x [expr {$x + int(ceil(double($column_x1 - $x) / $pitch)) * $pitch}]
    set east_sites [expr {($x_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient $direction $east_sites $pitch
    }
    incr column_cuts
}
if {!$column_cuts} {
    error "floorplan: no row crosses the routing column"
}
puts [format "Routing column x %.3f to %.3f um, y %.3f to %.3f um: %d rows cut" \
    [expr {$column_x0 / double($dbu)}] [expr {$column_x1 / double($dbu)}] \
    [expr {$column_y0 / double($dbu)}] [expr {$column_y1 / double($dbu)}] $column_cuts]

# Cut rows under the slices and across the channels between neighbours in a row, then add taps.
# The channel between the two rows keeps its rows, one row off each slice: a wire from a south
# slice's pins to the north strip crosses two slices: 416 um of M7, whose resistance and
# capacitance alone give about 290 ps of slew against the limit of 320 ps, so its repeater
# stands there. Without rows there, repair legalized those
# repeaters into the routing column and the west strip, and the wires followed them (run
# top-route-9).
set halo_x [expr {($channel_sites * $site_width + $row_height) / 2.0}]
set halo_y $row_height
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Place pins by interface edge
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(PNR_DIR)/2_1_floorplan.odb
