Power of the 1,066 MT/s grade
=============================

The grade's lane (``lane``) stands four times under the top (``bert``), and
the sign-off measures the power of each level at the typical corner from a
bench run on the final netlist. The lane's run sees lane 0 only, and the top
counts each lane as a hardened block at the power that its ``[power]``
section states. These figures are release 1.2's (commit d9f437c), before any
clock gating, and every figure names the sign-off run that made it (folders
under ``build/so``).

Baseline by unit and register group
-----------------------------------

The tables give the lane's power in the three scenarios below. A unit is an
instance of the lane's RTL. Logic that is no flip-flop counts towards the
unit whose flip-flops its outputs feed, clock buffers and the cells that drive
clock pins count as the clock tree, and logic that feeds no flip-flop as other
logic. The lane's own registers outside any unit are the lane registers. A flip-flop's power includes its clock pin, about 5.7 uW each at
7.5 ns even when it holds its value.

A register group is a register of the RTL with all its bits and generate
copies (``[*]`` stands for any index). A group counts as idle in a scenario
only when none of its flip-flops changes within the scenario's window on any
of the four lanes, as the bench traces show (section Idle registers). The
column "still on lane 0 in" is read from the sign-off's own activity, which sees
lane 0 alone. A group loads under an enable when synthesis inferred one for
it (a flip-flop kept with an enable, whose D input selects its own Q). The
other groups load every cycle. Groups of fewer than 16 flip-flops share the
last row.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - compare
     - sweep
     - mbist
   * - u_stream
     - 10.107
     - 11.138
     - 16.495
   * - u_align
     - 11.340
     - 14.352
     - 8.681
   * - u_map
     - 5.932
     - 13.989
     - 7.100
   * - clock tree
     - 11.887
     - 11.887
     - 11.887
   * - u_compare
     - 7.149
     - 8.362
     - 5.680
   * - u_bist
     - 3.462
     - 3.667
     - 3.193
   * - u_window
     - 2.152
     - 2.150
     - 2.153
   * - u_regs
     - 1.221
     - 1.248
     - 1.215
   * - lane registers
     - 0.406
     - 0.429
     - 0.410
   * - u_dq_delay
     - 0.325
     - 0.329
     - 0.323
   * - other logic
     - 0.005
     - 0.143
     - 0.072
   * - u_strobe
     - 0.122
     - 0.126
     - 0.126
   * - u_reset
     - 0.006
     - 0.006
     - 0.006
   * - physical cells
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 54.114
     - 67.826
     - 57.341

