source [file join [file dirname [info script]] settings.tcl]

set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/3_place.odb"}]
set image_out [expr {[info exists ::env(IMAGE_OUT)] ? $::env(IMAGE_OUT) : "$build_dir/3_place.png"}]
set image_resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.12}]

read_db $image_db

# VIEW
# Supply nets hidden so the cells, macros, pins and density show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_heatmap Placement rebuild

set die [[ord::get_db_block] getDieArea]
set um_per_dbu [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -area [list 0 0 [expr {[$die xMax] * $um_per_dbu}] [expr {[$die yMax] * $um_per_dbu}]] \
  -resolution $image_resolution $image_out
exit
