read_db $::env(ODB)
set channel [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