.. list-table:: Power by register group
   :header-rows: 1

   * - group
     - flops
     - compare mW
     - sweep mW
     - mbist mW
     - still on lane 0 in
     - idle on all four lanes in
     - loads
   * - u_align.history[*]
     - 512
     - 4.296
     - 5.023
     - 2.930
     - mbist
     - mbist
     - every cycle
   * - u_stream.u_line.stage[*][*]
     - 648
     - 3.897
     - 4.223
     - 3.707
     - mbist
     - mbist
     - every cycle
   * - u_align.score[*]
     - 384
     - 2.198
     - 2.467
     - 2.199
     - compare, mbist
     - compare, mbist
     - enable
   * - u_stream.u_exp_prbs.g_dq[*].state[*]
     - 248
     - 2.013
     - 2.344
     - 1.430
     - mbist
     - mbist
     - enable
   * - u_stream.u_wr_prbs.g_dq[*].state[*]
     - 248
     - 1.427
     - 1.431
     - 1.419
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_align.count_4[*]
     - 96
     - 0.759
     - 1.001
     - 0.551
     - mbist
     - mbist
     - every cycle
   * - u_align.g_level[*].g_nodes.node[*]
     - 152
     - 0.872
     - 0.974
     - 0.871
     - mbist
     - mbist
     - every cycle
   * - u_align.window_3[*]
     - 80
     - 0.739
     - 0.869
     - 0.458
     - mbist
     - mbist
     - every cycle
   * - u_compare.exp_word_2[*]
     - 64
     - 0.654
     - 0.792
     - 0.366
     - mbist
     - mbist
     - every cycle
   * - u_compare.dwell_sum[*]
     - 128
     - 0.732
     - 0.782
     - 0.732
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.best_score[*]
     - 128
     - 0.734
     - 0.747
     - 0.733
     - compare, mbist
     - compare, mbist
     - enable
   * - u_compare.dwell_count[*]
     - 128
     - 0.732
     - 0.730
     - 0.732
     - compare, mbist
     - compare, mbist
     - enable
   * - u_align.capture_3[*]
     - 64
     - 0.604
     - 0.726
     - 0.366
     - mbist
     - mbist
     - every cycle
   * - u_compare.capture_0[*]
     - 64
     - 0.591
     - 0.703
     - 0.366
     - mbist
     - mbist
     - every cycle
   * - u_compare.capture_1[*]
     - 64
     - 0.566
     - 0.670
     - 0.366
     - mbist
     - mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.read_data[*]
     - 64
     - 0.378
     - 0.591
     - 0.309
     - compare
     - compare
     - every cycle
   * - u_compare.exp_word_1[*]
     - 64
     - 0.492
     - 0.572
     - 0.366
     - mbist
     - mbist
     - every cycle
   * - u_compare.slipped[*]
     - 64
     - 0.494
     - 0.569
     - 0.366
     - mbist
     - mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.wr_data[*]
     - 64
     - 0.366
     - 0.557
     - 0.368
     - compare, mbist
     - compare, mbist
     - enable
   * - u_bist.g_bank[*].u_engine.rdata_q[*]
     - 64
     - 0.378
     - 0.516
     - 0.309
     - compare
     - compare
     - every cycle
   * - u_compare.capture_2[*]
     - 58
     - 0.448
     - 0.515
     - 0.332
     - mbist
     - mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.hist1_data[*]
     - 64
     - 0.367
     - 0.509
     - 0.367
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.hist2_data[*]
     - 64
     - 0.366
     - 0.492
     - 0.367
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.errors_3[*]
     - 64
     - 0.395
     - 0.408
     - 0.366
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.rdata_q[*]
     - 64
     - 0.382
     - 0.391
     - 0.280
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.mem_wdata[*]
     - 64
     - 0.368
     - 0.388
     - 0.309
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_map.g_bank[*].u_bank.u2_inc[*]
     - 64
     - 0.366
     - 0.386
     - 0.367
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.u0_inc[*]
     - 64
     - 0.366
     - 0.382
     - 0.367
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.u1_inc[*]
     - 64
     - 0.368
     - 0.379
     - 0.368
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.dout_q[*]
     - 64
     - 0.374
     - 0.377
     - 0.280
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_stream.phy_wr_data[*]
     - 64
     - 0.371
     - 0.375
     - 0.366
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.mem_wdata[*]
     - 64
     - 0.371
     - 0.373
     - 0.280
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_map.odd_inc[*]
     - 64
     - 0.366
     - 0.368
     - 0.366
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.next_odd_inc[*]
     - 64
     - 0.366
     - 0.368
     - 0.366
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.even_inc[*]
     - 64
     - 0.366
     - 0.367
     - 0.366
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_window.run_length[*]
     - 64
     - 0.366
     - 0.367
     - 0.366
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_window.window_length[*]
     - 64
     - 0.366
     - 0.366
     - 0.366
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_dq_delay.phy_dq_delay[*]
     - 56
     - 0.325
     - 0.329
     - 0.323
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_window.run_first[*]
     - 56
     - 0.320
     - 0.322
     - 0.321
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_regs.dq_base[*]
     - 56
     - 0.321
     - 0.321
     - 0.321
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_window.window_first[*]
     - 56
     - 0.320
     - 0.321
     - 0.320
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_window.tap[*]
     - 56
     - 0.320
     - 0.317
     - 0.320
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_window.window_center[*]
     - 56
     - 0.320
     - 0.320
     - 0.320
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_compare.dwell_tap[*]
     - 56
     - 0.320
     - 0.315
     - 0.320
     - compare, mbist
     - compare, mbist
     - enable
   * - u_align.best_align[*]
     - 48
     - 0.276
     - 0.263
     - 0.275
     - compare, mbist
     - compare, mbist
     - enable
   * - u_map.g_bank[*].u_bank.rd_addr[*]
     - 32
     - 0.183
     - 0.206
     - 0.187
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.stat_errors[*]
     - 32
     - 0.183
     - 0.202
     - 0.183
     - compare, mbist
     - compare, mbist
     - enable
   * - u_map.g_bank[*].u_bank.u1_addr[*]
     - 32
     - 0.183
     - 0.202
     - 0.187
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.access_rdata[*]
     - 32
     - 0.195
     - 0.199
     - 0.183
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.u2_addr[*]
     - 32
     - 0.183
     - 0.198
     - 0.186
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.stat_words[*]
     - 32
     - 0.183
     - 0.197
     - 0.183
     - mbist
     - mbist
     - enable
   * - u_regs.cfg_rdata[*]
     - 32
     - 0.185
     - 0.193
     - 0.183
     - sweep
     - sweep
     - every cycle
   * - u_regs.slip[*]
     - 32
     - 0.190
     - 0.192
     - 0.183
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_map.access_data[*]
     - 32
     - 0.183
     - 0.192
     - 0.185
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_map.g_bank[*].u_bank.wr_addr[*]
     - 32
     - 0.183
     - 0.190
     - 0.186
     - compare, mbist
     - compare, mbist
     - enable
   * - u_map.g_bank[*].u_bank.hist1_addr[*]
     - 32
     - 0.183
     - 0.188
     - 0.185
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.sram_din[*]
     - 32
     - 0.184
     - 0.188
     - 0.184
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_map.access_rdata[*]
     - 32
     - 0.185
     - 0.187
     - 0.185
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - req_wdata[*]
     - 32
     - 0.181
     - 0.186
     - 0.183
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.access_data[*]
     - 32
     - 0.184
     - 0.185
     - 0.186
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.g_bank[*].u_engine.addr_2[*]
     - 32
     - 0.183
     - 0.185
     - 0.173
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.mem_addr[*]
     - 32
     - 0.183
     - 0.185
     - 0.178
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_compare.count_4[*]
     - 32
     - 0.183
     - 0.184
     - 0.184
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_compare.dwell_inc_4[*]
     - 32
     - 0.183
     - 0.179
     - 0.184
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.fail_addr[*]
     - 32
     - 0.183
     - 0.183
     - 0.184
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_map.next_odd_addr[*]
     - 32
     - 0.183
     - 0.180
     - 0.183
     - mbist
     - mbist
     - every cycle
   * - u_map.odd_addr[*]
     - 32
     - 0.183
     - 0.180
     - 0.183
     - mbist
     - mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.addr[*]
     - 32
     - 0.183
     - 0.183
     - 0.177
     - compare, sweep
     - compare, sweep
     - enable
   * - u_map.even_addr[*]
     - 32
     - 0.183
     - 0.182
     - 0.183
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.addr_1[*]
     - 32
     - 0.183
     - 0.183
     - 0.174
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_regs.prbs_seed[*]
     - 31
     - 0.173
     - 0.178
     - 0.177
     - sweep, mbist
     - sweep, mbist
     - enable
   * - u_compare.exp_tag_2[*]
     - 16
     - 0.099
     - 0.113
     - 0.092
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.exp_tag_1[*]
     - 16
     - 0.095
     - 0.101
     - 0.092
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.tag_2[*]
     - 16
     - 0.094
     - 0.099
     - 0.092
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.tag_5[*]
     - 16
     - 0.095
     - 0.098
     - 0.092
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.tag_4[*]
     - 16
     - 0.095
     - 0.096
     - 0.092
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.word_sum[*]
     - 16
     - 0.092
     - 0.096
     - 0.092
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_regs.wf_threshold[*]
     - 16
     - 0.092
     - 0.095
     - 0.092
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_compare.dwell_words[*]
     - 16
     - 0.092
     - 0.093
     - 0.092
     - compare, mbist
     - compare, mbist
     - enable
   * - u_stream.tag_3[*]
     - 16
     - 0.092
     - 0.092
     - 0.092
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.element[*]
     - 12
     - 0.070
     - 0.072
     - 0.057
     - compare, sweep
     - compare, sweep
     - enable
   * - u_compare.tag_4[*]
     - 11
     - 0.063
     - 0.069
     - 0.063
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.tag_3[*]
     - 11
     - 0.065
     - 0.068
     - 0.065
     - compare, mbist
     - compare, mbist
     - every cycle
   * - req_addr[*]
     - 11
     - 0.061
     - 0.062
     - 0.061
     - -
     - -
     - every cycle
   * - u_align.base_4[*]
     - 9
     - 0.052
     - 0.059
     - 0.051
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.access_word[*]
     - 10
     - 0.057
     - 0.057
     - 0.059
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_align.base_3[*]
     - 9
     - 0.053
     - 0.055
     - 0.051
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_regs.inject_addr[*]
     - 9
     - 0.051
     - 0.053
     - 0.052
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_map.access_word[*]
     - 9
     - 0.051
     - 0.052
     - 0.052
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_stream.exp_pointer[*]
     - 9
     - 0.051
     - 0.051
     - 0.052
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_stream.wr_pointer[*]
     - 9
     - 0.051
     - 0.051
     - 0.052
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.u_pattern.addr[*]
     - 9
     - 0.052
     - 0.052
     - 0.052
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.u_pattern.mem_addr[*]
     - 9
     - 0.052
     - 0.052
     - 0.051
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.addr_1[*]
     - 9
     - 0.052
     - 0.052
     - 0.050
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_regs.pat_first[*]
     - 9
     - 0.051
     - 0.051
     - 0.052
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_regs.pat_last[*]
     - 9
     - 0.051
     - 0.051
     - 0.051
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_stream.sram_addr[*]
     - 9
     - 0.051
     - 0.051
     - 0.051
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.u_pattern.addr_2[*]
     - 9
     - 0.051
     - 0.051
     - 0.050
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.fail_addr[*]
     - 9
     - 0.051
     - 0.051
     - 0.051
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - offset[*]
     - 8
     - 0.046
     - 0.046
     - 0.046
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_window.pass[*]
     - 8
     - 0.046
     - 0.040
     - 0.046
     - mbist
     - mbist
     - every cycle
   * - u_strobe.sample[*]
     - 8
     - 0.041
     - 0.046
     - 0.046
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_map.clear_addr[*]
     - 8
     - 0.046
     - 0.046
     - 0.046
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_window.window_valid[*]
     - 8
     - 0.046
     - 0.046
     - 0.046
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_align.best_valid[*]
     - 8
     - 0.046
     - 0.040
     - 0.046
     - compare, mbist
     - compare, mbist
     - enable
   * - u_compare.dwell_in_range[*]
     - 8
     - 0.046
     - 0.040
     - 0.046
     - compare, mbist
     - compare, mbist
     - enable
   * - u_window.step[*]
     - 8
     - 0.046
     - 0.046
     - 0.046
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_map.odd_valid[*]
     - 4
     - 0.023
     - 0.046
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.next_odd_valid[*]
     - 4
     - 0.023
     - 0.041
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.total_5[*]
     - 7
     - 0.040
     - 0.040
     - 0.040
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_strobe.phy_dqs_delay[*]
     - 7
     - 0.040
     - 0.040
     - 0.040
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_map.even_valid[*]
     - 4
     - 0.023
     - 0.038
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.base_tree[*]
     - 6
     - 0.034
     - 0.034
     - 0.034
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.base_5[*]
     - 6
     - 0.034
     - 0.034
     - 0.034
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.mem_read
     - 4
     - 0.023
     - 0.023
     - 0.034
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.mem_write
     - 4
     - 0.023
     - 0.023
     - 0.032
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.phase
     - 4
     - 0.023
     - 0.023
     - 0.032
     - compare, sweep
     - compare, sweep
     - enable
   * - u_map.g_bank[*].u_bank.match3
     - 4
     - 0.023
     - 0.031
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.check_2
     - 4
     - 0.023
     - 0.023
     - 0.030
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.check_1
     - 4
     - 0.023
     - 0.023
     - 0.030
     - compare, sweep
     - compare, sweep
     - every cycle
   * - group[*]
     - 5
     - 0.029
     - 0.030
     - 0.029
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.match1
     - 4
     - 0.023
     - 0.029
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_regs.lane_ctrl[*]
     - 5
     - 0.028
     - 0.029
     - 0.029
     - sweep, mbist
     - sweep, mbist
     - enable
   * - u_strobe.wait_count[*]
     - 5
     - 0.029
     - 0.029
     - 0.029
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_map.g_bank[*].u_bank.match2
     - 4
     - 0.023
     - 0.028
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.expect_1
     - 4
     - 0.024
     - 0.027
     - 0.019
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_map.g_bank[*].u_bank.wr_en
     - 4
     - 0.023
     - 0.026
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.expect_2
     - 4
     - 0.025
     - 0.026
     - 0.019
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_map.g_bank[*].u_bank.rd_en
     - 4
     - 0.023
     - 0.026
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.flip_2
     - 4
     - 0.025
     - 0.026
     - 0.023
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.hist1_valid
     - 4
     - 0.023
     - 0.025
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.two_ops
     - 4
     - 0.023
     - 0.025
     - 0.018
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.g_bank[*].u_engine.final_0
     - 4
     - 0.023
     - 0.025
     - 0.023
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.expect_0
     - 4
     - 0.024
     - 0.025
     - 0.019
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.read_only
     - 4
     - 0.024
     - 0.024
     - 0.017
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.g_bank[*].u_engine.final_1
     - 4
     - 0.023
     - 0.023
     - 0.024
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_map.g_bank[*].u_bank.u0_valid
     - 4
     - 0.023
     - 0.024
     - 0.024
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.flip_0
     - 4
     - 0.023
     - 0.024
     - 0.023
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.write_value
     - 4
     - 0.023
     - 0.024
     - 0.019
     - compare, sweep
     - compare, sweep
     - enable
   * - u_map.g_bank[*].u_bank.u1_valid
     - 4
     - 0.023
     - 0.024
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.g_bank[*].u_bank.u2_valid
     - 4
     - 0.023
     - 0.023
     - 0.023
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_regs.dqs_holdoff[*]
     - 4
     - 0.023
     - 0.023
     - 0.023
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.g_bank[*].u_engine.done
     - 4
     - 0.023
     - 0.023
     - 0.018
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.g_bank[*].u_engine.final_2
     - 4
     - 0.023
     - 0.023
     - 0.023
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.g_bank[*].u_engine.descending
     - 4
     - 0.023
     - 0.023
     - 0.020
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.g_bank[*].u_engine.fail
     - 4
     - 0.023
     - 0.023
     - 0.023
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.g_bank[*].u_engine.injected
     - 4
     - 0.023
     - 0.023
     - 0.023
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.g_bank[*].u_engine.read_value
     - 4
     - 0.023
     - 0.023
     - 0.019
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.g_bank[*].u_engine.flip_1
     - 4
     - 0.023
     - 0.023
     - 0.023
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.g_bank[*].u_engine.running
     - 4
     - 0.023
     - 0.023
     - 0.018
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.g_bank[*].u_engine.last_addr
     - 4
     - 0.023
     - 0.023
     - 0.017
     - compare, sweep
     - compare, sweep
     - enable
   * - u_stream.read_wait[*]
     - 3
     - 0.017
     - 0.017
     - 0.019
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_regs.ret_lat[*]
     - 3
     - 0.019
     - 0.019
     - 0.017
     - compare, sweep, mbist
     - sweep, mbist
     - enable
   * - u_align.eligible_5[*]
     - 3
     - 0.017
     - 0.017
     - 0.017
     - mbist
     - mbist
     - every cycle
   * - u_regs.inject_macro[*]
     - 3
     - 0.017
     - 0.017
     - 0.017
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.u_pattern.element[*]
     - 3
     - 0.017
     - 0.017
     - 0.013
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.u_pattern.mem_write
     - 1
     - 0.006
     - 0.006
     - 0.016
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_map.read_delay[*]
     - 2
     - 0.011
     - 0.013
     - 0.011
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_compare.dwell_end
     - 1
     - 0.006
     - 0.012
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.u_pattern.check_1
     - 1
     - 0.006
     - 0.006
     - 0.012
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_align.fresh
     - 1
     - 0.006
     - 0.012
     - 0.006
     - compare, mbist
     - compare, mbist
     - enable
   * - u_bist.u_pattern.check_2
     - 1
     - 0.006
     - 0.006
     - 0.012
     - compare, sweep
     - compare, sweep
     - every cycle
   * - lane_id[*]
     - 2
     - 0.011
     - 0.011
     - 0.011
     - compare, sweep, mbist
     - sweep, mbist
     - every cycle
   * - req_lane[*]
     - 2
     - 0.011
     - 0.011
     - 0.011
     - sweep
     - sweep
     - every cycle
   * - u_map.access_state[*]
     - 2
     - 0.011
     - 0.011
     - 0.011
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.u_pattern.mem_read
     - 1
     - 0.006
     - 0.006
     - 0.011
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.phase
     - 1
     - 0.006
     - 0.006
     - 0.010
     - compare, sweep
     - compare, sweep
     - enable
   * - dwell_end
     - 1
     - 0.006
     - 0.010
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.end_4
     - 1
     - 0.006
     - 0.009
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.drain_pending
     - 1
     - 0.006
     - 0.009
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.update
     - 1
     - 0.006
     - 0.009
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.end_5
     - 1
     - 0.006
     - 0.009
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.end_3
     - 1
     - 0.006
     - 0.009
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.sram_ren
     - 1
     - 0.006
     - 0.006
     - 0.008
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - map_clear
     - 1
     - 0.006
     - 0.008
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_stream.access_pending
     - 1
     - 0.006
     - 0.006
     - 0.007
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_stream.wr_restart_3
     - 1
     - 0.007
     - 0.007
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - search
     - 1
     - 0.007
     - 0.007
     - 0.006
     - compare, sweep, mbist
     - compare, mbist
     - every cycle
   * - u_align.search_4
     - 1
     - 0.007
     - 0.006
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.access_is_write
     - 1
     - 0.006
     - 0.006
     - 0.007
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - req_write
     - 1
     - 0.005
     - 0.006
     - 0.005
     - -
     - -
     - every cycle
   * - u_stream.access_done
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.done
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - enable
   * - u_compare.valid_5
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.sram_mask_high
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.u_pattern.running
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - enable
   * - u_stream.compare_4
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.rd_3
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.compare_5
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - rd_slot
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_compare.valid_4
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_map.access_is_write
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_stream.rd_2
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.compare_3
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.rd_4
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_reset.rst_q
     - 1
     - 0.006
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_compare.exp_valid_2
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_regs.inject_enable
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_compare.exp_valid_1
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - clear
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.valid_3
     - 1
     - 0.005
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.read_high
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - req
     - 1
     - 0.006
     - 0.006
     - 0.006
     - sweep
     - sweep
     - every cycle
   * - u_stream.sram_men
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.final_0
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.descending
     - 1
     - 0.006
     - 0.006
     - 0.004
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.u_pattern.read_only
     - 1
     - 0.006
     - 0.006
     - 0.005
     - compare, sweep
     - compare, sweep
     - enable
   * - u_bist.u_pattern.last_addr
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - enable
   * - u_strobe.move_down
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_align.search_5
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_align.any_word
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - enable
   * - u_regs.cfg_ack
     - 1
     - 0.006
     - 0.006
     - 0.006
     - sweep
     - sweep
     - every cycle
   * - u_stream.wr_4
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.expect_2
     - 1
     - 0.006
     - 0.006
     - 0.004
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.expect_0
     - 1
     - 0.006
     - 0.006
     - 0.004
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.expect_1
     - 1
     - 0.006
     - 0.006
     - 0.004
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.read_value
     - 1
     - 0.006
     - 0.006
     - 0.004
     - compare, sweep
     - compare, sweep
     - enable
   * - u_stream.wr_restart_4
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.write_value
     - 1
     - 0.006
     - 0.006
     - 0.004
     - compare, sweep
     - compare, sweep
     - enable
   * - start
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_bist.u_pattern.flip_0
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_stream.rd_restart_2
     - 1
     - 0.006
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.phy_wr_en
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.final_1
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_compare.marked_4
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_stream.wr_restart_2
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_regs.cfg_err
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - rd_restart
     - 1
     - 0.006
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.wr_2
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - wr_slot
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_align.search_3
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_bist.u_pattern.two_ops
     - 1
     - 0.006
     - 0.006
     - 0.005
     - compare, sweep
     - compare, sweep
     - enable
   * - u_stream.rd_restart_4
     - 1
     - 0.006
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_stream.rd_restart_3
     - 1
     - 0.006
     - 0.006
     - 0.006
     - sweep, mbist
     - sweep, mbist
     - every cycle
   * - u_bist.fail
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_stream.sram_wen
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_stream.wr_3
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.injected
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_align.marked_3
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_compare.dwell_has_words
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - enable
   * - u_bist.u_pattern.flip_1
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.flip_2
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_align.marked_4
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.clearing
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_stream.wr_5
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - wr_restart
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.final_2
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - every cycle
   * - dwell
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - every cycle
   * - u_map.access_done
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_strobe.move_up
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_stream.sram_mask_low
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable
   * - u_bist.done
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep
     - compare, sweep
     - every cycle
   * - u_compare.dwell_search
     - 1
     - 0.006
     - 0.005
     - 0.006
     - compare, mbist
     - compare, mbist
     - enable
   * - u_map.access_err
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - every cycle
   * - u_bist.u_pattern.fail
     - 1
     - 0.006
     - 0.006
     - 0.006
     - compare, sweep, mbist
     - compare, sweep, mbist
     - enable

