# rfe_top placement

source [file join [file dirname [info script]] tech.tcl]
read_db $::env(PNR_DIR)/2_2_pdn.odb
read_sdc $::env(SDC_FUNC)
set_layers
set_dont_use $dont_use_cells

# Pack the flip-flops whose names match into whole rows of a box centred on x, from edge_y
# up (or down for a negative row count), and fix them there for global placement. Only
# flip-flops keep their RTL names, so their logic is left to the placer, which draws it to them.
# The placer's own regions count the keep-out in every region and diverge (GPL-0304), so the
# flip-flops are fixed instead.
proc pack {center_x edge_y rows patterns {excludes {}} {spare 1.1}} {
    set block [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set take 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set take 1
            }
        }
        foreach pattern $excludes {
            if {[string match $pattern $name]} {
                set take 0
            }
        }
        if {$take} {
            lappend members [list $name $inst]
        }
    }
    if {![llength $members]} {
        error "pack: no instance matches $patterns"
    }
    return [pack_members $center_x $edge_y $rows $members $spare]
}

# Pack the given {name instance} pairs as pack does
proc pack_members {center_x edge_y rows members spare} {
    set block [ord::get_db_block]
    set width 0
    foreach member $members {
        incr width [[[lindex $member 1] getMaster] getWidth]
    }

    # Size the box to the flip-flops' width times spare, which leaves room for the tap cells,
    # and for the wires of the flip-flops' pins
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set box_width [expr {int(ceil($spare * $width / abs($rows) / $site_width)) * $site_width}]
    set x0 [expr {int(round(([ord::microns_to_dbu $center_x] - $box_width / 2.0) / $site_width)) * $site_width}]
    set x1 [expr {$x0 + $box_width}]
    set edge [ord::microns_to_dbu $edge_y]
    set y0 [expr {$rows > 0 ? $edge : $edge + $rows * $row_height}]
    set y1 [expr {$y0 + abs($rows) * $row_height}]

    # Note each row's orientation and the fixed cells already in the box
    set orient {}
    set taken {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= $y0 && $y < $y1} {
            dict set orient $y [$row getOrient]
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed] && ![$inst isBlock] && [$box yMin] >= $y0 && [$box yMin] < $y1
                && [$box xMax] > $x0 && [$box xMin] < $x1} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    # Fill the rows in name order, so that the bits of a register stand together
    set y $y0
    set x $x0
    foreach member [lsort -dictionary -index 0 $members] {
        set inst [lindex $member 1]
        set cell_width [[$inst getMaster] getWidth]
        while 1 {
            if {$x + $cell_width > $x1} {
                set y [expr {$y + $row_height}]
                set x $x0
            }
            if {$y >= $y1 || ![dict exists $orient $y]} {
                error "pack: the box from [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] is full or leaves the rows"
            }
            set clash 0
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    if {$x < [lindex $span 1] && $x + $cell_width > [lindex $span 0]} {
                        set x [lindex $span 1]
                        set clash 1
                    }
                }
            }
            if {!$clash} {
                break
            }
        }
        $inst setOrient [dict get $orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $cell_width}]
    }
    puts [format "Packed %d flip-flops into %.2f %.2f %.2f %.2f" [llength $members] \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    return [lmap member $members {lindex $member 1}]
}

# Centre of the span of a slice's pins whose names start with one of the prefixes
proc pin_span_center {slice prefixes} {
    set x0 {}
    set x1 {}
    foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach prefix $prefixes {
            if {[string match ${prefix}* $name]} {
                set x [[$iterm getBBox] xCenter]
                set x0 [expr {$x0 eq {} ? $x : min($x0, $x)}]
                set x1 [expr {$x1 eq {} ? $x : max($x1, $x)}]
            }
        }
    }
    if {$x0 eq {}} {
        error "no pin of $slice starts with $prefixes"
    }
    return [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
}

