# Usage, from the project root: gatesyn tools/synth.tcl lane|bert [OUT_DIR] [FILE_LIST] [TOP]
# TOP is the level's module, bert_x16 for the 16-bit channel's top.
lassign $argv level out_dir file_list top
if {$level ni {lane bert}} {
    error "level must be lane or bert, not '$level'"
}
if {$out_dir eq ""} {
    set out_dir build/$level/synth
}
if {$top eq ""} {
    set top $level
}
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros [dict get {
    lane {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
    bert {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
} $level]

# Pads, tri-states, fill and the antenna diode have no place in the core logic. Scan flops, latches
# and delay cells are left to scan insertion, lockups and hold repair. lgcp has no test enable, and
# dfrbp_2 is barred as in the flow's platform.
set dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sdf* sg13g2_dl* sg13g2_dfrbp_2
}
read_liberty -dont_use $dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The library itself bars the scan clock gate, which clock_gate.v instantiates.
unset_dont_use sg13g2_slgcp_1
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the library's wire-load model applies: the lane then came to 50,341
# cells instead of 26,218 and missed the clock by 20 ns.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# SOURCES
if {$file_list ne ""} {
    set channel [open $file_list]
    set sources {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend sources $line
        }
    }
    close $channel
} else {
    set sources [concat [glob rtl/common/*.v] [glob rtl/lane/*.v]]
    if {$level eq "bert"} {
        lappend sources {*}[glob rtl/top/*.v]
    }
}

# The top takes the hardened lane as a macro: its timing views once they exist, else a black box.
set lane_views [expr {[info exists env(LANE_VIEWS)] ? $env(LANE_VIEWS) : "build/lane/views"}]
set lane_lib $lane_views/lane_slow.lib
set lane_lef $lane_views/lane.lef
if {$level eq "bert" && [file exists $lane_lib]} {
    read_liberty $lane_lib
    if {[file exists $lane_lef]} {
        read_lef $lane_lef
    }
    read_rtl -top $top {*}$sources
} elseif {$level eq "bert"} {
    read_rtl -top $top -blackbox lane {*}$sources
} else {
    read_rtl -top lane {*}$sources
}

# REGISTERS
# Registers keep their names and values so that the sign-off check against the RTL can pair them.
set_reset_inputs [dict get {lane rst_n bert {rst_n s_axi_aresetn}} $level]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# A clock gate with a constant enable would be dropped, so every instantiated gate is kept.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $gates] ([lmap gate $gates {get_full_name $gate}])"
if {[llength $gates]} {
    set_dont_touch $gates
}

# METAL REVISION
# The 1,066 MT/s top's revision ties and their read gates stay under their names, so that a
# metal-only change finds each bit's tie on its gate's A1. Other builds have none of them.
set revision_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_tie* || ref_name == sg13g2_mux2_1" u_registers.u_revision_*]
puts "revision cells kept: [llength $revision_cells]"
if {[llength $revision_cells]} {
    set_dont_touch $revision_cells
}

# CLOCK GATES
# The 1,066 MT/s grade turns register enables into the kit's scan clock gates; CLOCK_GATING names the
# file of registers that keep their clock (SRAM read data, whose SRAMs are clocked ahead of them).
# The mode ports are constants in function, which synthesis reads as untimed, and every enable
# behind the reset bypass mux would then keep its multiplexer, so they are timed here.
set gating [info exists env(CLOCK_GATING)]
if {$gating} {
    set channel [open $env(CLOCK_GATING)]
    set ungated {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend ungated $line
        }
    }
    close $channel
    if {![llength $ungated]} {
        error "$env(CLOCK_GATING) names no register"
    }
    set_input_delay 0.0 -clock clk_core [get_ports {test_mode scan_en}]
    if {$level eq "lane"} {
        set_input_delay 0.0 -clock clk_core [get_ports bist_active]
    }
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $env(CLOCK_GATE_MIN_BITS) -except $ungated
}

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
if {$gating} {
    write_hints $out_dir/hints
}

# EQUIVALENCE REFERENCE
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -group_path_count 20 > $out_dir/timing.rpt
report_checks -format end -group_path_count 100000 > $out_dir/endpoints.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
