# Run as QT_QPA_PLATFORM=offscreen openroad -exit image.tcl, with LEF_FILES,
# DEF_FILE and IMAGE_FILE in the environment
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Spares in the first highlight colour over the plain layout, without
# signal wires, fill and the power grid
set view {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  gui::clear_selections
  save_image -width 2400 $::env(IMAGE_FILE)
}
gui::show $view false
