# rfe_top global routing on the top's own floorplan: the regions closed to it, and the nets whose
# global routes run inside a slice
#
# Used by the global-route stage, the ECO stage and the 900 MHz round. The procedure
# set_top_routing_adjustments in tech.tcl is the form of the closed regions up to run
# top-route-21; no stage calls it now. tech.tcl is an input of every stage from the floorplan on,
# so it changes with the next layout from the floorplan.

# Regions closed to global routing, for the first global route and for the incremental ones
proc set_top_routing_regions {} {
    # The channels between slices carry power straps only, as the plan's floorplan says: no signal
    # runs up a channel, and the release words go north on M7 over their own slices. On the routes of
    # run top-route-9 a south slice's release bit ran 480 um up the channel between u_slice_1 and
    # u_slice_2 on M3 (36 ohm/um, against 12.5 on M7), which took 1.15 ns on one net: setup read
    # -842.9 ps there, against +15.0 ps at placement.
    set block [ord::get_db_block]
    set slice_boxes [lsort -real -index 0 [lmap inst [$block getInsts] {
        expr {[$inst isBlock] ? [list [ord::dbu_to_microns [[$inst getBBox] xMin]] \
            [ord::dbu_to_microns [[$inst getBBox] xMax]] [ord::dbu_to_microns [[$inst getBBox] yMin]] \
            [ord::dbu_to_microns [[$inst getBBox] yMax]]] : [continue]}
    }]]
    #
    # Each channel is closed beside each row's slices alone, so that the channel between the rows
    # keeps its tracks across it. Closed from the south row's foot to the north row's top, as up
    # to run top-route-21, the three crossings of the channel between the rows had no capacity in
    # any direction: 517 of the 739 tracks of overflow of run top-route-21's second global route
    # lay there (x 185 to 195, 340 to 350 and 495 to 505 um), on wires that run along that
    # channel, which detailed routing crosses on the real tracks.
    #
    # The closure also takes in the strip of each slice's outline that its abstract leaves free
    # beside the channel (0.54 um on the east side, 1.08 um on the west): a global route up that
    # strip runs on M3 or M5. In run top-route-21, long-wire buffers south of u_slice_1 drove
    # 205 um up its east edge on M3 (x 339.7 to 340.3 um) to the channel between the rows, with
    # slew up to 0.825 ns against 0.32 at sign-off, where M7 over the slice was free.
    set rows_south [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 2}]]
    set rows_north [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}]]
    set south_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {
        expr {[lindex $box 2] == $rows_south ? [lindex $box 3] : [continue]}}]]
    set north_foot [tcl::mathfunc::min {*}[lmap box $slice_boxes {
        expr {[lindex $box 2] > $rows_south ? [lindex $box 2] : [continue]}}]]
    if {$north_foot <= $south_top} {
        error "the slice rows overlap: south row up to $south_top um, north row from $north_foot um"
    }
    set free_edge 1.2
    set channels 0
    for {set i 1} {$i < [llength $slice_boxes]} {incr i} {
        set west_edge [lindex $slice_boxes $i-1 1]
        set east_edge [lindex $slice_boxes $i 0]
        if {$east_edge > $west_edge + 0.5 && $east_edge - $west_edge < 20.0} {
            foreach {y0 y1} [list $rows_south $south_top $north_foot $rows_north] {
                foreach layer {M2 M3 M4 M5 M6 M7} {
                    set_global_routing_region_adjustment \
                        [list [expr {$west_edge - $free_edge}] $y0 [expr {$east_edge + $free_edge}] $y1] \
                        -layer $layer -adjustment 1.0
                }
            }
            incr channels
        }
    }
    puts "Signal routing taken out of $channels channel spans between slices"
    if {$channels != 3} {
        error "expected the three channels between each row's four slices, found $channels"
    }

    # Keep the lanes of the south row in the routing column. In run top-route-15 the nets from
    # the south strip's repeaters below u_slice_3's east part (x 630 to 650 um) ran north on M7
    # over the slice, where the top may route, and turned east to the column inside it, over
    # gcells that have no horizontal capacity (overflow at x 636 to 649 um, y 144 to 174 um);
    # detailed routing left 96 of its 102 violations there, shorts into the slice. M7 over the
    # slice's east 28 um is closed to the global router, up to the release lane that runs on M7
    # at 28 to 36 um from that edge. With 25 um closed (run top-route-16), one net still came
    # down just west of the band and ran east on M6 inside the slice: 38 of the 60 violations.
    set east_box [lindex $slice_boxes end]
    foreach box $slice_boxes {
        if {[lindex $box 1] >= [lindex $east_box 1] - 0.5 && [lindex $box 2] < [lindex $east_box 2]} {
            set east_box $box
        }
    }
    lassign $east_box x0 x1 y0 y1
    set_global_routing_region_adjustment [list [expr {$x1 - 28.0}] $y0 $x1 $y1] -layer M7 -adjustment 1.0
    puts [format "M7 closed to global routing over x %.3f to %.3f um, y %.3f to %.3f um" \
        [expr {$x1 - 28.0}] $x1 $y0 $y1]
}

