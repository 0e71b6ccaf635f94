source flow/common/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/common/checks.tcl

set build_dir build/$design
file mkdir $build_dir/reports
ord::set_thread_count $thread_count
suppress_message STA 1212

# the SRAM has one typical view, which is read into every corner.
suppress_message STA 1140

set corners $corner_names
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
set ::clock_tree_built 0

proc read_views {} {
  global tech_lef cell_lefs sram_lef extra_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc read_libraries {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libraries $corner] [extra_libraries $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {stage} {
  global build_dir
  set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
  read_libraries
  read_db $build_dir/$stage.odb
  set_parasitics
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# the SDC times the ports against the register nearest the mean clock arrival (at_mean_arrival),
# which it measures on the parasitics present when it is read. Read before any wire is estimated,
# it chose a register 17 ps later at SS than sign-off chooses on the extracted wires, and hold
# repair saw -2.0 ps on a scan input that sign-off failed by 19.3 ps. Every stage after the clock
# tree therefore reads the SDC again once its wires are estimated or annotated; a second read
# replaces each port delay and its reference register. The choice is written to the log.
proc time_ports_on_wires {} {
  array unset ::clock_arrival::chosen
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  foreach name [array names ::clock_arrival::chosen] {
    puts "ports of [lindex [split $name ,] 0] are timed against [lindex [split $name ,] 1]"
  }
}

# the options of repair_design at a stage (place, cts or grt): the block's slew and capacitance
# margins in percent of the limits, from its settings; a margin of zero passes no option.
proc design_margins {stage} {
  set options {}
  foreach kind {slew cap} {
    set margin [set ::${stage}_${kind}_margin]
    if {$margin > 0} {
      lappend options -${kind}_margin $margin
    }
  }
  return $options
}

proc save_stage {stage} {
  global build_dir
  global_connect
  check_macros
  check_supplies
  write_db $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

# a pattern in the SDC that matches nothing is only a warning in OpenSTA. Every warning
# raised while the file is read is made an error, so that a stale name stops the flow.
proc read_constraints {} {
  global sdc_file
  rename ::sta::sta_warn ::sta::sta_warn_default
  proc ::sta::sta_warn {id message} {
    utl::error STA $id "$message (while reading the SDC)"
  }
  set failed [catch {read_sdc $sdc_file} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_default ::sta::sta_warn
  if {$failed} {
    error $result
  }

  # the func SDC holds scan_en at 0 for sign-off. It is left free in the flow, so that hold
  # repair also sees the shift paths. scan_en itself changes only in shift, at 10 ns, so its
  # setup gets ten cycles and its hold stays on the launching edge.
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]

  # constraints that a block adds for its own stages only (its setup file's flow_constraints)
  if {[llength [info procs ::flow_constraints]] > 0} {
    ::flow_constraints
  }
}

# clock wires are estimated on M5, where the tree is routed, in place of the platform's
# average of all layers. M8 and M9 get the extraction rules' resistance, which the platform
# leaves out and the power grid analysis needs. A block whose settings name a wire_rc_file then
# takes each layer's RC, and the RC per um of the estimate from placement, from it: the figures
# fitted to the extraction of its own routed wires (scripts/correlation.py, runs/correlation.rst).
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  if {[info exists ::wire_rc_file]} {
    if {![file exists $::wire_rc_file]} {
      utl::error FLW 56 "the block's wire_rc_file $::wire_rc_file is missing"
    }
    source $::wire_rc_file
  }
}

# the tree builder gives its nets a rule of double width and spacing on every layer. The tree is
# routed on M4 and above; below M4 its wires only reach the cells' pins, between the M1 and M2
# rails of the grid. Of the 727 markers that two passes of the routed top's incremental route
# left, 710 were on clock nets and 552 against VDD or VSS, and taking the rule off 95 clock nets
# cut the M1 and M2 spacing markers of the first pass from 221 and 502 to 157 and 375. Below
# the given layer each rule therefore takes the layer's own width and spacing; from it up the
# tree keeps double spacing.
proc relax_clock_rules_below {first_kept_layer} {
  set tech [ord::get_db_tech]
  set kept_level [[$tech findLayer $first_kept_layer] getRoutingLevel]
  set rules [concat [[ord::get_db_block] getNonDefaultRules] [$tech getNonDefaultRules]]
  set relaxed 0
  foreach rule $rules {
    foreach layer [$tech getLayers] {
      if {[$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] >= $kept_level} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
      incr relaxed
    }
  }
  puts "clock rules: [llength $rules] rules, $relaxed layer rules below $first_kept_layer given the layers' own width and spacing"
}

proc physical_only {master} {
  return [expr {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]
    || [string match DECAP* [$master getName]]}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

# ports are spread evenly along one edge between two coordinates, in the order of the
# patterns and by bus index within a pattern. With several layers, the pins take them in turn.
proc place_edge_pins {patterns edge from to layer_names} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set horizontal [expr {$edge eq "east" || $edge eq "west"}]
  set layer_count [llength $layer_names]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layer_names [expr {$index % $layer_count}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set pattern [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    set track_origin [ord::dbu_to_microns [lindex $pattern 0]]
    set track_pitch [ord::dbu_to_microns [lindex $pattern 2]]
    if {$step * $layer_count < $track_pitch} {
      utl::error FLW 1 "[llength $names] pins do not fit between $from and $to um on $layer_names"
    }
    set width [ord::dbu_to_microns [$layer getWidth]]
    set length [expr {10 * $width}]

    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {$track_origin + round(($position - $track_origin) / $track_pitch) * $track_pitch}]
    switch $edge {
      east {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $position]}
      west {set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $length / 2}] $position]}
      north {set location [list $position [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]}
      south {set location [list $position [expr {[ord::dbu_to_microns [$die yMin]] + $length / 2}]]}
    }
    set pin_size [expr {$horizontal ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $pin_size
    incr index
  }
}

proc macro_names {} {
  set names {}
  foreach inst [macro_instances] {
    lappend names [$inst getName]
  }
  return $names
}

proc vt_of {master_name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> tag
  return [dict get {L LVT SL SLVT R RVT} $tag]
}

proc report_stage {stage} {
  global build_dir
  set block [ord::get_db_block]
  set cell_count 0
  set cell_area 0.0
  set slvt_count 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[physical_only $master]} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[vt_of [$master getName]] eq "SLVT"} {
      incr slvt_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {$core_area > 0 ? 100.0 * $cell_area / ($core_area - $macro_area) : 0.0}]

  set report [open $build_dir/reports/$stage.summary w]
  puts $report [format "stage %s" $stage]
  puts $report [format "cells %d" $cell_count]
  puts $report [format "cell_area_um2 %.1f" $cell_area]
  puts $report [format "macro_area_um2 %.1f" $macro_area]
  puts $report [format "core_area_um2 %.1f" $core_area]
  puts $report [format "utilization_pct %.1f" $utilization]
  puts $report [format "slvt_pct %.1f" [expr {$cell_count > 0 ? 100.0 * $slvt_count / $cell_count : 0.0}]]
  if {[llength [all_clocks]] > 0 && $core_area > 0} {
    puts $report "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $report "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
    puts $report "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
  }
  close $report
  puts [exec cat $build_dir/reports/$stage.summary]
}

