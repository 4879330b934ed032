# rfe_top floorplan figures

if {![info exists ::env(PLACED_DB)] || ![file exists $::env(PLACED_DB)]} {
    puts "FAIL  no placed database"
    exit 1
}
puts "Measuring $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc width {box} {
    return [um [expr {[$box xMax] - [$box xMin]}]]
}
proc height {box} {
    return [um [expr {[$box yMax] - [$box yMin]}]]
}
proc area {box} {
    return [expr {[width $box] * [height $box]}]
}

set die [$block getDieArea]
set die_width [width $die]
set die_height [height $die]

# Sum the areas of rows, cells, taps and slices
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [area [$row getBBox]]}]
}
set cell_area 0.0
set tap_area 0.0
set slice_area 0.0
set cells 0
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "rfe_slice"} {
        set slice_area [expr {$slice_area + $size}]
        dict set slices [$inst getName] [$inst getBBox]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $size}]
    } else {
        set cell_area [expr {$cell_area + $size}]
        incr cells
    }
}

# Find the keep-out from the widest hard placement blockage at the south-east corner
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set keepout $box
    }
}
set core_area [expr {$die_width * $die_height - ($keepout eq "" ? 0 : [area $keepout])}]

proc gap {a b axis} {
    if {$axis eq "x"} {
        return [um [expr {[$b xMin] - [$a xMax]}]]
    }
    return [um [expr {[$b yMin] - [$a yMax]}]]
}
set first [dict get $slices u_slice_0]
set north [dict get $slices u_slice_4]
set last [dict get $slices u_slice_3]

puts ""
puts "| Figure | Value |"
puts "|---|---|"
puts [format "| Die | %.3f x %.3f um |" $die_width $die_height]
puts [format "| Slice | %.3f x %.3f um |" [width $first] [height $first]]
puts [format "| West strip | %.3f um |" [um [$first xMin]]]
puts [format "| South strip | %.3f um |" [um [$first yMin]]]
puts [format "| North strip | %.3f um |" [um [expr {[$die yMax] - [$north yMax]}]]]
foreach {left right} {u_slice_0 u_slice_1 u_slice_1 u_slice_2 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_5 u_slice_6 u_slice_6 u_slice_7} {
    puts [format "| Channel %s to %s | %.3f um |" $left $right [gap [dict get $slices $left] [dict get $slices $right] x]]
}
puts [format "| Channel between the rows | %.3f um |" [gap $first $north y]]
if {$keepout ne ""} {
    puts [format "| Routing column | %.3f um |" [um [expr {[$keepout xMin] - [$last xMax]}]]]
    puts [format "| Keep-out | %.3f x %.3f um at (%.3f, %.3f) |" [width $keepout] [height $keepout] [um [$keepout xMin]] [um [$keepout yMin]]]
    puts [format "| East strip | %.3f um |" [um [expr {[$die xMax] - [$keepout xMin]}]]]
} else {
    puts "| Keep-out | none found |"
}
puts [format "| Own cells placed | %d (%.0f um2) |" $cells $cell_area]
puts [format "| Utilization of the rows (cells and taps) | %.1f%% |" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
puts [format "| Utilization of the core (cells, taps and slices) | %.1f%% |" [expr {100.0 * ($cell_area + $tap_area + $slice_area) / $core_area}]]