Idle registers
--------------

The lane's sign-off run sees lane 0 only, whose return latency in the bench
is 0 (lanes 1 to 3 have 1, 2 and 3). So the idle registers were counted on
all four lanes from traces of the bench on release 1.2's RTL, built as the
sign-off builds it, in the windows of the scenarios (compare from the release
of reset at 258.75 ns). The lane has 6,377 flip-flops in 255 groups.

.. list-table:: Flip-flops that never change, by lane
   :header-rows: 1

   * - scenario
     - groups idle on all four lanes
     - their flip-flops
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - compare
     - 208
     - 3,946
     - 4,837
     - 4,774
     - 4,710
     - 4,637
   * - sweep
     - 160
     - 1,923
     - 4,123
     - 4,222
     - 3,985
     - 4,039
   * - mbist
     - 193
     - 5,669
     - 5,702
     - 5,701
     - 5,701
     - 5,700

Lane 0 alone would count two more idle groups in the compare scenario,
``lane_id[*]`` and ``u_regs.ret_lat[*]``, whose values the other lanes load
after reset. In the sweep and mbist scenarios lane 0 finds exactly the idle
groups of all four lanes. 79 groups with 1,257 flip-flops are idle in all
three scenarios.

Scenarios and windows
---------------------

Each scenario is a run of the locked bench (``bert_tb``) with a window in
which the activity is counted. The windows are times of the sign-off's runs
at 7.5 ns, found with the probe of the power make include.

