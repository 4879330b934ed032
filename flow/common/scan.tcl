# Scan flip-flops and clock-gate test enables

# Swap every flop of a block for its scan twin and put the clock gates' test
# enables on scan_en; flops that match a pattern of unscanned may stay plain
proc insert_scan_flops {block {unscanned {}}} {
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "the netlist has no scan_en net"
    }

    # Swap every flop for its scan twin, keeping its name
    # SI loops back to the flop's own QN until the chains are stitched: that costs no cell and keeps
    # the placer's nets local. The loop only acts while scan_en is high.
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
            continue
        }
        set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master_name"
        }
        set name [$inst getName]
        foreach pin {D CLK QN} {
            set nets($pin) [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        foreach pin {D CLK QN} {
            [$flop findITerm $pin] connect $nets($pin)
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $nets(QN)
        incr swapped
    }
    puts "Swapped $swapped flops for SDFH"

    # Put every clock gate's test enable on scan_en
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
    puts "Moved SE of $gates clock gates to scan_en"

    # Remove tie cells that now drive nothing
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
            expr {[$iterm getSigType] in {POWER GROUND} ? "" : $iterm}
        }] ""] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            puts "Removing [$inst getName], which drives nothing"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }

    # Leave no plain flop behind
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set listed 0
        foreach pattern $unscanned {
            if {[string match $pattern [$inst getName]]} {
                set listed 1
            }
        }
        if {!$listed && ![$master isBlock] && [$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
            error "[$inst getName] ([$master getName]) is a flop without scan"
        }
    }
}