# A slice's abstract obstructs M1 to M6 over all but its outer 0.5 to 1.1 um, and leaves M7 to the
# top. A global route that turns inside a slice on M2 to M6 therefore has no track there, and
# detailed routing leaves shorts in the slice: in run top-route-21, 40 of the 65 violations were
# on net68069, whose global route ran north on M7 over u_slice_3 and then 37 um east on M4 inside
# it, to a buffer in the routing column. Global routing gives those gcells no capacity and still
# takes them when the gcells beside the slice have overflow of their own.

# Nets with a guide on M1 to M6 that reaches more than depth_um inside a slice's outline
proc slice_crossing_nets {depth_um} {
    set block [ord::get_db_block]
    set depth [ord::microns_to_dbu $depth_um]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
                [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]]
        }
    }
    if {[llength $boxes] != 8} {
        error "expected eight slices, found [llength $boxes]"
    }
    set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    set nets {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            if {$level == 0 || $level > $top_level} {
                continue
            }
            set box [$guide getBox]
            set inside 0
            foreach slice $boxes {
                lassign $slice x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc report_slice_crossings {stage nets} {
    puts [format "SLICE_CROSSINGS %s %d %s" $stage [llength $nets] \
        [lrange [lmap net $nets {$net getName}] 0 19]]
}

# Split each two-pin crossing net with a buffer at the corner of the L between its pins that lies
# outside every slice, so that neither part can turn inside a slice: from the south strip to the
# routing column, for example, one part then runs east along the strip and the other north up the
# column. Rerouted as they stood, the three crossing nets of run top-route-21's second global route
# took the same gcells again (a probe on its database). Call between global_route -start_incremental and -end_incremental,
# and legalize the new buffers after. Returns the buffers' names.
proc split_slice_crossings {nets cell} {
    set block [ord::get_db_block]
    set snapshot [eco_snapshot]
    set margin [ord::microns_to_dbu 3.0]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set buffers {}
    set skipped {}
    foreach net $nets {
        set pins {}
        set driver ""
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [$box xCenter]
                set y [$box yCenter]
            }
            lappend pins [list $x $y]
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            }
        }
        if {[llength $pins] != 2 || [llength [$net getBTerms]] || $driver eq ""} {
            lappend skipped [$net getName]
            continue
        }
        set load [lindex $pins [expr {[lindex $pins 0] eq $driver ? 1 : 0}]]
        set corner ""
        foreach candidate [list [list [lindex $load 0] [lindex $driver 1]] [list [lindex $driver 0] [lindex $load 1]]] {
            lassign $candidate cx cy
            set outside 1
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set outside 0
                }
            }
            if {$outside} {
                set corner $candidate
                break
            }
        }
        if {$corner eq ""} {
            lappend skipped [$net getName]
            continue
        }
        set name slice_crossing_[llength $buffers]
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name \
            -location [list [ord::dbu_to_microns [lindex $corner 0]] [ord::dbu_to_microns [lindex $corner 1]]]
        # The resizer may give the instance a name of its own: take the cell that the net now drives
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $cell]
                && ![dict exists [lindex $snapshot 0] [[$iterm getInst] getName]]} {
                set buffer [[$iterm getInst] getName]
            }
        }
        if {$buffer eq ""} {
            error "no $cell found on [$net getName] after insert_buffer"
        }
        puts [format "Slice crossing: %s split by %s at %.2f, %.2f um" [$net getName] $buffer \
            [ord::dbu_to_microns [lindex $corner 0]] [ord::dbu_to_microns [lindex $corner 1]]]
        lappend buffers $buffer
    }
    if {[llength $skipped]} {
        puts "Slice crossings left as they are (not two pins, or no corner outside the slices): $skipped"
    }
    return $buffers
}
