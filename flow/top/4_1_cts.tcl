# rfe_top clock tree

source [file join [file dirname [info script]] tech.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
read_db $::env(PNR_DIR)/3_3_chains.odb
read_sdc $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells

# Sort the clk sinks into the slices, the clock gates and the flip-flops of each strip.
# Size the clock gates up to LVT x3 on the way: the synthesized RVT x1 gate takes about 85 ps
# to drive the root of its own tree, and that delay comes off the enable paths into the gate.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set block [ord::get_db_block]
set clk_net [$block findNet clk]
set slice_pins {}
set registers {}
set gates {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set region [clock_region {*}[inst_center $inst]]
    if {$master eq "rfe_slice"} {
        lappend slice_pins $iterm
    } elseif {[string match ICG* $master]} {
        $inst swapMaster $gate_master
        dict lappend gates $region [$inst findITerm CLK]
    } else {
        dict lappend registers $region $iterm
    }
}

# Note the flip-flops behind each clock gate, to balance the gated branches later
set gated {}
dict for {region iterms} $gates {
    foreach iterm $iterms {
        set gate [$iterm getInst]
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load getInst] ne $gate} {
                dict lappend gated [$gate getName] [[$load getInst] getName]/[[$load getMTerm] getName]
            }
        }
    }
}

# Give every strip's flip-flops and every strip's clock gates a root buffer at their centroid,
# and move them onto it. The roots stay on the clk pin's net until the trunks are built.
set tap_cell BUFx12f_ASAP7_75t_SL
set tap_nets {}
set taps {}
foreach {kind groups} [list registers $registers gates $gates] {
    dict for {region iterms} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [inst_center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        set name [expr {$kind eq "registers" ? "clk_$region" : "clk_gates_$region"}]
        set net [clock_buffer $name $tap_cell $x $y $clk_net]
        lappend taps [list $name $x $y]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend tap_nets [$net getName]
        puts [format "Clock tap %-24s %5d sinks, root at %6.1f %6.1f" $name [llength $iterms] $x $y]
    }
}

# Drive each slice's clk pin from a buffer of its own in the strip beside the pin
set slice_cell BUFx12f_ASAP7_75t_SL
foreach iterm $slice_pins {
    set slice [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$slice getOrient] eq "R0" ? [$box yMin] / 1000.0 - 8.0 : [$box yMax] / 1000.0 + 8.0}]
    set net [clock_buffer clk_[$slice getName] $slice_cell $x $y $clk_net]
    lappend taps [list clk_[$slice getName] $x $y]
    $iterm disconnect
    $iterm connect $net
}

# Build the trees below the taps and the clock gates, and the pclk tree. No slice is left on a
# net that the tree builder builds, so it adds no delay for the slices' insertion.
set gated_nets {}
dict for {gate pins} $gated {
    lappend gated_nets [[[$block findInst $gate] findITerm GCLK] getNet]
}
clock_tree_synthesis \
    -clk_nets [concat $tap_nets [lmap net $gated_nets {$net getName}] pclk] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]

# Buffer every clock wire longer than 45 um. The tree builder leaves nets of 80 to 130 um at
# its lower levels, and in the strips and across the slice gaps their sinks saw 60 to 250 ps of
# slew at the typical corner, where the limit is 60 ps. The trunks are built after this repair,
# because its buffers every 45 um slowed the path to the south row's slices by 240 ps.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 45

# Take the taps off the clk pin's net and remove the buffers that the repair put on it
foreach tap $taps {
    [[$block findInst [lindex $tap 0]] findITerm A] disconnect
}
# In run top-route-3 three clock gates of the column (_76395_, _76400_ and _76401_) were found
# on the repair's buffers below the clk pin, off their group's tap, where removing those
# buffers left them. Hang any such pin on its strip's tap: a gate on its group's, a
# flip-flop on its part's.
foreach iterm [remove_buffers $clk_net] {
    set inst [$iterm getInst]
    set region [clock_region {*}[inst_center $inst]]
    set tap [expr {[string match ICG* [[$inst getMaster] getName]] ? "clk_gates_$region" : "clk_$region"}]
    set tap_net [$block findNet ${tap}_net]
    if {$tap_net eq "NULL"} {
        # A region with no clock gate of its own at the start has no gates' tap (run top-route-12:
        # gate _76388_ of the column): hang the pin on the nearest tap of its kind
        lassign [inst_center $inst] x y
        set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "clk_gates_*" : "clk_*"}]
        set best_distance Inf
        foreach candidate $taps {
            lassign $candidate name tap_x tap_y
            if {![string match $kind $name] || ([string match clk_gates_* $name] && $kind eq "clk_*")
                || [string match clk_u_slice_* $name]} {
                continue
            }
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set tap $name
            }
        }
        set tap_net [$block findNet ${tap}_net]
        if {$tap_net eq "NULL"} {
            error "no tap for the clock pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    $iterm connect $tap_net
    puts "Clock pin [$inst getName]/[[$iterm getMTerm] getName] found below the clk pin's repair buffers, moved to $tap"
}

