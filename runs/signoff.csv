name,figure,value
bert,bench_channel_bits_per_cycle,256
bert,bench_cycles,3372
bert,bench_lane_bits_per_cycle,64
bert,bench_mbist_cycles,5142
bert,bench_strobe_loop_cycles,3
bert,cell_area_um2,217684
bert,core_area_um2,6.93531e+06
bert,die_area_um2,6.98401e+06
bert,excepted_endpoints,24
bert,exceptions,12
bert,hold_slack_ns,0.013292
bert,max_delays_ns,8
bert,period_ns,8
bert,power_mw,220.468
bert,setup_slack_ns,0.458892
bert,synth_cells,7126
bert,timed_endpoints,20824
bert,wire_length_um,1.35328e+06
bert_1066,bench_channel_bits_per_cycle,256
bert_1066,bench_cycles,3372
bert_1066,bench_lane_bits_per_cycle,64
bert_1066,bench_mbist_cycles,5142
bert_1066,bench_strobe_loop_cycles,3
bert_1066,cell_area_um2,235500
bert_1066,core_area_um2,6.93531e+06
bert_1066,die_area_um2,6.98401e+06
bert_1066,excepted_endpoints,24
bert_1066,exceptions,12
bert_1066,hold_slack_ns,0.051315
bert_1066,max_delays_ns,7.5
bert_1066,period_ns,7.5
bert_1066,power_mw,215.253
bert_1066,setup_slack_ns,0.628131
bert_1066,synth_cells,6150
bert_1066,timed_endpoints,21683
bert_1066,wire_length_um,1.35834e+06
bert_x16,bench_channel_bits_per_cycle,128
bert_x16,bench_cycles,3240
bert_x16,bench_lane_bits_per_cycle,64
bert_x16,bench_mbist_cycles,5142
bert_x16,bench_strobe_loop_cycles,3
bert_x16,cell_area_um2,203743
bert_x16,core_area_um2,3.79234e+06
bert_x16,die_area_um2,3.82754e+06
bert_x16,excepted_endpoints,24
bert_x16,exceptions,12
bert_x16,hold_slack_ns,0.082141
bert_x16,max_delays_ns,7.5
bert_x16,period_ns,7.5
bert_x16,power_mw,110.979
bert_x16,setup_slack_ns,0.898255
bert_x16,synth_cells,5901
bert_x16,timed_endpoints,18217
bert_x16,wire_length_um,939986
lane,bench_channel_bits_per_cycle,256
lane,bench_cycles,3372
lane,bench_lane_bits_per_cycle,64
lane,bench_mbist_cycles,5142
lane,bench_strobe_loop_cycles,3
lane,cell_area_um2,632224
lane,core_area_um2,1.48911e+06
lane,die_area_um2,1.50837e+06
lane,excepted_endpoints,0
lane,exceptions,9
lane,hold_slack_ns,0.009974
lane,period_ns,8
lane,power_mw,51.2224
lane,setup_slack_ns,0.565017
lane,synth_cells,25637
lane,timed_endpoints,52250
lane,wire_length_um,2.20187e+06
lane_1066,bench_channel_bits_per_cycle,256
lane_1066,bench_cycles,3372
lane_1066,bench_lane_bits_per_cycle,64
lane_1066,bench_mbist_cycles,5142
lane_1066,bench_strobe_loop_cycles,3
lane_1066,cell_area_um2,657007
lane_1066,core_area_um2,1.48911e+06
lane_1066,die_area_um2,1.50837e+06
lane_1066,excepted_endpoints,0
lane_1066,exceptions,9
lane_1066,hold_slack_ns,0.027972
lane_1066,period_ns,7.5
lane_1066,power_mw,51.2417
lane_1066,setup_slack_ns,0.690958
lane_1066,synth_cells,23812
lane_1066,timed_endpoints,54055
lane_1066,wire_length_um,2.25007e+06