.. list-table::
   :header-rows: 1

   * - scenario
     - run
     - mode
     - window (ns)
     - what runs
   * - compare
     - ``test=workload``
     - func
     - whole run, 0 to 31,170
     - sustained PRBS reads, map off, no errors
   * - sweep
     - ``test=map``
     - func
     - 48,176.25 to 48,663.75
     - the run's first sweep, a search with two-cycle dwells back to back
       (dwell 2, settle 0, hold 0), map on and errors counted
   * - mbist
     - ``test=mbist``
     - mbist
     - 20,306.25 to 58,833.75
     - the clean BIST pass, all 22 SRAMs marching

The sweep's window opens at lane 0's first dwell and closes at the last map
write-back of any lane (lane 2's, 21 cycles after lane 0's last dwell
end), 65 cycles in all. Through it the map banks of every lane update a word
each cycle. The sweep scheduler itself runs from 48,161.25 to 48,971.25 ns,
and the tail after the last write-back is left out, so the window holds the
map's peak. The mbist window is the first time ``bist_active`` is high, 5,137
cycles (the run reads 5,142 from BIST_CYCLES).

Power and IR drop at release 1.2
--------------------------------

.. list-table:: Power (mW) and static IR drop, typical corner
   :header-rows: 1

   * - level, scenario (run)
     - power
     - clock
     - sequential
     - combinational
     - macro
     - leakage
     - IR drop
   * - lane, compare (``lane_compare``)
     - 54.11
     - 11.89
     - 40.59
     - 1.64
     - 0.00
     - 0.008
     - 0.114%
   * - lane, sweep (``lane_sweep``)
     - 67.83
     - 11.89
     - 44.71
     - 4.51
     - 6.72
     - 0.008
     - 0.137%
   * - lane, mbist (``lane_mbist``)
     - 57.34
     - 11.89
     - 36.09
     - 0.21
     - 9.15
     - 0.008
     - 0.090%
   * - top, compare (``bert_compare``)
     - 233.88
     - 4.92
     - 11.66
     - 0.85
     - 216.47
     - 0.003
     - 0.693%
   * - top, sweep (``bert_sweep``)
     - 289.57
     - 4.92
     - 11.88
     - 1.47
     - 271.30
     - 0.003
     - 0.694%
   * - top, mbist (``bert_mbist``)
     - 254.73
     - 4.92
     - 11.41
     - 0.16
     - 238.24
     - 0.003
     - 0.692%

