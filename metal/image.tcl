# Run as QT_QPA_PLATFORM=offscreen openroad -exit image.tcl, with LEF_FILES, DEF_FILE, USED (the ECO's
# used spares), NETS (the nets it routed again), AREA (x0 y0 x1 y1 in um) and IMAGE_FILE in the environment
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Free spares in the first highlight colour, used ones in the second, the rerouted nets in the third
set view {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  foreach name $::env(USED) {
    select -type Inst -name $name -highlight 1
  }
  select -type Inst -name u_registers.u_revision_* -highlight 1
  foreach name $::env(NETS) {
    select -type Net -name $name -highlight 2
  }
  gui::clear_selections
  save_image -area $::env(AREA) -width 1600 $::env(IMAGE_FILE)
}
gui::show $view false
