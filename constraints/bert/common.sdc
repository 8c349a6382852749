# SPEED GRADE
# The core period is the one value in which the speed grades differ: 8.0 ns at 1,000 MT/s and 7.5 ns
# at 1,066 MT/s. The grade's flow, synthesis and sign-off configuration name the grade in SPEED_GRADE
# (an environment variable); without it the constraints are the 1,000 MT/s grade's.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1000}]
set core_period [dict get {1000 8.0 1066 7.5} $speed_grade]

# CLOCKS
set ctrl_gate u_clock_reset.u_ctrl_gate.u_cell
if {$mode eq "shift"} {
    # In test mode the control clock gate passes every pulse, so clk_scan clocks the control domain too.
    create_clock -name clk_scan -period 20.0 [get_ports clk]
    set clock clk_scan
} else {
    create_clock -name clk_core -period $core_period [get_ports clk]
    set clock clk_core

    # The gate passes every other pulse of clk, so clk_ctrl is high for half a core period in every two
    # (4 ns of 16 at 1,000 MT/s, 3.75 of 15 at 1,066 MT/s). Its cell has no arc from GATE to GCLK, so
    # the latency is traced through CLK alone and no divider master is needed.
    create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk_core \
        -edges {1 2 5} [get_pins $ctrl_gate/GCLK]
}

# The control port's master is clocked from this pin, which forwards the gate's output.
set gated_clock [expr {$mode eq "shift" ? "clk_scan" : "clk_ctrl"}]
create_generated_clock -name ctrl_clk -source [get_pins $ctrl_gate/GCLK] -master_clock $gated_clock \
    -combinational [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODES
# The flow leaves the test pins and the BIST select free, so that one run closes every mode.
set bist_select [get_pins {u_mbist.bist_active$_*/Q}]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode] ;# functional mode: synchronizers and clock gates in use
    set_case_analysis 0 [get_ports scan_en]   ;# functional mode: flops load their D input
    set_case_analysis 0 $bist_select          ;# functional mode: SRAMs on their functional port
} elseif {$mode eq "mbist"} {
    set_case_analysis 0 [get_ports test_mode] ;# memory BIST runs in functional mode
    set_case_analysis 0 [get_ports scan_en]   ;# memory BIST runs in functional mode
    set_case_analysis 1 $bist_select          ;# memory BIST: SRAMs on the engines' port
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]     ;# scan test: every pulse passes, synchronizers bypassed
    set_case_analysis 1 [get_ports scan_en]       ;# scan shift: flops load their scan input
    set_case_analysis 1 [get_ports rst_n]         ;# scan shift: the core reset pin is held inactive
    set_case_analysis 1 [get_ports s_axi_aresetn] ;# scan shift: the control reset pin is held inactive
}

