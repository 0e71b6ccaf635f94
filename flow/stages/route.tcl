source flow/common/session.tcl

if {$::env(FLOW_STEP) eq "global"} {
  load_stage 4_cts
  set_dont_use $dont_use_cells

  # global route
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  # layer adjustments
  # the router's first pass left 10,345 violations in the partition and 24,163 at the top, most of
  # them end-of-line keep-out, recheck and shorts on M2, where the cells' M1 pins are reached. With
  # a flat 0.25 global route filled M2 and M3 as fully as the wider layers. Taking half of M2 and
  # a third of M3 off global route's capacity, and leaving more of M4 and above, sends the longer
  # wires up and leaves M2 to pin access.
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_layer 0.15
  global_route -allow_congestion -congestion_iterations 20 \
    -congestion_report_file $build_dir/reports/5_1_global_route_congestion.rpt

  # repair on global-route parasitics
  # each block sets its margins in its setup file. Where the routed wires cost more than the
  # estimate, the margins leave room for it (the slew and capacitance margins in percent of the
  # limit, the setup margin in ps); a margin of zero passes no option.
  estimate_parasitics -global_routing

  # port paths, first as timed against the register chosen when the stage was loaded, then
  # against the one chosen on the global-route wires, which is the one that repair works to
  set report [open $build_dir/reports/5_1_global_route_ports.rpt w]
  foreach pass {loaded wires} {
    if {$pass eq "wires"} {
      time_ports_on_wires
    }
    foreach name [array names ::clock_arrival::chosen] {
      puts $report "$pass: ports of [lindex [split $name ,] 0] timed against [lindex [split $name ,] 1]"
    }
    dict for {group pattern} $port_groups {
      set ports [get_ports -quiet $pattern]
      if {[llength $ports] == 0} {
        utl::error FLW 40 "no port matches $pattern of the port group $group"
      }
      foreach {side corner} {min ss min ff max ss} {
        foreach direction {in out} {
          if {$direction eq "in"} {
            set ends [find_timing_paths -path_delay $side -corner $corner -from $ports -to [all_registers] \
              -group_path_count 1]
          } else {
            set ends [find_timing_paths -path_delay $side -corner $corner -from [all_registers] -to $ports \
              -group_path_count 1]
          }
          if {[llength $ends] == 0} {
            continue
          }
          set end [lindex $ends 0]
          puts $report [format "%s: %s %s %s %s %.1f ps %s to %s" $pass $group $direction $side $corner \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        }
      }
    }
  }
  close $report
  puts [exec cat $build_dir/reports/5_1_global_route_ports.rpt]

  global_route -start_incremental
  repair_design {*}[design_margins grt]
  repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_utilization
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $repair_utilization
  repair_output_hold $grt_hold_margin HB1xp67_ASAP7_75t_L
  if {[info exists output_hold_margins]} {
    foreach {pattern margin} $output_hold_margins {
      repair_output_hold $margin HB1xp67_ASAP7_75t_L $pattern
    }
  }
  set_dont_use $dont_use_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_global_route_repair.rpt

  # setup once more
  # in the partition, setup stood at +0.2 ps after its repair and at -7.9 ps once the hold buffers
  # were in, the cells legalized and their nets routed again, on the grant loop's paths from
  # rq_row_q into u_rows. Setup is therefore repaired again on the new routes, keeping the hold
  # buffers.
  estimate_parasitics -global_routing
  time_ports_on_wires
  global_route -start_incremental
  repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $repair_utilization -skip_buffer_removal
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_global_route_setup_repair.rpt
  check_placement -verbose
  global_connect
  check_grid

  # reports
  estimate_parasitics -global_routing
  time_ports_on_wires
  set report_dir $build_dir/reports
  report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/5_1_global_route_setup.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
    > $report_dir/5_1_global_route_hold.rpt
  report_stage 5_1_global_route
  save_stage 5_1_global_route
  exit
}

load_stage 5_1_global_route

# detailed route
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# the router writes its markers after every pass (5_route_drc.rpt-N), so that the first pass's
# can be placed on the layout
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1
save_stage 5_route