The top's macro power holds the four lanes at the lane's power of the same
scenario, which each top scenario states, and the top's own SRAMs. The sweep
is the highest power at both levels, so it is the configurations' default
scenario, and static IR drop is judged there. Every drop is far below the
2% limit of the grade.

Configurations
--------------

``-D power_scenario=compare``, ``sweep`` or ``mbist`` selects a scenario in
both sign-off configurations, and the default is ``sweep``. The variable
names a small file of the scenario, which the configuration includes and
which holds the run, window and mode of ``[power]``, and at the top the
lane's power of the same scenario (``macro_mw.lane``). Without it the top
would take the lane's power from the latest lane run beside it, whatever its
scenario. Variables reach strings only, and an included file cannot change a
number that another sets, so the numbers live in the scenario files.

The goals on ``power_mw`` ask the sweep to come down by 15%: the lane to
57.65 mW and the top to 246.13 mW. Release 1.2 misses both, as intended.
The compare targets (lane 37.9 mW, top 163.7 mW) are judged on the compare
runs by the project's own check. With the sweep as default, the sign-off's
record of ``power_mw`` (54.114 and 233.88 mW on the workload) no longer
matches a default run, so the recorded rows are to be renewed with the
revision.

Clock gating
------------

The revision stops the clock of every register group that has nothing new
to load, so that an idle flip-flop no longer pays for its clock pin.