# Build three trunks from the clk pin at the middle of the west edge: one down the west strip and
# east along the south strip, one up the west strip and east along the north strip, and one east
# along the channel between the slice rows to the east strip, where it turns south and north.
# Cells are never placed over the slices, so the trunks follow the strips and the channel. A
# buffer every 110 um keeps the slew low on M5, and closer spacing gains nothing there. From the
# north-west corner (run top-route-15), the south-east slice's clk pin was ten stations away and
# every branch was delayed to its 936 ps; from the middle, no tap is more than seven away.
set trunk_cell BUFx16f_ASAP7_75t_SL
set clk_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_y [expr {[$clk_pin_box yCenter] / 1000.0}]
set root [clock_buffer clk_root $trunk_cell 8 $root_y $clk_net]
set stations [trunk clk_trunk_south $trunk_cell $root {
    {20 160} {25 45}
    {135 30} {245 30} {355 30} {465 30} {575 30}}]
lappend stations {*}[trunk clk_trunk_north $trunk_cell $root {
    {20 375} {25 495}
    {135 505} {245 505} {355 505} {465 505} {575 505}}]
set middle [trunk clk_trunk_middle $trunk_cell $root {
    {118 268} {228 268} {338 268} {448 268} {558 268} {676 268}}]
lappend stations {*}$middle
set east_268 [lindex [lindex $middle end] 0]
lappend stations {*}[trunk clk_trunk_east_south $trunk_cell $east_268 {{700 178}}]
lappend stations {*}[trunk clk_trunk_east_north $trunk_cell $east_268 {{700 378} {700 488}}]

# Feed each tap from its nearest trunk station
foreach tap $taps {
    lassign $tap name x y
    [[$block findInst $name] findITerm A] connect [nearest_station $stations $x $y]
}
detailed_placement

# Take the slice's own clock pin to register delay from its slow view, midway between its
# shortest and longest path
set stream [open $slice_views/rfe_slice_slow.lib]
set text [read $stream]
close $stream
set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;[^\}]*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $text -> tree_path($side)]} {
        error "the slice view has no ${side}_clock_tree_path arc"
    }
}
set slice_tree [expr {($tree_path(min) + $tree_path(max)) / 2.0}]
puts [format "Slice clock pin to registers: %.1f ps" $slice_tree]

# Balance late arrivals, so scale the slice's own path by the late derate of the constraints
set slice_tree [expr {1.05 * $slice_tree}]

# Measure each branch at the slow corner: the mean late arrival of its flip-flops, or of a
# slice's registers through its pin
proc branch_latencies {} {
    global registers gated slice_pins slice_tree
    estimate_parasitics -placement
    set latency {}
    dict for {region iterms} $registers {
        dict set latency clk_$region/A [mean_late_arrival [lmap iterm $iterms {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    dict for {gate pins} $gated {
        dict set latency $gate/CLK [mean_late_arrival $pins]
    }
    foreach iterm $slice_pins {
        set slice [[$iterm getInst] getName]
        dict set latency clk_$slice/A [expr {[late_arrival $slice/clk] + $slice_tree}]
    }
    return $latency
}

# Delay every branch to the latest one. A shared delay ahead of each strip's clock gates
# brings them to the latest gated branch of the strip, and each gate then takes the rest.
# A pad buffer adds about 19.5 ps at the slow corner.
set pad_cell BUFx2_ASAP7_75t_L
set pad_step 19.5
set latency [branch_latencies]
set target [tcl::mathfunc::max {*}[dict values $latency]]
puts [format "Branch latency %.1f to %.1f ps, balanced to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $latency]] $target $target]
set pads {}
dict for {region iterms} $gates {
    set latest [tcl::mathfunc::max {*}[lmap iterm $iterms {dict get $latency [[$iterm getInst] getName]/CLK}]]
    set count [expr {int(($target - $latest) / $pad_step)}]
    pad_clock_pin clk_gates_$region/A $count $pad_cell
    foreach iterm $iterms {
        set pin [[$iterm getInst] getName]/CLK
        dict set pads $pin [expr {int(($latest - [dict get $latency $pin]) / $pad_step)}]
    }
}
dict for {pin value} $latency {
    if {![dict exists $pads $pin]} {
        dict set pads $pin [expr {int(($target - $value) / $pad_step)}]
    }
}
dict for {pin count} $pads {
    pad_clock_pin $pin $count $pad_cell
}
detailed_placement

# Trim each branch once, to the nearest pad
set trimmed [branch_latencies]
dict for {pin value} $trimmed {
    set extra [expr {int(round(($target - $value) / $pad_step))}]
    if {$extra > 0} {
        pad_clock_pin $pin $extra $pad_cell
    }
}
detailed_placement
check_placement -verbose

# Report each branch
set final [branch_latencies]
dict for {pin value} $final {
    puts [format "Branch %-40s %7.1f ps, %7.1f before balancing" $pin $value [dict get $latency $pin]]
}
dict for {region iterms} $registers {
    set arrivals [lmap iterm $iterms {late_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    puts [format "Flip-flops of %-12s %7.1f to %7.1f ps" $region \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $::env(PNR_DIR)/4_1_cts.odb
