# rfe_top clock tree procedures

# Part of a strip, or of the channel between the two slice rows, that holds a clk sink at x y
# (um). The top's cells stand in the strips around the slices and in that channel. Each part
# spans at most about 180 um, so that the tree builder's tree within it stays shallow and even.
proc clock_region {x y} {
    if {$x < 40.0} {
        return west_[expr {$y < 180.0 ? 0 : $y < 360.0 ? 1 : 2}]
    }
    if {$x >= 650.8} {
        if {$x < 671.0 && $y < 268.0} {
            return column
        }
        # Three parts up the east strip. As one part from the keep-out's top to 390 um, its 535
        # flip-flops saw 779.8 to 920.8 ps from one root at 707, 250 um: the dispatch box's
        # flip-flops by the keep-out (y 172 to 207 um) about 95 ps after those beside the root
        # (run top-route-16, after the tree at placement).
        return east_[expr {$y < 240.0 ? 0 : $y < 390.0 ? 1 : 2}]
    }
    set part [expr {$x < 195.0 ? 0 : $x < 345.0 ? 1 : $x < 500.0 ? 2 : 3}]
    # The rows in the channel between the two slice rows (263.5 to 273.8 um) hold flip-flops too.
    # Put in their strip's region, they drew its root over a slice, and the tree from there ran
    # to both sides of the slice: run top-route-12's tap for south_0 stood at 111.8, 79.1 um, over
    # slice 0, with its 591 sinks in the south strip and in the channel.
    if {$y > 262.0 && $y < 275.5} {
        return middle_$part
    }
    return [expr {$y < 268.0 ? "south_$part" : "north_$part"}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Place a buffer at x y (um) on input_net, driving a new clock net named after it. The net
# must not take the buffer's own name: a SPEF reader takes the net's internal nodes (name:16)
# for pins of the instance of that name and drops them, with the trunks' and taps' wires
# (1,001 warnings STA-1652 on run top-route-16's parasitics).
proc clock_buffer {name cell x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Build a chain of trunk buffers through points and return its stations as {net x y}
proc trunk {prefix cell input_net points} {
    set stations {}
    set index 0
    foreach point $points {
        lassign $point x y
        set input_net [clock_buffer ${prefix}_$index $cell $x $y $input_net]
        lappend stations [list $input_net $x $y]
        incr index
    }
    return $stations
}

# Trunk station nearest to x y along the strips
proc nearest_station {stations x y} {
    set best ""
    set best_distance Inf
    foreach station $stations {
        lassign $station net station_x station_y
        set distance [expr {abs($x - $station_x) + abs($y - $station_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Remove the buffers below net, down to the nets that nothing else loads. A clock pin that is
# found below them (not a buffer) is taken off and returned, so that the caller can hang it on
# its own branch.
proc remove_buffers {net} {
    set orphans {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal]} {
            set output_pin [$inst findITerm Y]
            if {$output_pin eq "NULL"} {
                $iterm disconnect
                lappend orphans $iterm
                continue
            }
            set output [$output_pin getNet]
            lappend orphans {*}[remove_buffers $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    return $orphans
}

proc late_arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc mean_late_arrival {pin_names} {
    set sum 0.0
    foreach name $pin_names {
        set sum [expr {$sum + [late_arrival $name]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

# Delay a clock input pin by a chain of count buffers placed beside it
proc pad_clock_pin {pin_name count cell} {
    set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    lassign [inst_center $inst] x y
    for {set i 0} {$i < $count} {incr i} {
        set net [get_full_name [get_nets -of_objects [sta::find_pin $pin_name]]]
        insert_buffer -net $net -load_pins [list $pin_name] -buffer_cell $cell -location [list $x $y] \
            -buffer_name clkpad_[regsub -all {\W} [file dirname $pin_name] _]
    }
}

