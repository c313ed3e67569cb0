name,figure,value
dunleer_rrl,bench_cycles_lost_per_table_access,2
dunleer_rrl,bench_cycles_per_verdict,2
dunleer_rrl,bench_egress_beats_per_cycle,1
dunleer_rrl,bench_ingress_beats_per_cycle,1
dunleer_rrl,bench_latency_cycles,10
dunleer_rrl,cell_area_um2,10989.1
dunleer_rrl,core_area_um2,32369.2
dunleer_rrl,die_area_um2,34331.6
dunleer_rrl,excepted_endpoints,360
dunleer_rrl,exceptions,8
dunleer_rrl,hold_slack_ns,-0.01035
dunleer_rrl,max_delays_ns,11.111
dunleer_rrl,period_ns,1.111
dunleer_rrl,power_mw,80.0705
dunleer_rrl,setup_slack_ns,-0.133921
dunleer_rrl,synth_cells,68541
dunleer_rrl,timed_endpoints,42142
dunleer_rrl,wire_length_um,742853