# Edge of the rows in front of a slice's pin edge: the top of the last row below a south slice,
# or the foot of the first row above a north slice
proc pin_edge_rows {slice} {
    set box [[[ord::get_db_block] findInst $slice] getBBox]
    set south [expr {[[[ord::get_db_block] findInst $slice] getOrient] eq "R0"}]
    set edge {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$south && [$row_box yMax] <= [$box yMin]} {
            set edge [expr {$edge eq {} ? [$row_box yMax] : max($edge, [$row_box yMax])}]
        } elseif {!$south && [$row_box yMin] >= [$box yMax]} {
            set edge [expr {$edge eq {} ? [$row_box yMin] : min($edge, [$row_box yMin])}]
        }
    }
    if {$edge eq {}} {
        error "no row in front of the pins of $slice"
    }
    return [list [ord::dbu_to_microns $edge] $south]
}

proc pin_x {slice pin} {
    set iterm [[[ord::get_db_block] findInst $slice] findITerm $pin]
    return [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
}

# Put each slice's pin registers (the dispatch and release merges' pin_valid and pin_data of that
# slice) in whole rows right in front of its dispatch and release pins, as the merges' RTL says:
# the wire from the slice is then a few microns, and the long wire to the merge has a cycle of
# its own. Left to the placer, they followed the merges: slice 0's dispatch pin registers stood in
# the routing column 500 um east of its pins, and the south row's release pin registers in the
# north strip, so the long wire came after the slice's own output delay. Global routing then had
# 859 nets up the column's foot, among them 140 release bits of slices 2 and 3 (run top-route-9).
set pin_members {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_(dispatch|release)_merge\.pin_(valid|data)\[(\d+)\]} $name -> merge kind bit]} {
        dict lappend pin_members $merge,$kind [list $name $inst $bit]
    }
}
# A beat's width is the highest pin_data bit plus one, over eight slices (synthesis removes the
# register of a constant bit, such as the release beat's bit 71)
foreach merge {dispatch release} {
    set top_bit [tcl::mathfunc::max {*}[lmap member [dict get $pin_members $merge,data] {lindex $member 2}]]
    set beat [expr {($top_bit + 1) / 8}]
    if {($top_bit + 1) % 8 || [llength [dict get $pin_members $merge,valid]] != 8} {
        error "the $merge merge's pin_data ends at bit $top_bit, and it has [llength [dict get $pin_members $merge,valid]] pin_valid registers"
    }
    set beats($merge) $beat
}
set packed {}
for {set s 0} {$s < 8} {incr s} {
    set members {}
    foreach merge {dispatch release} {
        foreach member [dict get $pin_members $merge,valid] {
            if {[lindex $member 2] == $s} {
                lappend members [lrange $member 0 1]
            }
        }
        foreach member [dict get $pin_members $merge,data] {
            if {[lindex $member 2] / $beats($merge) == $s} {
                lappend members [lrange $member 0 1]
            }
        }
    }
    lassign [pin_edge_rows u_slice_$s] edge south
    set center [pin_span_center u_slice_$s {dsp rel}]
    lappend packed {*}[pack_members $center $edge [expr {$south ? -8 : 8}] $members 2.0]
}

# Keep the release merge in the north strip. Each slice's pin register stays at its pins and
# takes the wire over the slices in a cycle of its own, so no decision of the merge crosses a
# slice. A column's merge (the buffers of its south and north slice and the column's lane)
# stands above its column, and only the four lanes go on to the port arbiter and the port
# buffers in the middle, beside the release pins. With the whole merge in the middle, all eight
# slices' 80-bit release words met at one spot of the strip, and global routing overflowed
# there by about 14,000 tracks although the cells filled only a quarter of it (run top-route-3).
set core [[ord::get_db_block] getCoreArea]
set core_north [ord::dbu_to_microns [$core yMax]]
set middle [expr {([pin_x u_slice_5 rel_valid] + [pin_x u_slice_6 rel_valid]) / 2.0}]
for {set c 0} {$c < 4} {incr c} {
    set north [expr {$c + 4}]
    lappend packed {*}[pack [pin_x u_slice_$north rel_valid] $core_north -40 \
        [list "u_release_merge.g_slice\\\[$c\\\].*" "u_release_merge.g_slice\\\[$north\\\].*" \
              "u_release_merge.g_column\\\[$c\\\].*"] {} 2.0]
}
lappend packed {*}[pack $middle $core_north -40 {u_release_merge.*} \
    {u_release_merge.pin_* u_release_merge.g_slice* u_release_merge.g_column*} 2.0]

