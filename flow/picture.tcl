# ============================================================================
# picture.tcl : small layout picture of a stage's database
# ============================================================================

read_db $::env(PICTURE_ODB)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

# A routed database shows its signal wires, a placed one its cell density
# as a map, which keeps the picture small.
if {[info exists ::env(PICTURE_ROUTED)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
} else {
  gui::set_heatmap Placement GridX 40
  gui::set_heatmap Placement GridY 40
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 4.0 \
  -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] \
  $::env(PICTURE_PNG)
