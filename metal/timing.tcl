# INPUTS
# A flow session extracts the ECO's database, and a sign-off session reads the run's own parasitics.
foreach name {METAL_TIMING_SOURCE METAL_TIMING_DB METAL_TIMING_LIBS METAL_TIMING_SDC METAL_TIMING_SPEF
              METAL_TIMING_CORNER METAL_TIMING_PINS METAL_TIMING_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
}
set source $::env(METAL_TIMING_SOURCE)
if { $source ni {flow signoff} } {
  error "METAL_TIMING_SOURCE must be flow or signoff, not '$source'"
}
foreach name [concat $::env(METAL_TIMING_DB) $::env(METAL_TIMING_LIBS) $::env(METAL_TIMING_SDC) $::env(METAL_TIMING_PINS) \
                 [expr { [info exists ::env(METAL_TIMING_LEFS)] ? $::env(METAL_TIMING_LEFS) : {} }]] {
  if { ![file exists $name] } {
    error "$name is missing"
  }
}
set spef $::env(METAL_TIMING_SPEF)

# LIBRARIES AND LAYOUT
foreach lib $::env(METAL_TIMING_LIBS) {
  read_liberty $lib
}
# The sign-off's own database has a schema that the layout tool refuses, so its DEF is read.
if { [file extension $::env(METAL_TIMING_DB)] eq ".def" } {
  foreach lef $::env(METAL_TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(METAL_TIMING_DB)
} else {
  read_db $::env(METAL_TIMING_DB)
}

# EXTRACTION
# The database's cut layers carry the flow's via resistances from setRC.tcl, a tenth of the kit's,
# so the kit's are set before extracting. The wires' capacitance takes the corner's factor by the
# SPEF's capacitance unit, as in the sign-off's own parasitics.
if { $source eq "flow" } {
  foreach {layer ohms} $::env(METAL_TIMING_CUTS) {
    set cut [[ord::get_db_tech] findLayer $layer]
    if { $cut eq "NULL" } {
      error "no cut layer $layer in the database"
    }
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(METAL_TIMING_RULES)
  write_spef $spef.nominal
  set channel [open $spef.nominal]
  set text [read $channel]
  close $channel
  if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(METAL_TIMING_CAP_SCALE) PF" text] } {
    error "$spef.nominal has no capacitance unit of 1 PF"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  unset text
  file delete $spef.nominal
} elseif { ![file exists $spef] } {
  error "$spef is missing"
}

# CONSTRAINTS
# The functional constraints as the sign-off's func mode reads them: only SPEED_GRADE comes from
# the environment, and the flow's own settings are kept out of it.
foreach name {CLOCK_GATING PLANNED_SRAM_LEAD PLANNED_GATE_LEAD} {
  unset -nocomplain ::env($name)
}
set ::clock_tree_built 1
# The sign-off wrote its constraints with loads in fF, not in the libraries' pF.
if { $source eq "signoff" } {
  set_cmd_units -capacitance fF -time ns -resistance kohm
}
read_sdc $::env(METAL_TIMING_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# The constraints set port loads, which the timer takes in only from parasitics read after them.
read_spef $spef

# MOVED PINS
# Every pin that the ECO moved, from the mapping's connect list. A pin on a constant has no path.
set pins {}
set channel [open $::env(METAL_TIMING_PINS)]
set lines [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach line $lines {
  lassign $line - inst pin
  set found [get_pins -quiet $inst/$pin]
  if { $found eq "" } {
    set found [get_pins -quiet "[string map {\\ {}} $inst]/$pin"]
  }
  if { $found eq "" } {
    error "moved pin $inst/$pin is not in the layout"
  }
  lappend pins {*}$found
}
if { ![llength $pins] } {
  error "$::env(METAL_TIMING_PINS) lists no moved pin"
}

# REPORT
set report [open $::env(METAL_TIMING_REPORT) w]
puts $report "source $source"
puts $report "corner $::env(METAL_TIMING_CORNER)"
puts $report [format "setup_wns %.4f" [sta::worst_slack -max]]
puts $report [format "hold_wns %.4f" [sta::worst_slack -min]]
puts $report "moved_pins [llength $pins]"
set paths_file [file rootname $::env(METAL_TIMING_REPORT)].paths
file delete $paths_file
foreach kind {max min} name {setup hold} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if { $worst eq "" } {
    puts $report "moved_${name}_wns none"
  } else {
    puts $report [format "moved_%s_wns %.4f %s %s" $name $worst $start $end]
    report_checks -through $pins -path_delay $kind -format full_clock_expanded -fields {slew cap fanout} \
      -digits 4 >> $paths_file
  }
}
close $report
