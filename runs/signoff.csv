name,figure,value
jadraque_tpa,bench_cycles,20646
jadraque_tpa,bench_req_to_data_max_cycles,8
jadraque_tpa,bench_triangles_per_cycle,3.239
jadraque_tpa,cell_area_um2,10445.2
jadraque_tpa,core_area_um2,66969.6
jadraque_tpa,die_area_um2,68157.1
jadraque_tpa,die_aspect_ratio,1.09065
jadraque_tpa,excepted_endpoints,8
jadraque_tpa,exceptions,6
jadraque_tpa,hold_slack_ns,0.002621
jadraque_tpa,max_delays_ns,11
jadraque_tpa,period_ns,1
jadraque_tpa,power_mw,95.8338
jadraque_tpa,setup_slack_ns,0.029254
jadraque_tpa,synth_cells,58954
jadraque_tpa,timed_endpoints,50420
jadraque_tpa,wire_length_um,679868
tpa_bank,bench_rq_to_rt_max_cycles,5
tpa_bank,cell_area_um2,3374.86
tpa_bank,core_area_um2,5446.27
tpa_bank,die_area_um2,5612.02
tpa_bank,excepted_endpoints,0
tpa_bank,exceptions,2
tpa_bank,hold_slack_ns,0.005101
tpa_bank,period_ns,1
tpa_bank,power_mw,8.98931
tpa_bank,setup_slack_ns,0.014999
tpa_bank,synth_cells,14717
tpa_bank,timed_endpoints,21806
tpa_bank,wire_length_um,152755
