name,figure,value
tern_dss,bench_cycles,33226
tern_dss,bench_egress_words_per_cycle,1
tern_dss,bench_express_latency_cycles,15
tern_dss,bench_ingress_bits_per_lane_cycle,256
tern_dss,cell_area_um2,20255.5
tern_dss,core_area_um2,63094.1
tern_dss,die_area_um2,65327.5
tern_dss,excepted_endpoints,1638
tern_dss,exceptions,12
tern_dss,hold_slack_ns,-0.00193
tern_dss,max_delays_ns,0.9
tern_dss,period_ns,1.07167
tern_dss,power_mw,159.096
tern_dss,setup_slack_ns,0.018672
tern_dss,synth_cells,124658
tern_dss,timed_endpoints,89000
tern_dss,wire_length_um,1.21855e+06
