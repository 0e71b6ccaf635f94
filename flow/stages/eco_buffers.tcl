# ECO buffers on the routed top, sourced from the ECO stage (eco.tcl) when eco_buffers is 1.
# It runs in the stage's scope, after the Vt exchanges and their outline check.

# buffers
# hold at the ports and slew behind a driver that is already SLVT need cells of their own. Every
# placed cell is locked, so that legalisation moves only the new cells, and the nets that they
# split are routed again incrementally.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25
global_route -start_incremental

# slew: every load of a net still over its limit is moved behind one buffer at the load pins' centre,
# so that the driver sees one short wire and the buffer drives the rest
set eco_slew_buffer BUFx4f_ASAP7_75t_L
set slew_nets [dict create]
foreach name [slew_violators] {
  set net [get_nets -of_objects [get_pins $name]]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "eco: [get_full_name $net] is a clock net and keeps its slew"
    continue
  }
  dict set slew_nets [get_full_name $net] $net
}
set slew_buffers 0
dict for {name net} $slew_nets {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  set x 0.0
  set y 0.0
  # pin positions, since a partition's centre lies 48 um inside it from its pins
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 44 "load pin [get_full_name $pin] has no position"
    }
    set x [expr {$x + [ord::dbu_to_microns $pin_x]}]
    set y [expr {$y + [ord::dbu_to_microns $pin_y]}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  insert_buffer -buffer_cell $eco_slew_buffer -net $net -load_pins $loads \
    -location [list $x $y] \
    -buffer_name eco_slew_buffer_$slew_buffers
  puts [format "eco: %d loads of %s moved behind a buffer at (%.2f, %.2f)" [llength $loads] $name $x $y]
  incr slew_buffers
}

# hold, with the ports timed against sign-off's register (above). The margin covers what the
# routed buffers' wires cost against their estimate.
set eco_hold_margin 10
estimate_parasitics -placement
annotate_parasitics
puts [format "eco: hold %.1f ps before the hold repair" [worst_slack -min]]
if {$eco_hold_buffers} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
  set_dont_use $dont_use_cells
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the cells that were placed keep their places, outlines and pins. A test case can edit the
# database here (FLOW_EDIT_LEGALISED), to see the check fail.
if {[info exists ::env(FLOW_EDIT_LEGALISED)]} {
  source $::env(FLOW_EDIT_LEGALISED)
}
set moved 0
dict for {name outline} [outlines] {
  if {[dict exists $outlines_routed $name] && [dict get $outlines_routed $name] ne $outline} {
    puts "eco: $name changed its place, outline or pins"
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 31 "legalising the ECO's buffers moved $moved placed instances"
}

# the nets at the new cells lose their old wires and are routed again
set added 0
set rerouted 0
foreach inst [$block getInsts] {
  if {[dict exists $instances_before [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $slew_buffers buffers against slew, [expr {$added - $slew_buffers}] against hold, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_global_route.rpt

# the detailed router routes every net that has guides, and the routed database keeps the guides
# of every net: on a small routed block it assigned all tracks again. A net without guides keeps
# its wires, but the router did not move them either: with every routed net's guides cleared, a
# trial on the top still had 221 M1 and 494 M2 spacing markers after its second pass (1,057 after
# the first). So the nets whose guides come within eco_guide_reach of a new cell keep their guides and
# are routed again with the new nets; every other net keeps its wires as they stand.
set eco_guide_reach 2.0
set bin_size 5.0
set reach [ord::microns_to_dbu $eco_guide_reach]
set bin [ord::microns_to_dbu $bin_size]
set near [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $instances_before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend near $i,$j [list $x0 $y0 $x1 $y1]
    }
  }
}
proc near_new_cell {guide_box} {
  upvar near near bin bin
  set gx0 [$guide_box xMin]
  set gy0 [$guide_box yMin]
  set gx1 [$guide_box xMax]
  set gy1 [$guide_box yMax]
  for {set i [expr {$gx0 / $bin}]} {$i <= $gx1 / $bin} {incr i} {
    for {set j [expr {$gy0 / $bin}]} {$j <= $gy1 / $bin} {incr j} {
      if {![dict exists $near $i,$j]} {
        continue
      }
      foreach area [dict get $near $i,$j] {
        lassign $area x0 y0 x1 y1
        if {$gx0 <= $x1 && $gx1 >= $x0 && $gy0 <= $y1 && $gy1 >= $y0} {
          return 1
        }
      }
    }
  }
  return 0
}
set guided 0
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr guided
    continue
  }
  set keep 0
  foreach guide $guides {
    if {[near_new_cell [$guide getBox]]} {
      set keep 1
      break
    }
  }
  if {$keep} {
    incr neighbours
  } else {
    $net clearGuides
  }
}
puts "eco: $guided new or split nets and $neighbours neighbouring nets keep their guides for the detailed route"
estimate_parasitics -placement
annotate_parasitics
puts [format "eco: setup %.1f ps, hold %.1f ps, %d pins over their slew limit, before the detailed route" \
  [worst_slack -max] [worst_slack -min] [llength [slew_violators]]]
detailed_route -output_drc $report_dir/5_2_eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
global_connect
