# SPEED GRADE
# The core period is the one value in which the speed grades differ: 8.0 ns at 1,000 MT/s and 7.5 ns
# at 1,066 MT/s. The grade's flow, synthesis and sign-off configuration name the grade in SPEED_GRADE
# (an environment variable); without it the constraints are the 1,000 MT/s grade's.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1000}]
set core_period [dict get {1000 8.0 1066 7.5} $speed_grade]

# CLOCKS
if {$mode eq "shift"} {
    create_clock -name clk_scan -period 20.0 [get_ports clk]
    set clock clk_scan
} else {
    create_clock -name clk_core -period $core_period [get_ports clk]
    set clock clk_core
}
set_clock_uncertainty -setup 0.25 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODES
# The flow leaves the test pins and the BIST select free, so that one run closes every mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]   ;# functional mode: reset register and clock gates in use
    set_case_analysis 0 [get_ports scan_en]     ;# functional mode: flops load their D input
    set_case_analysis 0 [get_ports bist_active] ;# functional mode: SRAMs on their functional port
} elseif {$mode eq "mbist"} {
    set_case_analysis 0 [get_ports test_mode]   ;# memory BIST runs in functional mode
    set_case_analysis 0 [get_ports scan_en]     ;# memory BIST runs in functional mode
    set_case_analysis 1 [get_ports bist_active] ;# memory BIST: SRAMs on the engine's port
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]   ;# scan test: clock gates open, reset register bypassed
    set_case_analysis 1 [get_ports scan_en]     ;# scan shift: flops load their scan input
    set_case_analysis 1 [get_ports rst_n]       ;# scan shift: the reset pin holds no register in reset
}

# ELECTRICAL
set_max_fanout 8 [current_design]
set_load 0.020 [all_outputs]
if {$drivers} {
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
set phy_outputs [get_ports {phy_wr_data* phy_wr_en phy_dq_delay* phy_dqs_delay*}]
set reset_input [get_ports rst_n]
set bus_inputs [get_ports {seq_* sweep_* cfg_id* cfg_req cfg_write cfg_lane* cfg_addr* cfg_wdata* bist_start}]
set bus_outputs [get_ports {cfg_ack cfg_err cfg_rdata* bist_done bist_fail}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
    # The tester's 8 ns at the top's pins, plus the buffered run from the north edge to lane 0.
    set shift_inputs [concat $phy_inputs $bus_inputs $scan_inputs [get_ports bist_active]]
    set shift_outputs [concat $phy_outputs $bus_outputs $scan_outputs]
    set_input_delay {*}$outside -max 10.0 $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max 10.0 $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs
} else {
    # PHY pins pass the top as buffered wires, so the lane gets the top's 2.8 ns plus 0.4 ns for the
    # top's port buffer (0.13 to 0.15 ns at 20 fF), its wire to the lane edge and the skew between
    # the top's registers and the lane's.
    set_input_delay {*}$outside -max 3.2 $phy_inputs
    set_input_delay {*}$outside -min 0.0 $phy_inputs
    set_output_delay {*}$outside -max 3.2 $phy_outputs
    set_output_delay {*}$outside -min 0.0 $phy_outputs

    # Lane-bus pins are registered on both sides. Of what a period leaves after uncertainty (7.75 ns
    # at 1,000 MT/s, 7.25 ns at 1,066 MT/s), 4.0 ns go to the top's register, spine wires and
    # repeaters (about 2.2 ns for a broadcast over the 2.6 mm column) and the rest (3.75 or 3.25 ns)
    # to the lane's pin buffer and register. The
    # synchronized reset from the top into the lane's reset register is such a signal too. The scan
    # pins take the same budget for the unused scan inputs of the chain heads.
    set_input_delay {*}$outside -max 4.0 [concat $reset_input $bus_inputs $scan_inputs]
    set_input_delay {*}$outside -min 0.0 [concat $reset_input $bus_inputs $scan_inputs]
    set_output_delay {*}$outside -max 4.0 [concat $bus_outputs $scan_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $bus_outputs $scan_outputs]
}

# The flow times the test pins and the BIST select as registered lane-bus signals.
if {$mode eq "flow"} {
    set free_inputs [get_ports {test_mode scan_en bist_active}]
    set_input_delay {*}$outside -max 4.0 $free_inputs
    set_input_delay {*}$outside -min 0.0 $free_inputs

    # test_mode and scan_en are constant in every sign-off mode, where case analysis holds them, so
    # their paths to the scan-out gates, reset bypasses and scan selects are never timed there.
    set_false_path -from [get_ports {test_mode scan_en}]
}
