name,figure,value
clu_part,bench_event_cycles,570
clu_part,bench_event_cycles_longest,625
clu_part,bench_full_load_end_ns,30052
clu_part,bench_full_load_start_ns,27920
clu_part,cell_area_um2,1.02136e+06
clu_part,core_area_um2,2.44109e+06
clu_part,die_area_um2,2.46672e+06
clu_part,excepted_endpoints,0
clu_part,exceptions,2
clu_part,hold_slack_ns,0.013599
clu_part,period_ns,8.333
clu_part,power_mw,81.8378
clu_part,setup_slack_ns,0.086295
clu_part,synth_cells,118601
clu_part,timed_endpoints,28769
clu_part,wire_length_um,2.91639e+06
clu_top,bench_event_cycles,570
clu_top,bench_event_cycles_longest,625
clu_top,bench_full_load_end_ns,30052
clu_top,bench_full_load_start_ns,27920
clu_top,cell_area_um2,1.2935e+06
clu_top,core_area_um2,2.81759e+06
clu_top,die_area_um2,1.31417e+07
clu_top,excepted_endpoints,456
clu_top,exceptions,17
clu_top,hold_slack_ns,0.050199
clu_top,max_delays_ns,8.333
clu_top,period_ns,8.333
clu_top,power_mw,430.12
clu_top,setup_slack_ns,0.128896
clu_top,synth_cells,40261
clu_top,timed_endpoints,68085
clu_top,wire_length_um,5.90544e+06