# Keep each row's dispatch merge (its four slices' two-beat buffers, their credit returns and
# the row arbiter) in one box near the row's lanes and the port arbiter, which the placer puts
# in the routing column and the east strip beside the dispatch ports. Each slice's pin register
# stays at its pins and takes the wire to the box in a cycle of its own, so the arbitration sees
# only short wires. Left to the placer, the buffers spread along the strip after their pin
# registers, and the path from a buffer's valid through the row arbiter into a lane carried
# about 500 ps of wire (setup -58.1 ps after repair, run top-route-5). The north box stands at
# the east end of its strip, below the release merge's column box. The south box stood at the
# east end of the south strip, against the die's south edge, about 200 um below its lanes:
# global routing overflowed there by 2,375 tracks, and the arbiter's pointer into a lane missed
# setup by 14.0 ps after repair (run top-route-7). It now stands above the keep-out, at the foot
# of the south row's lanes, where the east strip is wide and empty. With its west edge 10 um into
# the routing column and its foot on the keep-out, the words coming up the column had no room to
# turn into it: 4,791 tracks of overflow, most of them at x 650 to 700 um, y 150 to 200 um
# (run top-route-8, first placement). Its west edge now stands 20 um east of the column and its
# foot 5 um above the keep-out.
set core_south [ord::dbu_to_microns [$core yMin]]
set row_height_um [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set dispatch_x [expr {[ord::dbu_to_microns [[[[ord::get_db_block] findInst u_slice_3] getBBox] xMax]] - 25.0}]
# The south box: its west edge 20 um east of the routing column, its foot on the first whole row
# 5 um above the keep-out
set keepout_north 0
set keepout_west 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set keepout_north [expr {max($keepout_north, [[$blockage getBBox] yMax])}]
    set keepout_west [[$blockage getBBox] xMin]
}
if {!$keepout_north} {
    error "place: no keep-out blockage"
}
set south_box_x [expr {[ord::dbu_to_microns $keepout_west] + 40.0}]
set south_box_y [expr {$core_south + ceil(([ord::dbu_to_microns $keepout_north] + 5.0 - $core_south) / $row_height_um) * $row_height_um}]
for {set r 0} {$r < 2} {incr r} {
    set patterns [list "u_dispatch_merge.g_row\\\[$r\\\].*"]
    for {set c 0} {$c < 4} {incr c} {
        set s [expr {4 * $r + $c}]
        lappend patterns "u_dispatch_merge.g_slice\\\[$s\\\].u_buffer.*" \
                         "u_dispatch_merge.g_slice\\\[$s\\\].u_credit.*"
    }
    if {$r == 0} {
        lappend packed {*}[pack $south_box_x $south_box_y 80 $patterns {} 2.0]
    } else {
        lappend packed {*}[pack $dispatch_x [expr {$core_north - 42 * $row_height_um}] -80 $patterns {} 2.0]
    }
}

# The slice rows' outline: the channel between the rows and the rows' west and east ends
set south_top {}
set north_foot {}
set slices_west {}
set slices_east {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rfe_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set south_top [expr {$south_top eq {} ? [$box yMax] : max($south_top, [$box yMax])}]
    } else {
        set north_foot [expr {$north_foot eq {} ? [$box yMin] : min($north_foot, [$box yMin])}]
    }
    set slices_west [expr {$slices_west eq {} ? [$box xMin] : min($slices_west, [$box xMin])}]
    set slices_east [expr {$slices_east eq {} ? [$box xMax] : max($slices_east, [$box xMax])}]
}
if {$south_top eq {} || $north_foot eq {} || $north_foot <= $south_top} {
    error "place: no channel between the slice rows"
}