# ELECTRICAL
set_max_fanout 8 [current_design]
set_load 0.020 [all_outputs]
if {![info exists drivers] || $drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# PLANNED CLOCK ARRIVALS
# Before the tree is built, placement and the placed timing see the arrivals that the tree gives the
# 1,066 MT/s grade: the SRAMs ahead of their output flops by the lead that the tree hook builds, and
# the clock gates ahead of their registers by the subtree below each gate. The grade's flow sets both
# leads. A latency on a pin also moves every clock pin behind it, so the gated registers are put back
# at zero. Behind the tree all of it is taken back, since a latency left on a pin would make the
# clock ideal from there on, and that happens ahead of the port budgets, which count from the
# registers' mean arrival.
if {[info exists ::env(PLANNED_SRAM_LEAD)]} {
    set sram_clock_pins {}
    foreach sram [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
        foreach name {A_CLK B_CLK} {
            lappend sram_clock_pins {*}[get_pins -quiet -of_objects $sram -filter "lib_pin_name == $name"]
        }
    }
    set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" clockgate*]
    set gate_clock_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        set gated_clock_pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects \
            [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GCLK"]] -filter "direction == input"]
        set_clock_latency -$::env(PLANNED_SRAM_LEAD) $sram_clock_pins
        if {[llength $gates]} {
            set_clock_latency -$::env(PLANNED_GATE_LEAD) $gate_clock_pins
            set_clock_latency 0.0 $gated_clock_pins
        }
    } else {
        unset_clock_latency [concat $sram_clock_pins $gate_clock_pins [all_registers -edge_triggered -clock_pins]]
    }
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

set phy_inputs [get_ports {phy_rd_data* phy_dqs_sample*}]
set phy_outputs [get_ports {phy_wr_data* phy_wr_en* phy_dq_delay* phy_dqs_delay* phy_ca*}]
set control_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
    s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
    # Every pin has 8 ns of the scan clock outside, as the tester gives it.
    set shift_inputs [concat $phy_inputs $control_inputs $scan_inputs]
    set shift_outputs [concat $phy_outputs $control_outputs $scan_outputs]
    set_input_delay {*}$outside -max 8.0 $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max 8.0 $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs
} else {
    # PHY pins. Inputs run as wires to the lanes' pins, outputs come from lane or sequencer registers.
    set_input_delay {*}$outside -max 2.8 $phy_inputs
    set_input_delay {*}$outside -min 0.0 $phy_inputs
    set_output_delay {*}$outside -max 2.8 $phy_outputs
    set_output_delay {*}$outside -min 0.0 $phy_outputs

    # Control port, counted from ctrl_clk at its pin, where the master takes its clock.
    set_input_delay -clock ctrl_clk -max 7.2 $control_inputs
    set_input_delay -clock ctrl_clk -min 0.0 $control_inputs
    set_output_delay -clock ctrl_clk -max 7.2 $control_outputs
    set_output_delay -clock ctrl_clk -min 0.0 $control_outputs

    # Scan pins outside shift reach only the unused scan inputs of the chain heads and the gated outputs.
    set_input_delay {*}$outside -max 2.8 $scan_inputs
    set_input_delay {*}$outside -min 0.0 $scan_inputs
    set_output_delay {*}$outside -max 2.8 $scan_outputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# RESETS
# Both reset pins are asynchronous and enter synchronizers on their own clock (in test mode they
# reach the registers directly). The zero input delays only give the timer a start, and the
# maximum delay of one core period replaces the clock relation. No hold check applies.
if {$mode ne "shift"} {
    set_input_delay -clock clk_core 0.0 [get_ports rst_n]
    set_input_delay -clock ctrl_clk 0.0 [get_ports s_axi_aresetn]

    # The grade's synthesis, which infers clock gates (CLOCK_GATING), keeps a multiplexer for every
    # enable behind a clear on an excepted path, so there the reset ports stay ordinary inputs.
    if {![info exists ::env(CLOCK_GATING)]} {
        set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
        set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
    }
}

# The flow times the test pins as ordinary inputs.
if {$mode eq "flow"} {
    set test_inputs [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -max 2.8 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs

    # test_mode and scan_en are constant in every sign-off mode, where case analysis holds them, so
    # their paths to the scan-out gates, reset bypasses and scan selects are never timed there.
    set_false_path -from [get_ports {test_mode scan_en}]

    # In shift the control port counts from the registers' mean clock arrival, and behind the
    # 1,066 MT/s grade's gated tree the control domain's registers come up to 0.1 ns after it, which
    # the flow's repair never saw against ctrl_clk. There the flow holds the control inputs against
    # that arrival as well.
    if {$speed_grade ne "1000"} {
        set_input_delay {*}$outside -min 0.0 -add_delay $control_inputs
    }

    # Flat timing counts the scan inputs from the mean clock arrival of every register, the lanes'
    # among them, which at 1,066 MT/s lies 0.12 ns before the top's own behind its gated tree, and the
    # top's chain heads missed hold there by up to 0.16 ns. The flow keeps 0.25 ns more on them.
    if {$speed_grade ne "1000"} {
        set_input_delay {*}$outside -min -0.25 $scan_inputs
    }
}
