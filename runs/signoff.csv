name,figure,value
clu_part,bench_event_cycles,581
clu_part,bench_event_cycles_longest,645
clu_part,bench_full_load_end_ns,30552
clu_part,bench_full_load_start_ns,28420
clu_part,cell_area_um2,1.02136e+06
clu_part,core_area_um2,2.44109e+06
clu_part,die_area_um2,2.46672e+06
clu_part,excepted_endpoints,0
clu_part,exceptions,2
clu_part,hold_slack_ns,0.013599
clu_part,period_ns,8.333
clu_part,power_mw,80.5405
clu_part,setup_slack_ns,0.086295
clu_part,synth_cells,118601
clu_part,timed_endpoints,28769
clu_part,wire_length_um,2.91639e+06