# Put each row bus's repeater register (the distributor's and the completion return's row_data
# of that row) where the wire from the steer register and the wire on to the row's farthest
# slice are about equally long, so that each hop has a cycle for about half the way. Left to the
# placer, the completion's row register stood beside its steer register in the east strip, and
# its wire ran down the routing column and about 570 um west along the south strip to slice 0's
# pins in one cycle: -476 ps at global routing and -399.0 ps at sign-off, the worst path of the
# top (run top-route-12); the distributor's stood in the west strip, and its wire to slices 3
# and 7 missed setup on 337 endpoints. The steer registers stay beside their ports: the
# distributor's in the west strip, the completion return's in the east strip, both at the
# height of the channel between the slice rows.
set channel_y [ord::dbu_to_microns [expr {($south_top + $north_foot) / 2}]]
foreach {unit width prefix far_column source_x} [list \
        distributor 144 ing 3 [expr {[ord::dbu_to_microns $slices_west] / 2.0}] \
        completion_return 48 cpl 0 [expr {([ord::dbu_to_microns $slices_east] + [ord::dbu_to_microns [$core xMax]]) / 2.0}]] {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^u_${unit}\\.row_data\\\[(\\d+)\\\]" $name -> bit]} {
            dict lappend members [expr {$bit / (2 * $width)}] [list $name $inst]
        }
    }
    for {set r 0} {$r < 2} {incr r} {
        if {![dict exists $members $r] || [llength [dict get $members $r]] != 2 * $width} {
            error "place: row $r of u_${unit}.row_data has not [expr {2 * $width}] flip-flops"
        }
        set far u_slice_[expr {4 * $r + $far_column}]
        lassign [pin_edge_rows $far] edge south
        set far_x [pin_span_center $far $prefix]
        set reach [expr {abs($channel_y - $edge)}]
        # |source_x - x| + reach = |x - far_x|, with x between the two
        if {$far_x > $source_x} {
            set center [expr {($source_x + $far_x - $reach) / 2.0}]
        } else {
            set center [expr {($source_x + $far_x + $reach) / 2.0}]
        }
        set rows [expr {$width > 64 ? 16 : 8}]
        puts [format "Row %d register of u_%s at x %.1f um (steer at x %.1f, farthest pins at x %.1f, %.1f um from the channel)" \
            $r $unit $center $source_x $far_x $reach]
        lappend packed {*}[pack_members $center $edge [expr {$south ? -$rows : $rows}] [dict get $members $r] 2.0]
    }
}

# Put each slice's status and SA-command capture registers (the APB side's slice_ready, event_in,
# sa_ack_in and sa_rdata_in of that slice) in rows right in front of its sts and sa pins, so that
# the wire from the slice takes a cycle of its own, as the row gathers after them do. Left to the
# placer, slice 7's event_in stood by the counters in the south-west corner, about 1,000 um from
# its pins: -104.45 ps after placement and -64.18 ps after repair (run top-route-14, first
# placement); slice 7's sa_rdata_in held the worst hold miss of run top-route-12's sign-off.
set capture_widths {slice_ready 1 event_in 11 sa_ack_in 1 sa_rdata_in 64}
set capture_members {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_apb_regs\.(slice_ready|event_in|sa_ack_in|sa_rdata_in)\[(\d+)\]} $name -> kind bit]} {
        dict lappend capture_members [expr {$bit / [dict get $capture_widths $kind]}] [list $name $inst]
    }
}
set capture_count [tcl::mathop::+ {*}[dict values $capture_widths]]
for {set s 0} {$s < 8} {incr s} {
    if {![dict exists $capture_members $s] || [llength [dict get $capture_members $s]] != $capture_count} {
        error "place: slice $s has not $capture_count capture registers in u_apb_regs"
    }
    lassign [pin_edge_rows u_slice_$s] edge south
    set center [pin_span_center u_slice_$s {sts sa_}]
    lappend packed {*}[pack_members $center $edge [expr {$south ? -4 : 4}] [dict get $capture_members $s] 2.0]
}

# Put each slice row's register block registers (the row gathers row_rdata, row_events, row_ack
# and row_ready, and the row repeaters row_sa_write, row_sa_row, row_sa_wdata and
# row_age_interval) where the wire from the register block's corner and the wire to the row's
# farthest slice are about equally long, as the row buses' repeaters are. Left to the placer,
# they stood near the corner: slice 7's sa_rdata_in to row_rdata read -409.1 ps and event_in to
# row_events -375.9 ps at sign-off, and row_sa_wdata to slice 7 -265.2 ps (run top-route-14).
# The box stands 14 rows off the pin edge, clear of the slices' pin and capture registers.
set apb_x 20.0
set apb_y [expr {[ord::dbu_to_microns [$core yMin]] + 20 * $row_height_um}]
set row_widths {row_rdata 64 row_events 33 row_ack 1 row_ready 1 row_sa_write 1 row_sa_row 8
                row_sa_wdata 64 row_age_interval 16}
