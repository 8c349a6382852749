# Usage: gatesyn tools/metal_synth.tcl LOGIC.v KINDS OUT.v
lassign $argv logic kinds_file out
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_thread_count 1

# SPARE KINDS
# The patch's logic is built from the kinds that spare clusters hold and nothing else.
set channel [open $kinds_file]
set kinds {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend kinds $line
    }
}
close $channel
set channel [open $stdcell_lib]
set cells [regexp -all -inline {cell\s*\(\s*"?(sg13g2_\w+)} [read $channel]]
close $channel
set dont_use {}
foreach {- cell} $cells {
    if {$cell ni $kinds} {
        lappend dont_use $cell
    }
}
read_liberty -dont_use $dont_use $stdcell_lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# SYNTHESIS
# No clock: the logic is built for area, so that it takes as few spares as it can.
read_rtl -top metal_patch $logic
set_tie_cells -per_port
synthesize -goal area
write_netlist -flat $out
report_cell_usage -flat
