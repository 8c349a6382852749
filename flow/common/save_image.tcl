# Run as QT_QPA_PLATFORM=offscreen openroad -exit save_image.tcl, with
# LEF_FILES, DEF_FILE and IMAGE_FILE in the environment
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The view is drawn once the window exists, so it goes to gui::show
set view {
  gui::fit
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 2400 $::env(IMAGE_FILE)
}
gui::show $view false
