# rfe_slice pins

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 2_3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Interfaces along the south edge, with clk and rst_n in the middle
# The two ingress lanes flank the clock. Completions and SA commands sit west, under the window
# memories that they update; dispatch and release sit east, under the reorder and context memories.
# The halves carry about the same number of pins.
set west_groups {
    ingress_0   {ing0_* ing_credit}
    completion  {cpl0_* cpl1_* cpl_credit}
    sa_command  {sa_req sa_write sa_row* sa_wdata* sa_ack sa_rdata*}
    status      {sts_* cfg_* slice_id*}
}
set middle_group {clk rst_n}
set east_groups {
    ingress_1   {ing1_*}
    dispatch    {dsp_*}
    release     {rel_*}
    scan        {scan_*}
}

# Order a bus by its bit index so that the top sees its bits in sequence
proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Sort every signal port into exactly one interface
set placed {}
proc ports_matching {patterns} {
    upvar placed placed
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                if {[dict exists $placed $name]} {
                    error "port $name belongs to two interfaces"
                }
                dict set placed $name 1
                lappend names $name
                break
            }
        }
    }
    return [lsort -command bit_order $names]
}

set pin_pitch [expr {2 * 0.048}]
set group_gap 1.0
set centre [expr {$die_width / 2}]

proc constrain {names from to} {
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $from $to]
    set_io_pin_constraint -pin_names $names -group -order
    puts [format "  %4d pins from %7.3f to %7.3f um" [llength $names] $from $to]
}

set names [ports_matching $middle_group]
puts "clock and reset"
constrain $names [expr {$centre - $group_gap}] [expr {$centre + $group_gap}]

# Fill the west half from the middle outward
set x [expr {$centre - 2 * $group_gap}]
set outward $west_groups
foreach {group patterns} $outward {
    set names [ports_matching $patterns]
    set from [expr {$x - [llength $names] * $pin_pitch}]
    puts "$group"
    constrain $names $from $x
    set x [expr {$from - $group_gap}]
}
if {$x < 0} {
    error "the west interfaces do not fit on the south edge"
}

# Fill the east half from the middle outward
set x [expr {$centre + 2 * $group_gap}]
foreach {group patterns} $east_groups {
    set names [ports_matching $patterns]
    set to [expr {$x + [llength $names] * $pin_pitch}]
    puts "$group"
    constrain $names $x $to
    set x [expr {$to + $group_gap}]
}
if {$x > $die_width} {
    error "the east interfaces do not fit on the south edge"
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] belongs to no interface"
    }
}

place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -min_distance 2 -min_distance_in_tracks

save_stage 2_4_pins
