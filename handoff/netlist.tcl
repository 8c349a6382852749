read_db $::env(ODB)

# Fill and other cells without a signal pin stay out of both netlists.
set physical {}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr used [[$inst getMaster] getName]
}
foreach name [dict keys $used] {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical $name
  }
}
utl::info FLW 970 "Left out of the netlists: [lsort $physical]"

write_verilog -remove_cells $physical $::env(OUT)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT_PG)