# hold at the output ports
# repair_timing -hold leaves alone an output whose path ends at the net between its port buffer
# and the pin: on the partition of 3e81366, fr_live kept +2.1 ps of hold at FF against a margin
# of 10 ps at global route (RSZ-0064), with 273 ps of setup slack. Each output under the margin
# gets a delay cell ahead of its port buffer, one at a time and at most four, until it meets the
# margin; each insertion is written to the log with the port's hold and setup slack. A pattern
# limits the repair to the outputs that match it.
# insert_buffer legalizes its cell with the detailed placer, which stops the tool (signal 8)
# unless detailed_placement has run in the session, so that runs first.
proc repair_output_hold {margin cell {pattern *}} {
  set ports {}
  foreach port [get_ports -filter "direction == output" $pattern] {
    set paths [find_timing_paths -path_delay min -to $port]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < $margin} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0} {
    puts "output hold: every output $pattern meets $margin ps"
    return
  }
  detailed_placement
  foreach port $ports {
    set name [get_full_name $port]
    for {set round 0} {$round < 4} {incr round} {
      set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
      if {$hold >= $margin} {
        break
      }
      set drivers [get_pins -of_objects [get_nets $name] -filter "direction == output"]
      set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
      if {[llength $drivers] != 1 || [llength $inputs] != 1} {
        utl::warn FLW 41 "output $name keeps $hold ps of hold: its driver is not a port buffer"
        break
      }
      insert_buffer -buffer_cell $cell -load_pins $inputs -buffer_name port_hold_[incr ::port_hold_cells]
      set hold_after [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
      set setup_after [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
      puts [format "output hold: %s %.1f ps, then %.1f ps with a %s ahead of its port buffer (setup %.1f ps)" \
        $name $hold $hold_after $cell $setup_after]
    }
  }
}
set ::port_hold_cells 0
