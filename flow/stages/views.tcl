source flow/common/session.tcl

set view $::env(FLOW_VIEW)
file mkdir $build_dir/views

# layout picture
if {$view eq "image"} {
  read_db $build_dir/3_place.odb
  save_image -resolution 0.12 -display_option {Nets/* false} -display_option {Misc/Instances/Names false} \
    $build_dir/${design}_placed.png
  if {![file exists $build_dir/${design}_placed.png]} {
    utl::error FLW 9 "no image was written"
  }
  exit
}

# abstract
if {$view eq "lef"} {
  read_db $build_dir/$::env(FLOW_SOURCE).odb
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  exit
}

# timing model, one corner in this session
# write_timing_model would add the driving cells' delay to every arc, so they are left out.
rename set_driving_cell {}
proc set_driving_cell {args} {}
load_stage $::env(FLOW_SOURCE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design $build_dir/views/${design}_$corners.lib
