# rfe_top floorplan check

set failures 0
proc verdict {ok what} {
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

if {![info exists ::env(PLACED_DB)] || ![file exists $::env(PLACED_DB)]} {
    puts "FAIL  no placed database (PLACED_DB=[expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : {}}])"
    exit 1
}
puts "Checking $::env(PLACED_DB)"
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# Find the keep-out from the placement blockages
set side [expr {$die_width / 5.0}]
set keepout [list [expr {[$die xMax] - round($side * [$block getDbUnitsPerMicron])}] [$die yMin] \
    [$die xMax] [expr {[$die yMin] + round($side * [$block getDbUnitsPerMicron])}]]
lassign $keepout kx0 ky0 kx1 ky1
set tolerance [expr {[$block getDbUnitsPerMicron] / 100}]
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $kx0 + $tolerance && [$box yMin] <= $ky0 \
            && [$box xMax] >= $kx1 && [$box yMax] >= $ky1 - $tolerance} {
        set covered 1
    }
}
verdict $covered [format "placement blockage covers the south-east keep-out of %.3f um (one fifth of the width)" $side]

# Check routing blockages on M1 to M7 over the whole keep-out
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $kx0 + $tolerance && [$box yMin] <= $ky0 \
                && [$box xMax] >= $kx1 && [$box yMax] >= $ky1 - $tolerance} {
            set covered 1
        }
    }
    verdict $covered "routing blockage on $name covers the keep-out"
}

# Check that no cell, row or wire below M8 enters the keep-out
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
        lappend intruders [$inst getName]
    }
}
verdict [expr {![llength $intruders]}] "no instance in the keep-out ([llength $intruders] found [lrange $intruders 0 4])"
set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
        incr rows
    }
}
verdict [expr {$rows == 0}] "no row in the keep-out ($rows found)"
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] <= 7 && [overlaps $box $kx0 $ky0 $kx1 $ky1]} {
                incr wires
            }
        }
    }
}
verdict [expr {$wires == 0}] "no supply wire or via on M1 to M7 in the keep-out ($wires found)"

# Check the slices: eight, each row in order, south upright and north mirrored
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rfe_slice"} {
        dict set slices [$inst getName] $inst
    }
}
verdict [expr {[dict size $slices] == 8}] "eight rfe_slice instances ([dict size $slices] found)"
set orientation_ok 1
foreach index {0 1 2 3 4 5 6 7} {
    set name u_slice_$index
    if {![dict exists $slices $name]} {
        verdict 0 "$name exists"
        continue
    }
    set inst [dict get $slices $name]
    set want [expr {$index < 4 ? "R0" : "MX"}]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {[$inst getOrient] eq $want && $placed}] \
        "$name is $want and fixed ([$inst getOrient], [$inst getPlacementStatus])"
}

# Measure the channels between neighbours in each row, and between the rows
set channel_limit 12.0
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        if {![dict exists $slices u_slice_$left] || ![dict exists $slices u_slice_$right]} continue
        set left_box [[dict get $slices u_slice_$left] getBBox]
        set right_box [[dict get $slices u_slice_$right] getBBox]
        set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
        verdict [expr {$gap > 0 && $gap <= $channel_limit}] [format "channel u_slice_%d to u_slice_%d is %.3f um (limit %.1f)" $left $right $gap $channel_limit]
    }
}
foreach south {0 1 2 3} {
    set north [expr {$south + 4}]
    if {![dict exists $slices u_slice_$south] || ![dict exists $slices u_slice_$north]} continue
    set south_box [[dict get $slices u_slice_$south] getBBox]
    set north_box [[dict get $slices u_slice_$north] getBBox]
    set gap [um [expr {[$north_box yMin] - [$south_box yMax]}]]
    set aligned [expr {[$north_box xMin] == [$south_box xMin]}]
    verdict [expr {$aligned && $gap > 0 && $gap <= $channel_limit}] \
        [format "channel u_slice_%d to u_slice_%d is %.3f um, columns aligned %d" $south $north $gap $aligned]
}

# Check each port's edge by interface
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {
    {ing* west} {clk west} {rst_n west}
    {dsp* east} {cpl* east}
    {rel* north}
    {apb_* south} {pclk south} {presetn south} {scan_* south}
}
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach rule $sides {
        if {[string match [lindex $rule 0] $name]} {
            set want [lindex $rule 1]
            break
        }
    }
    if {$want eq ""} {
        lappend unmatched $name
        continue
    }
    set edge [edge_of $bterm]
    set box [$bterm getBBox]
    if {$edge ne $want} {
        lappend misplaced "$name on $edge"
    } elseif {$want eq "east" && [$box yMin] < $ky1} {
        lappend misplaced "$name beside the keep-out"
    } elseif {$want eq "south" && [$box xMax] > $kx0} {
        lappend misplaced "$name under the keep-out"
    }
}
verdict [expr {![llength $unmatched]}] "every port belongs to an interface ([llength $unmatched] without: [lrange $unmatched 0 4])"
verdict [expr {![llength $misplaced]}] "every port is on its interface's edge ([llength $misplaced] wrong: [lrange $misplaced 0 4])"

# Check the routing layers: ports and signal wiring up to M7, power on M8 and M9
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] "no signal port above M7 ($high_pins found)"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
                incr high_wires
            }
        }
    }
}
verdict [expr {$high_wires == 0}] "no signal wire above M7 ($high_wires found)"
set mesh {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set mesh [$net getName],[[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach supply {VDD VSS} {
    foreach layer {M7 M8 M9} {
        verdict [dict exists $mesh $supply,$layer] "$supply has straps on $layer"
    }
}

# Check the flow's layer settings
set settings [file join [file dirname [info script]] .. .. flow top tech.tcl]
set text [read [open $settings]]
set found [regexp {set_routing_layers -signal (M\d)-(M\d)} $text -> lowest highest]
verdict [expr {$found && $highest eq "M7"}] "flow routes signals on [expr {$found ? "$lowest to $highest" : "no layers it sets"}] (top layer M7)"

if {$failures} {
    puts "Floorplan check FAILED: $failures item(s)"
    exit 1
}
puts "Floorplan check passed"
