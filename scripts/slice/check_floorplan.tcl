# rfe_slice floorplan and scan check

# The placed database comes from CHECK_ODB, else the flow's placed stage; the settings from the
# flow's environment (flow/slice/config.mk).
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD)/3_2_placed.odb"}]

# Targets of the specification
set target_aspect 1.4
set aspect_tolerance 0.02
set target_utilization 53.0
set utilization_tolerance 3.0
set top_layer_level 6
set pin_edge_clearance 10.0
set memory_plan {
    u_window_low  {west   upper MY east}
    u_high_water  {west   lower MY east}
    u_window_high {middle upper R0 west}
    u_reorder     {middle lower R0 west}
    u_context     {east   upper R0 west}
    u_fragment    {east   lower R0 west}
}

set failures 0
set checks 0
proc result {ok name detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

puts "Checking $odb_file"
if {![file exists $odb_file]} {
    error "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
result [expr {$::env(SLICE_ASPECT) == $target_aspect}] settings/aspect \
    "SLICE_ASPECT $::env(SLICE_ASPECT), target $target_aspect"
result [expr {$::env(SLICE_UTILIZATION) == $target_utilization}] settings/utilization \
    "SLICE_UTILIZATION $::env(SLICE_UTILIZATION), target $target_utilization"
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PIN_LAYER} {
    set layer [$tech findLayer $::env($variable)]
    set level [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]
    result [expr {$level >= 1 && $level <= $top_layer_level}] settings/$variable \
        "$::env($variable), allowed M1 to M$top_layer_level"
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] outline/aspect \
    [format "%.3f x %.3f um, height/width %.3f, target %.2f +- %.2f" $width $height $aspect $target_aspect $aspect_tolerance]

# Utilization: standard cells, taps and memories over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] outline/utilization \
    [format "%.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2), target %.0f +- %.0f" \
        $utilization $cell_area $macro_area $core_area $target_utilization $utilization_tolerance]

# Memories: column, stacking, orientation, pin edge and legality
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set third [expr {($core_right - $core_left) / 3}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == [dict size $memory_plan]}] memories/count \
    "[llength $macros] memories, planned [dict size $memory_plan]"

set grid [$tech getManufacturingGrid]
set stacks {}
dict for {name plan} $memory_plan {
    lassign $plan column level orientation pin_side
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        result 0 memories/$name "found [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set centre [expr {($left + $right) / 2}]
    set placed_column [lindex {west middle east} [expr {min(2, int(($centre - $core_left) / $third))}]]
    set actual [$inst getOrient]
    result [expr {$actual eq $orientation}] memories/$name/orientation "$actual, planned $orientation"
    result [expr {$placed_column eq $column}] memories/$name/column "$placed_column, planned $column"
    dict set stacks $column $level $inst

    # Pins face the channel: on the west edge of the master, mirrored to the east by MY
    set actual_side [expr {$actual in {MY R180 MXR90 R90} ? "east" : "west"}]
    result [expr {$actual_side eq $pin_side}] memories/$name/pins "pins face $actual_side, planned $pin_side"

    # Logic area in front of the pin edge, up to the next memory or the core's edge
    if {$actual_side eq "east"} {
        set clear [expr {$core_right - $right}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [um [$other_box xMin]] >= $right && [um [$other_box yMax]] > [um [$box yMin]] && [um [$other_box yMin]] < [um [$box yMax]]} {
                set clear [expr {min($clear, [um [$other_box xMin]] - $right)}]
            }
        }
    } else {
        set clear [expr {$left - $core_left}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [um [$other_box xMax]] <= $left && [um [$other_box yMax]] > [um [$box yMin]] && [um [$other_box yMin]] < [um [$box yMax]]} {
                set clear [expr {min($clear, $left - [um [$other_box xMax]])}]
            }
        }
    }
    result [expr {$clear >= $pin_edge_clearance}] memories/$name/clearance \
        [format "%.1f um of logic in front of the pins, at least %.0f" $clear $pin_edge_clearance]

    # Legal: fixed, inside the core, on the manufacturing grid, overlapping no other memory
    set status [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set overlaps 0
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr overlaps
        }
    }
    result [expr {$status in {FIRM LOCKED COVER} && $inside && $on_grid && !$overlaps}] memories/$name/legal \
        "status $status, inside core $inside, on grid $on_grid, overlaps $overlaps"
}

# Each column stands from the north edge, upper memory above the lower one
foreach column {west middle east} {
    if {![dict exists $stacks $column upper] || ![dict exists $stacks $column lower]} {
        result 0 memories/$column/stack "column is incomplete"
        continue
    }
    set upper [[dict get $stacks $column upper] getBBox]
    set lower [[dict get $stacks $column lower] getBBox]
    set at_north [expr {$core_top - [um [$upper yMax]] < 1.0}]
    set stacked [expr {[$lower yMax] <= [$upper yMin] && [$lower xMin] == [$upper xMin]}]
    result [expr {$at_north && $stacked}] memories/$column/stack "at the north edge $at_north, stacked in line $stacked"
}

# Pins: all signal pins on the south edge, on an allowed layer
set off_edge {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend off_edge [$bterm getName]
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                lappend off_edge [$bterm getName]
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer_level} {
                lappend wrong_layer [$bterm getName]
            }
        }
    }
}
result [expr {![llength $off_edge]}] pins/south_edge \
    "[expr {$signal_pins - [llength [lsort -unique $off_edge]]}] of $signal_pins signal pins on the south edge [lrange [lsort -unique $off_edge] 0 4]"
result [expr {![llength $wrong_layer]}] pins/layers "pins above M$top_layer_level: [llength $wrong_layer]"

# Supply wiring within M1 to M6
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer_level} {
                incr high_wires
            }
        }
    }
}
result [expr {!$high_wires}] grid/layers "supply shapes above M$top_layer_level: $high_wires"

# Scan: every flop a scan flop, every test enable on scan_en through buffers only
proc root_through_buffers {net} {
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set scan_enable [$block findNet scan_en]
set plain {}
set loose {}
set scan_flops 0
set roots {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set master_name [$master getName]
    if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
        if {[string match SDFH* $master_name]} {
            incr scan_flops
        }
        set net [[$inst findITerm SE] getNet]
        if {![dict exists $roots $net]} {
            dict set roots $net [root_through_buffers $net]
        }
        if {[dict get $roots $net] ne $scan_enable} {
            lappend loose [$inst getName]
        }
    } else {
        lappend plain "[$inst getName] ($master_name)"
    }
}
result [expr {![llength $plain] && $scan_flops > 0}] scan/flops \
    "$scan_flops scan flops, [llength $plain] without scan [lrange $plain 0 4]"
result [expr {![llength $loose]}] scan/enable \
    "[llength $loose] test enables not driven from scan_en through buffers [lrange $loose 0 4]"

if {$failures} {
    error "floorplan check failed: $failures of $checks checks"
}
puts "Floorplan check passed: $checks checks"