set row_members {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_apb_regs\.(row_[a-z_]+)\[(\d+)\]\$} $name -> kind bit] && [dict exists $row_widths $kind]} {
        dict lappend row_members [expr {$bit / [dict get $row_widths $kind]}] [list $name $inst]
    }
}
set row_count [tcl::mathop::+ {*}[dict values $row_widths]]
for {set r 0} {$r < 2} {incr r} {
    if {![dict exists $row_members $r] || [llength [dict get $row_members $r]] != $row_count} {
        error "place: slice row $r has not $row_count row registers in u_apb_regs"
    }
    set far u_slice_[expr {4 * $r + 3}]
    lassign [pin_edge_rows $far] edge south
    set far_x [pin_span_center $far {sts sa_}]
    set reach [expr {abs($edge - $apb_y)}]
    set center [expr {max($apb_x, ($apb_x + $far_x - $reach) / 2.0)}]
    set box_edge [expr {$south ? $edge - 14 * $row_height_um : $edge + 14 * $row_height_um}]
    puts [format "Row %d registers of u_apb_regs at x %.1f um (register block at %.1f %.1f, farthest pins at x %.1f, %.1f um away)" \
        $r $center $apb_x $apb_y $far_x $reach]
    lappend packed {*}[pack_members $center $box_edge [expr {$south ? -8 : 8}] [dict get $row_members $r] 2.0]
}

# Keep the counters, their read, the readiness result and the APB side at the south end of
# the west strip, beside the APB pins, where the counter read's select and result stay short
lappend packed {*}[pack 20 [ord::dbu_to_microns [$core yMin]] 40 {u_apb_regs.counter_*
    u_apb_regs.low_carry* u_apb_regs.middle_carry* u_apb_regs.event_sum* u_apb_regs.count_*
    u_apb_regs.response* u_apb_regs.core_state* u_apb_regs.ack*
    u_apb_regs.slices_done* u_apb_regs.u_req_* u_apb_regs.u_ack_sync* u_apb_regs.apb_*
    u_apb_regs.sa_result* u_apb_regs.req_* u_apb_regs.pready_q*}]

# Keep logic out of the rows in the channel between the two slice rows while placing: they are
# there for the repeaters that repair puts on the wires crossing both rows. Open to the placer,
# the channel filled with logic of both rows at its west end, and global routing overflowed by
# 61,143 tracks, 51,935 of them on M6, most at x 25 to 125 um around the channel (run
# top-route-12, first placement; 1,096 in top-route-10 without rows there). A placement blockage
# over it was not enough: the global placer left cells in it, and legalizing failed on 223 of
# them (DPL-0036, second placement). The channel's rows are taken out while the logic is placed
# and legalized, as in the floorplan of run top-route-10, and put back before the later stages'
# repairs; their tap cells stay where they are.
set channel_rows {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] >= $south_top && [$box yMax] <= $north_foot && $center_x > $slices_west && $center_x < $slices_east} {
        lappend channel_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
            [$row getDirection] [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
    }
}
if {![llength $channel_rows]} {
    error "place: no rows in the channel between the slice rows"
}
puts [format "Channel between the slice rows (x %.2f to %.2f, y %.2f to %.2f um): %d rows out while placing" \
    [ord::dbu_to_microns $slices_west] [ord::dbu_to_microns $slices_east] \
    [ord::dbu_to_microns $south_top] [ord::dbu_to_microns $north_foot] [llength $channel_rows]]

# Place the logic roughly without the pins, then place the pins near their logic
global_placement -skip_io -skip_nesterov_place
source [file join [file dirname [info script]] pins.tcl]

