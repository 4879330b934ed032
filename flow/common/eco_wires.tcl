# Timing ECO on a routed database: a check that the routed nets keep their wires

# Names of the signal nets that have wires
proc eco_wired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Stop if any of the named nets has lost its wires
proc eco_check_wires_kept {names} {
    set lost {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend lost $name
        }
    }
    if {[llength $lost]} {
        error "[llength $lost] of [llength $names] routed nets lost their wires, first: [lrange $lost 0 4]"
    }
    puts "ECO: all [llength $names] routed nets keep their wires"
}