- Synthesis turns every register enable of four bits or more into the kit's
  scan clock gate ``sg13g2_slgcp_1``. The gate's clock pin costs about
  0.015 pJ a cycle (2.0 uW at 133.3 MHz, typical Liberty), against about
  5.7 uW for an idle scan flop's clock pin. Its 30.8 um2 replace an enable
  multiplexer or AND-OR cell of 10.8 to 18.1 um2 on every bit, so from four
  bits on a gate costs no area and saves power whenever it is closed. Each
  gate drives at most six registers, so a wide group gets several gates,
  each placed beside its registers.
- Groups that loaded every cycle got an enable in the RTL from the valid or
  tag bits that travel with their data, or from a control-port access or map
  clear in flight (``power/clock_enables.patch`` on the RTL in ``rtl/``, in
  the design review's section of the same name). No enable follows a unit's
  mode.
- The flip-flops that capture an SRAM's read data, functional and BIST (256
  a lane and 192 in the top), stay on the free-running clock, since the
  clock tree hangs every SRAM ahead of them (``power/ungated_lane.txt``,
  ``power/ungated_bert.txt``). SRAM clocks and the control clock gate are
  unchanged.
- Each gate's test enable is ``scan_en``, joined after the scan flops are
  swapped, so every gate is open in shift. In capture and in mbist the
  gates act as in function.
