{
  "top": "bert",
  "files": [
    "build/metal/ident/rtl/common/clock_gate.v",
    "build/metal/ident/rtl/common/march_engine.v",
    "build/metal/ident/rtl/common/reset_sync.v",
    "build/metal/ident/rtl/common/sram_1p.v",
    "build/metal/ident/rtl/common/sram_2p.v",
    "build/metal/ident/rtl/lane/lane.v",
    "build/metal/ident/rtl/lane/lane_align.v",
    "build/metal/ident/rtl/lane/lane_bist.v",
    "build/metal/ident/rtl/lane/lane_compare.v",
    "build/metal/ident/rtl/lane/lane_delay_line.v",
    "build/metal/ident/rtl/lane/lane_dq_delay.v",
    "build/metal/ident/rtl/lane/lane_map.v",
    "build/metal/ident/rtl/lane/lane_map_bank.v",
    "build/metal/ident/rtl/lane/lane_prbs.v",
    "build/metal/ident/rtl/lane/lane_regs.v",
    "build/metal/ident/rtl/lane/lane_reset.v",
    "build/metal/ident/rtl/lane/lane_stream.v",
    "build/metal/ident/rtl/lane/lane_strobe.v",
    "build/metal/ident/rtl/lane/lane_window.v",
    "build/metal/ident/rtl/top/bert.v",
    "build/metal/ident/rtl/top/clock_reset.v",
    "build/metal/ident/rtl/top/control_bridge.v",
    "build/metal/ident/rtl/top/control_slave.v",
    "build/metal/ident/rtl/top/lane_port.v",
    "build/metal/ident/rtl/top/mbist_control.v",
    "build/metal/ident/rtl/top/results_copy.v",
    "build/metal/ident/rtl/top/sequencer.v",
    "build/metal/ident/rtl/top/slot_delay.v",
    "build/metal/ident/rtl/top/sweep_scheduler.v",
    "build/metal/ident/rtl/top/top_registers.v"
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
      "+test=sequencer"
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
