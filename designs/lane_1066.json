{
  "top": "lane",
  "files": [
    "build/eco/rtl/common/march_engine.v",
    "build/eco/rtl/common/sram_1p.v",
    "build/eco/rtl/common/sram_2p.v",
    "build/eco/rtl/lane/lane.v",
    "build/eco/rtl/lane/lane_align.v",
    "build/eco/rtl/lane/lane_bist.v",
    "build/eco/rtl/lane/lane_compare.v",
    "build/eco/rtl/lane/lane_delay_line.v",
    "build/eco/rtl/lane/lane_dq_delay.v",
    "build/eco/rtl/lane/lane_map.v",
    "build/eco/rtl/lane/lane_map_bank.v",
    "build/eco/rtl/lane/lane_prbs.v",
    "build/eco/rtl/lane/lane_regs.v",
    "build/eco/rtl/lane/lane_reset.v",
    "build/eco/rtl/lane/lane_stream.v",
    "build/eco/rtl/lane/lane_strobe.v",
    "build/eco/rtl/lane/lane_window.v"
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
  "bench": {
    "top": "bert_tb",
    "files": [
      "build/eco/rtl/common/clock_gate.v",
      "build/eco/rtl/common/reset_sync.v",
      "build/eco/rtl/top/bert.v",
      "build/eco/rtl/top/clock_reset.v",
      "build/eco/rtl/top/control_bridge.v",
      "build/eco/rtl/top/control_slave.v",
      "build/eco/rtl/top/lane_port.v",
      "build/eco/rtl/top/mbist_control.v",
      "build/eco/rtl/top/results_copy.v",
      "build/eco/rtl/top/sequencer.v",
      "build/eco/rtl/top/slot_delay.v",
      "build/eco/rtl/top/sweep_scheduler.v",
      "build/eco/rtl/top/top_registers.v",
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
      "+test=sequencer"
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
