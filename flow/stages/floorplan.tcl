source flow/common/session.tcl

# netlist and constraints
read_views
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set_parasitics
check_constraints

# outline, macros, ports and grid
source flow/$design/floorplan.tcl
check_grid

# one tie cell per load
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

report_stage 2_floorplan
save_stage 2_floorplan
