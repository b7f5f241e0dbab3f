name,figure,value
tern_dss,cell_area_um2,20160.2
tern_dss,core_area_um2,63094.1
tern_dss,die_area_um2,65327.5
tern_dss,excepted_endpoints,1638
tern_dss,exceptions,12
tern_dss,hold_slack_ns,-0.0056
tern_dss,max_delays_ns,0.9
tern_dss,period_ns,1.07167
tern_dss,setup_slack_ns,0.015102
tern_dss,synth_cells,124336
tern_dss,timed_endpoints,88712
tern_dss,wire_length_um,1.19852e+06