# Place with timing, buffering ports so that every switching port has a driver of its own.
# The logic fills a few percent of the rows, so the density penalty starts high to save some
# hundred idle iterations. Routability mode is left off because it only inflates cells, and the
# congestion of the strips comes from their buses.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_placement -timing_driven -density 0.60 -init_density_penalty 0.5 -bin_grid_count 512 -overflow 0.05

# Give every tie load a tie cell of its own beside it. Synthesis maps each constant to a single
# cell: one TIELOx1 drove 322 loads across the die (the reserved port bits' buffers and the
# slices' slice_id pins), 22.07 ns of slew at sign-off (run top-route-12).
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
write_db $::env(PNR_DIR)/3_1_global.odb

# Free the packed flip-flops for repair and legalizing, which move them little
foreach inst $packed {
    $inst setPlacementStatus PLACED
}

# Repair slew, capacitance and fanout, then legalize. Global placement leaves a few cells over
# the slices, and legalizing moves them up to half a slice away, so repair the wires again.
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement

# Repair setup on the worst fifth of the failing endpoints
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 20 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement

# Put the channel's rows back, for the repairs of the later stages
foreach row $channel_rows {
    lassign $row name site x y orient direction count spacing
    odb::dbRow_create [ord::get_db_block] $name $site $x $y $orient $direction $count $spacing
}
# Put the core reset synchronizer, and the inverters that drive its tree, in the channel between
# the slice rows, between u_slice_1 and u_slice_2, and build its tree again from there. Left to
# the placer, it stood at the west edge beside rst_n (x 15 um), about 660 um from the replicas
# at the dispatch and completion units, and the lane read -516.0 ps at the second global route,
# with 1,449 ps of data (run top-route-19). Moved after placement with its old buffers kept, the
# lane ran back west to the inverter that drives the tree. From the middle the farthest replica
# is about 450 um away. The pin's own path to the synchronizer has a whole period. The tie cells
# of the synchronizer's set pins come along.
set slice_1_east [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_slice_1] getBBox] xMax]]
set slice_2_west [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_slice_2] getBBox] xMin]]
set reset_sync [pack [expr {($slice_1_east + $slice_2_west) / 2.0}] [ord::dbu_to_microns $south_top] 2 {u_core_reset.*}]
set reset_flop {}
foreach inst $reset_sync {
    $inst setPlacementStatus PLACED
    if {[string match {u_core_reset.reset_n*} [string map {\\ {}} [$inst getName]]]
            && [string match DFF* [[$inst getMaster] getName]]} {
        lappend reset_flop $inst
    }
}
if {[llength $reset_flop] != 1} {
    error "place: [llength $reset_flop] flip-flops match u_core_reset.reset_n*"
}
set tree_buffers {}
set tree_inverters {}
set outputs {}
foreach iterm [$reset_flop getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend outputs $iterm
    }
}
while {[llength $outputs]} {
    set next {}
    foreach output $outputs {
        foreach iterm [[$output getNet] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind]} {
                continue
            }
            if {$kind eq "BUF"} {
                lappend tree_buffers [$inst getName]
            } else {
                lappend tree_inverters $inst
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend next $out
                }
            }
        }
    }
    set outputs $next
}
set flop_box [$reset_flop getBBox]
foreach inst $tree_inverters {
    $inst setLocation [$flop_box xMax] [$flop_box yMin]
    $inst setPlacementStatus PLACED
}
puts [format "Core reset synchronizer at %.2f %.2f um: %d tree buffers removed, %d inverters moved beside it" \
    [ord::dbu_to_microns [$flop_box xMin]] [ord::dbu_to_microns [$flop_box yMin]] \
    [llength $tree_buffers] [llength $tree_inverters]]
if {[llength $tree_buffers]} {
    remove_buffers {*}$tree_buffers
}
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 20 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement

optimize_mirroring
check_placement -verbose

# Report timing at the slow corner, with the slice's Liberty view
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area

# Count the cells in the channel between the slice rows (its tap cells aside)
set channel_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $south_top && [$box yMax] <= $north_foot} {
        incr channel_cells
    }
}
puts "Cells in the channel between the slice rows: $channel_cells"
write_db $::env(PNR_DIR)/3_place.odb
