# rfe_top clock branches balanced on routed wires

# Clock pins below a net, through the tree's buffers: flip-flops, clock gates and slices
proc clock_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pins {*}[clock_pins_below $output]
            }
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# Slice clock pin to register delay from its slow view, midway between its shortest and longest
# path, with the late derate of the constraints
proc slice_tree_delay {} {
    set stream [open $::env(SLICE_VIEWS)/rfe_slice_slow.lib]
    set text [read $stream]
    close $stream
    set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;[^\}]*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
    foreach side {min max} {
        if {![regexp [string map [list SIDE $side] $pattern] $text -> tree_path($side)]} {
            error "the slice view has no ${side}_clock_tree_path arc"
        }
    }
    return [expr {1.05 * ($tree_path(min) + $tree_path(max)) / 2.0}]
}

# Each branch of the clk tree as its pad pin and the clock pins that it reaches: a strip part's
# tap, each clock gate below the gates' taps, and each slice's tap
proc clock_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_(west|south|north|middle|east)_[0-9]+$|^clk_column$} $name]} {
            dict set branches $name/A [clock_pins_below [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^clk_gates_} $name]} {
            foreach pin [clock_pins_below [[$inst findITerm Y] getNet]] {
                set gate [[ord::get_db_block] findInst [file dirname $pin]]
                if {[string match ICG* [[$gate getMaster] getName]]} {
                    dict set branches $pin [clock_pins_below [[$gate findITerm GCLK] getNet]]
                }
            }
        } elseif {[regexp {^clk_(u_slice_[0-9]+)$} $name -> slice]} {
            dict set branches $name/A [list $slice/clk]
        }
    }
    return $branches
}

# Mean late arrival of each branch's clock pins at the slow corner, a slice's through its own tree
proc branch_arrivals {branches slice_tree} {
    set arrivals {}
    dict for {pin sinks} $branches {
        if {![llength $sinks]} {
            continue
        }
        set mean [mean_late_arrival $sinks]
        if {[llength $sinks] == 1 && [string match u_slice_*/clk [lindex $sinks 0]]} {
            set mean [expr {$mean + $slice_tree}]
        }
        dict set arrivals $pin $mean
    }
    return $arrivals
}

# Delay each early branch to the latest one with pad buffers, then trim once
proc balance_clock_branches {pad_cell pad_step} {
    set branches [clock_branches]
    set slice_tree [slice_tree_delay]
    set before [branch_arrivals $branches $slice_tree]
    set target [tcl::mathfunc::max {*}[dict values $before]]
    puts [format "ECO clock: %d branches, %.1f to %.1f ps on the routed wires" [dict size $before] \
        [tcl::mathfunc::min {*}[dict values $before]] $target]
    set pads 0
    dict for {pin value} $before {
        set count [expr {int(($target - $value) / $pad_step)}]
        if {$count > 0} {
            pad_clock_pin $pin $count $pad_cell
            incr pads $count
        }
    }
    set trimmed [branch_arrivals $branches $slice_tree]
    dict for {pin value} $trimmed {
        set count [expr {int(round(($target - $value) / $pad_step))}]
        if {$count > 0} {
            pad_clock_pin $pin $count $pad_cell
            incr pads $count
        }
    }
    set after [branch_arrivals $branches $slice_tree]
    dict for {pin value} $after {
        puts [format "ECO clock branch %-40s %7.1f ps, %7.1f before" $pin $value [dict get $before $pin]]
    }
    puts [format "ECO clock: %d pad buffers, branches %.1f to %.1f ps" $pads \
        [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]]]
    return $pads
}
