# Layout picture of a database
# Usage: LAYOUT_DB=<odb> LAYOUT_PNG=<png> QT_QPA_PLATFORM=offscreen openroad -no_init scripts/layout_picture.tcl

read_db $::env(LAYOUT_DB)

# Show cells, macros and pins, with the supply straps dimmed out
gui::show "
  gui::fit
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::set_display_controls {Misc/Detailed view} visible true
  save_image -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
" false
