source flow/common/session.tcl

load_stage 3_place
set_dont_use $dont_use_cells

# clock tree
source flow/$design/clock.tcl
set_propagated_clock [all_clocks]

# constraints again
# port delays count from the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin 0 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70
detailed_placement
check_placement -verbose
global_connect
check_grid

# reports
estimate_parasitics -placement
check_constraints
set report_dir $build_dir/reports
report_clock_skew > $report_dir/4_cts_skew.rpt
report_clock_latency > $report_dir/4_cts_latency.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
  > $report_dir/4_cts_hold.rpt
report_stage 4_cts
save_stage 4_cts
