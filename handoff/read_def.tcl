# The routed DEF's outline and pins, in the form of read_lef.tcl.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set out [open $::env(OUT) w]
puts $out "cell [$block getName]"
puts $out "origin [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]]"
puts $out "size [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$term getName] [$term getSigType] [[$box getTechLayer] getName]\
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
}
close $out
