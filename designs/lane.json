{
  "top": "lane",
  "files": [
    "rtl/common/march_engine.v",
    "rtl/common/sram_1p.v",
    "rtl/common/sram_2p.v",
    "rtl/lane/lane.v",
    "rtl/lane/lane_align.v",
    "rtl/lane/lane_bist.v",
    "rtl/lane/lane_compare.v",
    "rtl/lane/lane_delay_line.v",
    "rtl/lane/lane_dq_delay.v",
    "rtl/lane/lane_map.v",
    "rtl/lane/lane_map_bank.v",
    "rtl/lane/lane_prbs.v",
    "rtl/lane/lane_regs.v",
    "rtl/lane/lane_reset.v",
    "rtl/lane/lane_stream.v",
    "rtl/lane/lane_strobe.v",
    "rtl/lane/lane_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bert_tb",
    "files": [
      "rtl/common/clock_gate.v",
      "rtl/common/reset_sync.v",
      "rtl/top/bert.v",
      "rtl/top/clock_reset.v",
      "rtl/top/control_bridge.v",
      "rtl/top/control_slave.v",
      "rtl/top/lane_port.v",
      "rtl/top/mbist_control.v",
      "rtl/top/results_copy.v",
      "rtl/top/sequencer.v",
      "rtl/top/slot_delay.v",
      "rtl/top/sweep_scheduler.v",
      "rtl/top/top_registers.v",
      "tb/bert_model.sv",
      "tb/phy_model.sv",
      "tb/bert_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane/func.sdc"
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
