source flow/common/session.tcl

load_stage 4_cts
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -congestion_report_file $build_dir/reports/5_route_congestion.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_congestion_repair.rpt
check_placement -verbose
global_connect
check_grid

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer $max_layer \
  -output_drc $build_dir/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 0

report_stage 5_route
save_stage 5_route
