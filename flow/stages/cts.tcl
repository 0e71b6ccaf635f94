source flow/common/session.tcl

load_stage 3_place
set_dont_use $dont_use_cells

# clock tree
source flow/$design/clock.tcl
set_propagated_clock [all_clocks]
relax_clock_rules_below M4

# constraints again
# port delays count from the built tree, measured on its estimated wires.
set ::clock_tree_built 1
estimate_parasitics -placement
time_ports_on_wires

# electrical repair on the data nets, with the margins of the block's settings
repair_design {*}[design_margins cts]

# setup repair
repair_timing -setup -setup_margin 0 -max_utilization $repair_utilization

# hold repair
# the gated branches and the free registers share no clock path, so the 5% derates count in
# full on every scan shift path between them. The kit's delay cells, barred for synthesis and
# setup repair, mend most of those with one cell where buffers take four or five.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# the block's settings may give the margin (cts_hold_margin); 5 ps otherwise
if {![info exists cts_hold_margin]} {
  set cts_hold_margin 5
}
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $repair_utilization -max_buffer_percent 30
set_dont_use $dont_use_cells
detailed_placement

# setup after legalization
# hold buffers are kept, since removing them would open the shift paths again. The margin
# covers the last legalization, which cost 0.8 ps without one.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -max_utilization $repair_utilization -skip_buffer_removal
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
