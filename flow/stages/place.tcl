source flow/common/session.tcl
source flow/common/scan.tcl

if {$::env(FLOW_STEP) eq "global"} {
  load_stage 2_floorplan
  set_dont_use $dont_use_cells
  swap_scan_flops scan_en
  connect_clock_gate_enables scan_en

  # output ports
  # timing-driven placement repairs on its own. Where it buffered the net of an output port that
  # also feeds cells inside, the port was moved to a new net and the cells kept the port's name,
  # so that the written netlist drove fr_ptr[1] twice and the scan trace stopped on it (a trial
  # of the partition with 30 fF on its outputs). The output nets are therefore left alone here,
  # until buffer_ports gives every output a buffer of its own after global placement.
  set output_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
      lappend output_nets [$bterm getNet]
    }
  }
  foreach net $output_nets {
    $net setDoNotTouch 1
  }

  # global placement
  global_placement -timing_driven {*}$place_options -density $place_density
  foreach net $output_nets {
    $net setDoNotTouch 0
  }

  # scan chains
  stitch_scan_chains scan_in scan_out $scan_chains

  estimate_parasitics -placement
  check_constraints
  report_stage 3_1_global_place
  save_stage 3_1_global_place
  exit
}

load_stage 3_1_global_place
set_dont_use $dont_use_cells

# port buffers and electrical repair
# every output gets a buffer of the block's setting output_buffer_cell. repair_design does not
# resize a port buffer for the SDC's set_max_transition on an output port: on the partition,
# with 30 fF on its outputs and 80 ps allowed, all 147 outputs stayed on BUFx2 at 188 to 193 ps
# through placement and global route (a build of a29a573), and setup missed by 6.9 ps on the
# slow edge at rt_data[10].
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer_cell
estimate_parasitics -placement
repair_design {*}[design_margins place]

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_utilization $place_utilization
detailed_placement
check_placement -verbose
global_connect
check_grid

# reports
estimate_parasitics -placement
check_constraints
check_clock_gate_enables scan_en
set report_dir $build_dir/reports
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/3_place_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $report_dir/3_place_hold.rpt
set sram_inputs [get_pins -quiet -of_objects [get_cells -quiet [macro_names]] -filter "direction == input"]
set sram_outputs [get_pins -quiet -of_objects [get_cells -quiet [macro_names]] -filter "direction == output"]
if {[llength $sram_inputs] > 0} {
  report_checks -path_delay max -corner ss -to $sram_inputs -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/3_place_sram_inputs.rpt
  report_checks -path_delay max -corner ss -from $sram_outputs -group_path_count 10 \
    > $report_dir/3_place_sram_outputs.rpt
}
report_stage 3_place
save_stage 3_place
