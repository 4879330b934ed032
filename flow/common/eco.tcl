# Timing ECO on a routed database: procedures shared by both levels
#
# A round: note every instance's place and master and every net's pins, open incremental global
# routing, repair, legalize only what repair added or resized, take the wires off every net whose
# pins changed or moved, close incremental global routing, and route again in detail. The
# unchanged cells are locked while the new ones are legalized, so only new and resized cells move.

# Instance place and master, and each signal net's pins, before the edits
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] [eco_net_pins $net]
    }
    return [list $insts $nets]
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Lock every instance that the snapshot holds in place, so that legalizing moves only new, moved
# or resized cells
proc eco_lock_old {snapshot} {
    set insts [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $insts $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $insts $name] 1] eq [[$inst getMaster] getName]
            && [lindex [dict get $insts $name] 0] eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Take the wires off each net whose pins changed, or one of whose cells moved or changed master,
# and return how many instances and nets the round touched
proc eco_destroy_changed_wires {snapshot} {
    lassign $snapshot insts nets
    set block [ord::get_db_block]
    set changed_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $insts $name]} {
            dict set changed_insts $name new
            continue
        }
        lassign [dict get $insts $name] location master
        if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
            dict set changed_insts $name changed
        }
    }
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    set new [llength [lsearch -all [dict values $changed_insts] new]]
    set moved [expr {[dict size $changed_insts] - $new}]
    set removed 0
    dict for {name value} $insts {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    puts [format "ECO: %d new, %d moved or resized, %d removed instances; wires taken off %d nets" \
        $new $moved $removed $destroyed]
    return [list $new $moved $removed $destroyed]
}

# Give every signal port whose net reaches anything but a single buffer a buffer of its own,
# placed at the port (inside the core), and return the ports buffered
proc eco_buffer_ports {cell} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set iterms [$net getITerms]
        if {![llength $iterms]} {
            continue
        }
        # A port that reaches only buffers already has its own (scan_en's buffer tree: a port
        # buffer in front of its roots cost 6.6 ns of shift-mode setup, run slice_route_r6)
        set all_buffers 1
        foreach iterm $iterms {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set all_buffers 0
            }
        }
        if {$all_buffers} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max([$box xCenter], [$core xMin] + 2000), [$core xMax] - 2000)}]
        set y [expr {min(max([$box yCenter], [$core yMin] + 2000), [$core yMax] - 2000)}]
        set name [regsub -all {\W} [$bterm getName] _]_port_buffer
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        lappend buffered [$bterm getName]
    }
    puts "ECO: port buffers at [llength $buffered] ports: $buffered"
    return $buffered
}

# Take the wires off every signal net, keeping the global routes
proc eco_destroy_all_wires {} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO: wires taken off all $destroyed routed signal nets"
    return $destroyed
}
