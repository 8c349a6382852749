rtl/common/clock_gate.v
rtl/common/march_engine.v
rtl/common/reset_sync.v
rtl/common/sram_1p.v
rtl/common/sram_2p.v
rtl/lane/lane.v
rtl/lane/lane_align.v
rtl/lane/lane_bist.v
rtl/lane/lane_compare.v
rtl/lane/lane_delay_line.v
rtl/lane/lane_dq_delay.v
rtl/lane/lane_map.v
rtl/lane/lane_map_bank.v
rtl/lane/lane_prbs.v
rtl/lane/lane_regs.v
rtl/lane/lane_reset.v
rtl/lane/lane_stream.v
rtl/lane/lane_strobe.v
rtl/lane/lane_window.v
rtl/top/bert.v
rtl/top/clock_reset.v
rtl/top/control_bridge.v
rtl/top/control_slave.v
rtl/top/lane_port.v
rtl/top/mbist_control.v
rtl/top/results_copy.v
rtl/top/sequencer.v
rtl/top/slot_delay.v
rtl/top/sweep_scheduler.v
rtl/top/top_registers.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/models/sg13g2_slgcp_1.v
tb/xcheck_tb.sv