- The gate has one drive strength. Where the tree builder leaves a gate's
  registers on the gate itself (12 of the lane's gates, and every gate of the
  top, whose tree is built from named nets), a clock buffer goes in behind
  the gate. In the top it goes in before the tree is built, so the tree
  builder counts the time behind the gate when it balances the tree.

Without a bound of its own, synthesis sizes a gate's group by the single
drive of the kit's gate cell, so it puts three to six registers on a gate
and splits a wider group. The 871 gates of the lane take 26,900 um2 and
serve 172 distinct enables (the top's 270 serve 74). We ran the lane's
synthesis again with the bound raised to 64 registers
(``runs/clock_gate_bound.rst``): it gave 683 gates of
up to eight registers, since the kit's fanout limit then binds where no
buffer stands behind a gate, and 5,700 um2 (0.7%) less cell area, at a
worst slack in synthesis of +0.029 ns against +0.008 ns.

One gate an enable, with a buffer tree behind it, would need 172 gates in
the lane and about 610 clock buffers behind them. That saves about
21,500 um2 of gates for about 5,500 um2 of buffers, and 1.4 mW on the
free-running clock (699 gate clock pins at 2.0 uW). Each gate then takes
the clock one or two buffers earlier, which comes off its enable's cycle,
and the tree builder has to balance 172 gated subtrees of up to 64
registers against the free-running branches. No layout of it has been run,
so the gates stay as they are.

.. list-table:: Clock gates of the revision
   :header-rows: 1

   * - level
     - gates
     - gated registers
     - registers
   * - lane
     - 871
     - 4,872
     - 6,388
   * - top
     - 270
     - 1,438
     - 2,094

Revision
--------

The revision's figures come from the release 1.3 run (``make signoff`` of a
clean checkout, scenario runs in ``build/power_1066`` made by ``make
GRADE=1066 power-check`` beside the sign-off). Each top scenario counts the
four lanes at the lane's figure of the same scenario. The sweep is still the
highest power at both levels, so it stays the scenario of the configurations
and of the static IR drop.

.. list-table:: Power (mW) and static IR drop of the revision, typical corner
   :header-rows: 1

   * - level, scenario
     - release 1.2
     - revision
     - change
     - clock
     - sequential
     - IR drop
   * - lane, compare
     - 54.11
     - 26.90
     - -50.3%
     - 10.37
     - 15.31
     - 0.093%
   * - lane, sweep
     - 67.83
     - 51.76
     - -23.7%
     - 13.60
     - 27.47
     - 0.110%
   * - lane, mbist
     - 57.34
     - 28.94
     - -49.5%
     - 9.75
     - 9.73
     - 0.073%
   * - top, compare
     - 233.88
     - 117.25
     - -49.9%
     - 5.60
     - 3.84
     - 0.692%
   * - top, sweep
     - 289.57
     - 217.35
     - -24.9%
     - 5.68
     - 4.12
     - 0.693%
   * - top, mbist
     - 254.73
     - 135.83
     - -46.7%
     - 6.43
     - 4.65
     - 0.692%

