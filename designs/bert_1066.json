{
  "top": "bert",
  "files": [
    "build/power/rtl/common/clock_gate.v",
    "build/power/rtl/common/march_engine.v",
    "build/power/rtl/common/reset_sync.v",
    "build/power/rtl/common/sram_1p.v",
    "build/power/rtl/common/sram_2p.v",
    "build/power/rtl/lane/lane.v",
    "build/power/rtl/lane/lane_align.v",
    "build/power/rtl/lane/lane_bist.v",
    "build/power/rtl/lane/lane_compare.v",
    "build/power/rtl/lane/lane_delay_line.v",
    "build/power/rtl/lane/lane_dq_delay.v",
    "build/power/rtl/lane/lane_map.v",
    "build/power/rtl/lane/lane_map_bank.v",
    "build/power/rtl/lane/lane_prbs.v",
    "build/power/rtl/lane/lane_regs.v",
    "build/power/rtl/lane/lane_reset.v",
    "build/power/rtl/lane/lane_stream.v",
    "build/power/rtl/lane/lane_strobe.v",
    "build/power/rtl/lane/lane_window.v",
    "build/power/rtl/top/bert.v",
    "build/power/rtl/top/clock_reset.v",
    "build/power/rtl/top/control_bridge.v",
    "build/power/rtl/top/control_slave.v",
    "build/power/rtl/top/lane_port.v",
    "build/power/rtl/top/mbist_control.v",
    "build/power/rtl/top/results_copy.v",
    "build/power/rtl/top/sequencer.v",
    "build/power/rtl/top/slot_delay.v",
    "build/power/rtl/top/sweep_scheduler.v",
    "build/power/rtl/top/top_registers.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bert_tb",
    "files": [
      "tb/bert_model.sv",
      "tb/phy_model.sv",
      "tb/bert_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=strobe",
      "+test=map",
      "+test=training",
      "+test=patterns",
      "+test=ctrlport",
      "+test=resets",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sequencer",
      "+test=dwell_ends",
      "+test=copy_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/bert_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bert/config.mk",
    "sdc": [
      "constraints/bert/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
