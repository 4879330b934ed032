# Vt share and utilization of a placed level

# The database comes from MEASURE_ODB, else the slice's placed stage. Any level's database serves.
set odb_file [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : "$::env(BUILD)/3_2_placed.odb"}]
if {![file exists $odb_file]} {
    error "no database $odb_file"
}
puts "Measuring $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count logic cells by Vt; taps, end caps, fill and decaps are physical only and are left out
set cells 0
set taps 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set by_vt [dict create L 0 SL 0 R 0 SRAM 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
        dict incr by_vt $vt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set level [$block getName]

puts "FIGURE ${level}_cells $cells"
dict for {vt count} $by_vt {
    if {$count} {
        puts [format "FIGURE %s_vt_%s_pct %.1f" $level [string tolower $vt] [expr {100.0 * $count / $cells}]]
    }
}
puts [format "FIGURE %s_slvt_pct %.1f" $level [expr {100.0 * [dict get $by_vt SL] / max(1, $cells)}]]
puts [format "FIGURE %s_cell_area_um2 %.1f" $level $cell_area]
puts [format "FIGURE %s_macro_area_um2 %.1f" $level $macro_area]
puts [format "FIGURE %s_core_area_um2 %.1f" $level $core_area]
puts [format "FIGURE %s_utilization_pct %.1f" $level [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