The targets are met with room: 30% less on the compare workload (lane at
most 37.9 mW, top at most 163.7 mW), 15% less in the sweep, and no scenario
above release 1.2 (``power/targets.txt``, ``scripts/check_power.py``). The
top's own logic, the top's figure less its four lanes, came down from
17.4 mW to 9.6 mW on the compare workload (at most 12.1 mW) and from 18.3 to
10.3 mW in the sweep. Static IR drop stays at 0.11% in the lane and 0.69% at
the top, within the split of 2% and 1%.

.. list-table:: Power of the lane by unit before and after (mW)
   :header-rows: 1

   * - unit
     - compare, 1.2
     - compare
     - sweep, 1.2
     - sweep
     - mbist, 1.2
     - mbist
   * - u_stream
     - 10.107
     - 3.629
     - 11.138
     - 5.562
     - 16.495
     - 8.425
   * - u_align
     - 11.340
     - 6.149
     - 14.352
     - 10.987
     - 8.681
     - 3.804
   * - u_map
     - 5.932
     - 0.445
     - 13.989
     - 12.313
     - 7.100
     - 1.602
   * - clock tree
     - 11.887
     - 8.410
     - 11.887
     - 10.560
     - 11.887
     - 7.960
   * - u_compare
     - 7.149
     - 4.562
     - 8.362
     - 6.755
     - 5.680
     - 2.212
   * - u_bist
     - 3.462
     - 0.878
     - 3.667
     - 1.032
     - 3.193
     - 2.085
   * - u_window
     - 2.152
     - 0.046
     - 2.150
     - 0.206
     - 2.153
     - 0.046
   * - u_regs
     - 1.221
     - 0.036
     - 1.248
     - 0.046
     - 1.215
     - 0.021
   * - lane registers
     - 0.406
     - 0.406
     - 0.429
     - 0.425
     - 0.410
     - 0.411
   * - u_dq_delay
     - 0.325
     - 0.320
     - 0.329
     - 0.322
     - 0.323
     - 0.324
   * - other logic
     - 0.005
     - 1.962
     - 0.143
     - 3.485
     - 0.072
     - 1.986
   * - u_strobe
     - 0.122
     - 0.053
     - 0.126
     - 0.058
     - 0.126
     - 0.057
   * - u_reset
     - 0.006
     - 0.006
     - 0.006
     - 0.006
     - 0.006
     - 0.006
   * - total
     - 54.114
     - 26.903
     - 67.826
     - 51.755
     - 57.341
     - 28.939

The gates and the buffers behind them count as other logic, which is why
that row grew. The map's update pipeline now draws power only in the sweep,
and the expected stream, the BIST engines, the window and the register
block hold still where they have nothing to load. The alignment history and
the compare's capture registers still load every cycle in every scenario:
they take a new word of read data each cycle while the lane runs, so they
are not idle and got no enable.

Timing classes of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate's clock pin sees the clock ahead of its registers by the subtree
below it (up to 0.49 ns in the top and 0.52 ns in the lane), so its enable
has that much less of the cycle. The enables are checked as a class of the
flat timing of their own (``clock_gates``) at the slow, typical and fast
corners, and each release run records their figures.

In the mbist mode, the BIST select and ``scan_en`` hold 39 gates a lane shut
(the functional access registers of the map banks and the pattern SRAM,
which the BIST keeps off the SRAMs), so their 224 registers a lane do not
clock there. Flat timing and the hand-off read-back count their endpoints
apart from unconstrained ones (*Stand-alone constraints*, section Endpoints
on held clocks); no gate is held in the func or shift mode.

Clock tree of the lane
----------------------

The lane's tree is the largest consumer after the registers' clock pins.
Built to the library's own slew it had 2,276 cells, with ``sg13g2_buf_8``
and ``sg13g2_buf_16`` at leaves that drive 8 registers or fewer, and drew
8.6 mW of release 1.7's 27.8 mW on the compare workload. That left the lane
3.3% above release 1.3, over the revision's bound of 2%. Since release 1.8
the grade's lane builds its tree under a clock-path slew of 0.19 ns
(``CTS_CLOCK_SLEW``). The tree then has 1,208 cells and reaches the
registers with 98 ps at the typical corner, against the sign-off's limit of
150 ps.

.. list-table:: Lane power with the lighter tree, release 1.8 run (mW)
   :header-rows: 1

   * - scenario
     - release 1.3
     - release 1.7
     - release 1.8
   * - compare
     - 26.903
     - 27.801
     - 26.571
   * - sweep
     - 51.755
     - 52.842
     - 51.242
   * - mbist
     - 28.939
     - 29.487
     - 28.290

The tree's buffers and inverters draw 7.48 mW of the compare figure (8.62
mW in release 1.7). Other limits were tried on the same placement
(*Release 1.8*, section Trials). A limit of 0.12 ns kept the tree nearly as
it was (27.64 mW), and 0.25 ns gave 26.19 mW but let the tree's skew pass
the flow's bound of 0.15 ns.
