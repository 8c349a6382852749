# A LEF abstract as the chip reads it, written out as one line a shape.
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set out [open $::env(OUT) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "cell [$master getName]"
    puts $out "size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
    foreach term [$master getMTerms] {
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          puts $out "pin [$term getName] [$term getSigType] [[$box getTechLayer] getName]\
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
        }
      }
    }
    foreach box [$master getObstructions] {
      puts $out "obs [[$box getTechLayer] getName]\
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
    }
  }
}
close $out
