source flow/common/session.tcl

load_stage 5_route

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

report_stage 6_final
save_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_def $build_dir/6_final.def
