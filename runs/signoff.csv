name,figure,value
arboga_iwf,bench_egress_beats_per_cycle,1
arboga_iwf,bench_ingress_beats_per_cycle,1
arboga_iwf,bench_packets_per_cycle,0.5
arboga_iwf,bench_sop_latency_cycles,11
arboga_iwf,cell_area_um2,8178.71
arboga_iwf,core_area_um2,51160.1
arboga_iwf,die_area_um2,52162
arboga_iwf,excepted_endpoints,748
arboga_iwf,exceptions,9
arboga_iwf,hold_slack_ns,0.00628
arboga_iwf,max_delays_ns,0.833
arboga_iwf,period_ns,0.833
arboga_iwf,power_mw,163.398
arboga_iwf,setup_slack_ns,0.04205
arboga_iwf,synth_cells,39128
arboga_iwf,timed_endpoints,57422
arboga_iwf,wire_length_um,674878
arboga_iwf_compact,bench_egress_beats_per_cycle,1
arboga_iwf_compact,bench_ingress_beats_per_cycle,1
arboga_iwf_compact,bench_packets_per_cycle,0.5
arboga_iwf_compact,bench_sop_latency_cycles,11
arboga_iwf_compact,cell_area_um2,8395.65
arboga_iwf_compact,core_area_um2,19746.4
arboga_iwf_compact,die_area_um2,41727.3
arboga_iwf_compact,excepted_endpoints,748
arboga_iwf_compact,exceptions,9
arboga_iwf_compact,hold_slack_ns,0.003714
arboga_iwf_compact,max_delays_ns,0.833
arboga_iwf_compact,period_ns,0.833
arboga_iwf_compact,power_mw,164.218
arboga_iwf_compact,setup_slack_ns,0.059713
arboga_iwf_compact,synth_cells,39333
arboga_iwf_compact,timed_endpoints,57527
arboga_iwf_compact,wire_length_um,725532
arboga_iwf_eco,added_cell_area_pct,0.205511
arboga_iwf_eco,bench_egress_beats_per_cycle,1
arboga_iwf_eco,bench_ingress_beats_per_cycle,1
arboga_iwf_eco,bench_packets_per_cycle,0.5
arboga_iwf_eco,bench_sop_latency_cycles,11
arboga_iwf_eco,cell_area_um2,7804.11
arboga_iwf_eco,core_area_um2,51160.1
arboga_iwf_eco,die_area_um2,52162
arboga_iwf_eco,excepted_endpoints,748
arboga_iwf_eco,exceptions,9
arboga_iwf_eco,hold_slack_ns,0.004642
arboga_iwf_eco,max_delays_ns,0.833
arboga_iwf_eco,period_ns,0.833
arboga_iwf_eco,power_mw,163.644
arboga_iwf_eco,setup_slack_ns,0.041249
arboga_iwf_eco,synth_cells,37025
arboga_iwf_eco,timed_endpoints,54914
arboga_iwf_eco,wire_length_um,668737
arboga_iwf_fast,bench_egress_beats_per_cycle,1
arboga_iwf_fast,bench_ingress_beats_per_cycle,1
arboga_iwf_fast,bench_packets_per_cycle,0.5
arboga_iwf_fast,bench_sop_latency_cycles,11
arboga_iwf_fast,cell_area_um2,8353.87
arboga_iwf_fast,core_area_um2,51160.1
arboga_iwf_fast,die_area_um2,52162
arboga_iwf_fast,excepted_endpoints,748
arboga_iwf_fast,exceptions,9
arboga_iwf_fast,hold_slack_ns,0.004053
arboga_iwf_fast,max_delays_ns,0.769
arboga_iwf_fast,period_ns,0.769
arboga_iwf_fast,power_mw,176.139
arboga_iwf_fast,setup_slack_ns,0.034282
arboga_iwf_fast,synth_cells,40629
arboga_iwf_fast,timed_endpoints,57527
arboga_iwf_fast,wire_length_um,700859
arboga_iwf_grid,bench_egress_beats_per_cycle,1
arboga_iwf_grid,bench_ingress_beats_per_cycle,1
arboga_iwf_grid,bench_packets_per_cycle,0.5
arboga_iwf_grid,bench_sop_latency_cycles,11
arboga_iwf_grid,cell_area_um2,7804.11
arboga_iwf_grid,core_area_um2,51160.1
arboga_iwf_grid,die_area_um2,52162
arboga_iwf_grid,excepted_endpoints,748
arboga_iwf_grid,exceptions,9
arboga_iwf_grid,hold_slack_ns,0.004179
arboga_iwf_grid,max_delays_ns,0.833
arboga_iwf_grid,period_ns,0.833
arboga_iwf_grid,power_mw,163.635
arboga_iwf_grid,setup_slack_ns,0.040535
arboga_iwf_grid,synth_cells,37068
arboga_iwf_grid,timed_endpoints,54914
arboga_iwf_grid,wire_length_um,669063
arboga_iwf_metal,bench_egress_beats_per_cycle,1
arboga_iwf_metal,bench_ingress_beats_per_cycle,1
arboga_iwf_metal,bench_packets_per_cycle,0.5
arboga_iwf_metal,bench_sop_latency_cycles,11
arboga_iwf_metal,cell_area_um2,7804.11
arboga_iwf_metal,core_area_um2,51160.1
arboga_iwf_metal,die_area_um2,52162
arboga_iwf_metal,excepted_endpoints,748
arboga_iwf_metal,exceptions,9
arboga_iwf_metal,hold_slack_ns,0.002094
arboga_iwf_metal,max_delays_ns,0.833
arboga_iwf_metal,period_ns,0.833
arboga_iwf_metal,power_mw,163.652
arboga_iwf_metal,setup_slack_ns,0.040334
arboga_iwf_metal,synth_cells,37068
arboga_iwf_metal,timed_endpoints,54914
arboga_iwf_metal,wire_length_um,669063
arboga_iwf_slot,bench_egress_beats_per_cycle,1
arboga_iwf_slot,bench_ingress_beats_per_cycle,1
arboga_iwf_slot,bench_packets_per_cycle,0.5
arboga_iwf_slot,bench_sop_latency_cycles,11
arboga_iwf_slot,cell_area_um2,8155.31
arboga_iwf_slot,core_area_um2,51160.1
arboga_iwf_slot,die_area_um2,52162
arboga_iwf_slot,excepted_endpoints,748
arboga_iwf_slot,exceptions,9
arboga_iwf_slot,hold_slack_ns,0.006215
arboga_iwf_slot,max_delays_ns,0.833
arboga_iwf_slot,period_ns,0.833
arboga_iwf_slot,power_mw,163.709
arboga_iwf_slot,setup_slack_ns,0.06055
arboga_iwf_slot,synth_cells,39333
arboga_iwf_slot,timed_endpoints,57527
arboga_iwf_slot,wire_length_um,670748
