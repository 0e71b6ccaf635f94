source flow/common/session.tcl

# parasitics of the routed top for its ECO stage
read_db $build_dir/5_route.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_eco_routed.spef
