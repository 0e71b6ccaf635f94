name,figure,value
tpa_bank,bench_rq_to_rt_max_cycles,5
tpa_bank,cell_area_um2,3393.68
tpa_bank,core_area_um2,5446.27
tpa_bank,die_area_um2,5612.02
tpa_bank,excepted_endpoints,0
tpa_bank,exceptions,2
tpa_bank,hold_slack_ns,0.005774
tpa_bank,period_ns,1
tpa_bank,power_mw,8.87277
tpa_bank,setup_slack_ns,0.004342
tpa_bank,synth_cells,14717
tpa_bank,timed_endpoints,21806
tpa_bank,wire_length_um,149333
