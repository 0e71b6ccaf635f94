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

# buffers at partition outputs
# the budget check counts the net that crosses a partition pin with the side that drives it,
# and the partition's own timing sees that net only as its 30 fF. Where the block's setting
# partition_output_buffers names a group of a partition's outputs, each of their nets gets a
# buffer at the pin, so that the partition drives a stub, and the net between pin and buffer is
# kept from repair, which would otherwise take the buffer out again.
if {[info exists partition_output_buffers]} {
  lassign $partition_output_buffers pattern cell
  set inserted 0
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "tpa_bank"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || ![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -location [list $x $y] \
        -buffer_name partition_output_[incr inserted]
      [$iterm getNet] setDoNotTouch 1
    }
  }
  if {$inserted == 0} {
    utl::error FLW 24 "no partition output matches $pattern"
  }
  puts "partition outputs: $inserted buffers of $cell at the pins of $pattern"
}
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
