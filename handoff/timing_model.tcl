# One corner a session: with several corners loaded every view takes the
# slow corner's clock-to-output, which hides hold at the chip.
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

set lib $::env(OUT)
write_timing_model -library_name $::env(DESIGN)_$corner $lib

# CLOCK PIN LOAD
# The model gives a clock input the load of the whole tree behind it, which
# no clock buffer of the chip can drive. The pin takes the load of its own
# net instead, the tree's first cell and its wire.
set channel [open $lib]
set text [read $channel]
close $channel
set fixed 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if { [get_property $source direction] ne "input" || [get_ports -quiet $name] eq "" } {
      continue
    }
    set load [sta::format_capacitance [[get_nets $name] capacitance [sta::cmd_scene] max] 5]
    set start [string first "pin(\"$name\") \{" $text]
    set end [string first "timing()" $text $start]
    if { $start < 0 || $end < 0 } {
      utl::error FLW 990 "Clock pin $name not found in $lib."
    }
    set head [string range $text $start $end]
    regsub -all {(capacitance : )[0-9.]+} $head "\\1$load" head
    regsub -all {(capacitance_range \()[0-9.]+, [0-9.]+} $head "\\1$load, $load" head
    set text [string replace $text $start $end $head]
    utl::info FLW 980 "Clock pin $name of the $corner view takes $load pF."
    incr fixed
  }
}
if { $fixed == 0 } {
  utl::error FLW 991 "No clock input port found for the clock pin load."
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
