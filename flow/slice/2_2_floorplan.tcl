# rfe_slice floorplan

source $::env(PROJECT_ROOT)/flow/slice/setup.tcl
load_stage 2_1_scan
read_slice_sdc $func_sdc

# Measure standard cells and memories
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a portrait core for the target utilization
# The die is a whole number of 4.32 um steps high and 1.728 um steps wide, which are common multiples of
# the row height and the M2 to M6 track pitches, so every copy of the slice lands on the top's grid.
# Of the steps either side of the exact size, the one nearest both targets is taken.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set aspect $::env(SLICE_ASPECT)
set margin 1.08
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {(4.0 * $margin * (1 + $aspect) / 2 + sqrt(pow(2 * $margin * (1 + $aspect), 2) - 4 * $aspect * (4 * $margin * $margin - $core_needed))) / (2 * $aspect)}]
set height_step 4.32
set width_step 1.728
set best ""
foreach rows [list [expr {floor($aspect * $width / $height_step)}] [expr {ceil($aspect * $width / $height_step)}]] {
    set height [expr {$rows * $height_step}]
    foreach columns [list [expr {floor($height / $aspect / $width_step)}] [expr {ceil($height / $aspect / $width_step)}]] {
        set trial_width [expr {$columns * $width_step}]
        set trial_utilization [expr {($cell_area + $macro_area) / (($trial_width - 2 * $margin) * ($height - 2 * $margin))}]
        set miss [expr {abs($trial_utilization / $utilization - 1) + abs($height / $trial_width / $aspect - 1)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $trial_width $height]
        }
    }
}
lassign $best miss die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

puts [format "Standard cells %.1f um2, memories %.1f um2" $cell_area $macro_area]
puts [format "Die %.3f x %.3f um (aspect %.3f), core utilization %.1f%%" $die_width $die_height \
    [expr {$die_height / $die_width}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage 2_2_floorplan
