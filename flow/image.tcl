# Picture of a layout stage, small enough to keep under runs/
# With HEAT_MAP (the GUI's short name of a heat map, such as Placement, and
# HEAT_MAP_TITLE its display name) the SRAMs and pins are drawn over that map in
# bins of 20 um, since cells one by one make a picture of noise that doesn't
# compress. Without it the signal wires are drawn, without cells or supply. The
# display controls work only inside the GUI, which gui::show opens offscreen.
read_db $::env(ODB_FILE)

gui::show {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  if {[info exists ::env(HEAT_MAP)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_heatmap $::env(HEAT_MAP) GridX 20
    gui::set_heatmap $::env(HEAT_MAP) GridY 20
    gui::set_display_controls "Heat Maps/$::env(HEAT_MAP_TITLE)" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} false
