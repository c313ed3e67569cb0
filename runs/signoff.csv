name,figure,value
dunleer_rrl,bench_answer_cycles_per_answer,3.4937
dunleer_rrl,bench_answer_egress_beats_per_answer,3.4937
dunleer_rrl,bench_answer_egress_beats_per_cycle,1
dunleer_rrl,bench_answer_forward_drop_cycles_per_query,2.3333
dunleer_rrl,bench_answer_forward_drop_egress_beats_per_cycle,0.7159
dunleer_rrl,bench_answer_forward_drop_ingress_beats_per_cycle,0.8571
dunleer_rrl,bench_answer_ingress_beats_per_cycle,0.7274
dunleer_rrl,bench_answer_ingress_stall_share,0.2726
dunleer_rrl,bench_answer_nodata_drop_cycles_per_query,2.3333
dunleer_rrl,bench_answer_nodata_drop_egress_beats_per_cycle,0.7159
dunleer_rrl,bench_answer_nodata_drop_ingress_beats_per_cycle,0.8571
dunleer_rrl,bench_cycles_lost_per_table_access,2
dunleer_rrl,bench_cycles_per_verdict,2
dunleer_rrl,bench_egress_beats_per_cycle,1
dunleer_rrl,bench_ingress_beats_per_cycle,1
dunleer_rrl,bench_latency_cycles,10
dunleer_rrl,bench_nodata_drop_cycles_per_query,2
dunleer_rrl,bench_nodata_drop_egress_beats_per_cycle,0.5013
dunleer_rrl,bench_nodata_drop_ingress_beats_per_cycle,1
dunleer_rrl,bench_over_limit_cycles_per_query,2
dunleer_rrl,bench_over_limit_egress_beats_per_cycle,0.5013
dunleer_rrl,bench_over_limit_ingress_beats_per_cycle,1
dunleer_rrl,cell_area_um2,11672.5
dunleer_rrl,core_area_um2,34572
dunleer_rrl,die_area_um2,36599.9
dunleer_rrl,excepted_endpoints,348
dunleer_rrl,exceptions,8
dunleer_rrl,hold_slack_ns,0.004694
dunleer_rrl,max_delays_ns,11.111
dunleer_rrl,period_ns,1.111
dunleer_rrl,power_mw,82.1997
dunleer_rrl,setup_slack_ns,0.004721
dunleer_rrl,synth_cells,78329
dunleer_rrl,timed_endpoints,47730
dunleer_rrl,wire_length_um,842849
dunleer_rrl_eco,bench_answer_cycles_per_answer,3.4937
dunleer_rrl_eco,bench_answer_egress_beats_per_answer,3.4937
dunleer_rrl_eco,bench_answer_egress_beats_per_cycle,1
dunleer_rrl_eco,bench_answer_forward_drop_cycles_per_query,2.3333
dunleer_rrl_eco,bench_answer_forward_drop_egress_beats_per_cycle,0.7159
dunleer_rrl_eco,bench_answer_forward_drop_ingress_beats_per_cycle,0.8571
dunleer_rrl_eco,bench_answer_ingress_beats_per_cycle,0.7274
dunleer_rrl_eco,bench_answer_ingress_stall_share,0.2726
dunleer_rrl_eco,bench_answer_nodata_drop_cycles_per_query,2.3333
dunleer_rrl_eco,bench_answer_nodata_drop_egress_beats_per_cycle,0.7159
dunleer_rrl_eco,bench_answer_nodata_drop_ingress_beats_per_cycle,0.8571
dunleer_rrl_eco,bench_cycles_lost_per_table_access,2
dunleer_rrl_eco,bench_cycles_per_verdict,2
dunleer_rrl_eco,bench_egress_beats_per_cycle,1
dunleer_rrl_eco,bench_ingress_beats_per_cycle,1
dunleer_rrl_eco,bench_latency_cycles,10
dunleer_rrl_eco,bench_nodata_drop_cycles_per_query,2
dunleer_rrl_eco,bench_nodata_drop_egress_beats_per_cycle,0.5013
dunleer_rrl_eco,bench_nodata_drop_ingress_beats_per_cycle,1
dunleer_rrl_eco,bench_over_limit_cycles_per_query,2
dunleer_rrl_eco,bench_over_limit_egress_beats_per_cycle,0.5013
dunleer_rrl_eco,bench_over_limit_ingress_beats_per_cycle,1
dunleer_rrl_eco,cell_area_um2,11693.2
dunleer_rrl_eco,core_area_um2,34572
dunleer_rrl_eco,die_area_um2,36599.9
dunleer_rrl_eco,eco_cells_added_and_moved,167
dunleer_rrl_eco,excepted_endpoints,348
dunleer_rrl_eco,exceptions,8
dunleer_rrl_eco,hold_slack_ns,0.005206
dunleer_rrl_eco,max_delays_ns,11.111
dunleer_rrl_eco,period_ns,1.111
dunleer_rrl_eco,power_mw,82.1824
dunleer_rrl_eco,setup_slack_ns,0.003072
dunleer_rrl_eco,synth_cells,78531
dunleer_rrl_eco,timed_endpoints,47770
dunleer_rrl_eco,wire_length_um,846220
