# the partitions' clock pins carry their own insertion delay in the Liberty views, and the tree
# builder balances the top's flops against it. Long branches down the band are buffered every
# 40 um, since unbuffered they reached 100 ps of slew at SS.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -distance_between_buffers 40 -repair_clock_nets

# port buffer
# clk enters on the north edge, about 120 um from the root of the tree. A strong buffer at the
# pin drives that wire in place of the port's own driver. It is an SLVT cell, as are the
# partition trunk's below: built of LVT buffers, that trunk reached the partition pins at
# 199 ps with placement parasitics, at the 200 ps limit. The eight cells are a negligible
# share of the SLVT limit.
set pin_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk -buffer_name clock_port_buffer \
  -location [list $pin_x [expr {$pin_y - 3.0}]]

# partition trunk and delay trim
# the tree builder balances the top's flops against the partitions' insertion delay with
# chains of delay buffers (*delaybuf_*). Built on them, the partition pins shared branches with
# those chains and arrived at 190 to 236 ps, and the chains of some gated branches, sized on
# the builder's own estimate of the branches below, put their flops up to 120 ps past the
# partitions' flops. The partition pins are therefore moved to a trunk of their own, and the
# loads of the delay chains are then moved up, stage by stage, where every flop below them is
# late and none falls early by the move.
set_propagated_clock [all_clocks]
set clock_block [ord::get_db_block]
set clock_buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc clock_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name]}]
}

proc is_delay_buffer {inst} {
  return [string match *delaybuf_* [$inst getName]]
}

# the clock sinks below a net: register and partition clock pins, through buffers and gates
proc clock_sinks_below {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[string match clkload* [$inst getName]]} {
        # a dummy load of the tree builder
        continue
      }
      if {[is_clock_cell $inst] && $pin_name in {A CLK}} {
        set out [clock_cell_output $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        lappend sinks [string map {\\ {}} "[$inst getName]/$pin_name"]
      }
    }
  }
  return $sinks
}

# the partitions' own insertion, from the slow view's max_clock_tree_path on clk
proc partition_insertion {} {
  set view [lindex [extra_libraries ss] 0]
  set text [read [set file [open $view]]]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
      $text -> insertion]} {
    utl::error FLW 20 "no max_clock_tree_path on clk in $view"
  }
  return $insertion
}

# partition trunk
# the partitions' clock pins face the band in four rows. The tree builder reached them through
# the middle of the die and leaves shared with the top's flops, 190 to 211 ps from clk. Each
# pin is moved to a trunk of its own down the band: a buffer at the middle of the rows, one
# for each half, and one for each row, which drives the pins on either side of it. It is
# balanced by construction, so the partitions' pins differ by wire alone.
proc place_clock_buffer {name x y} {
  global clock_block clock_buffer_master
  set buffer [odb::dbInst_create $clock_block $clock_buffer_master $name]
  set net [odb::dbNet_create $clock_block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set master_width [$clock_buffer_master getWidth]
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - $master_width / 2}] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set port_buffer ""
foreach inst [$clock_block getInsts] {
  if {[string match clock_port_buffer* [$inst getName]]} {
    set port_buffer $inst
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 22 "no clock port buffer"
}
set trunk_source [[clock_cell_output $port_buffer] getNet]

set rows {}
set x_sum 0.0
set pin_count 0
set old_nets {}
foreach bank [macro_instances] {
  if {[[$bank getMaster] getName] ne "tpa_bank"} {
    continue
  }
  set clk_iterm [$bank findITerm clk]
  set box [$clk_iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend rows [format %.3f $y] $clk_iterm
  set x_sum [expr {$x_sum + $x}]
  incr pin_count
  lappend old_nets [$clk_iterm getNet]
  $clk_iterm disconnect
}
set trunk_x [expr {$x_sum / $pin_count}]
set row_ys [lsort -real [dict keys $rows]]
set half [expr {[llength $row_ys] / 2}]
set halves [list [lrange $row_ys 0 [expr {$half - 1}]] [lrange $row_ys $half end]]
set middle_y [expr {([lindex $row_ys 0] + [lindex $row_ys end]) / 2.0}]
set trunk_root [place_clock_buffer clkbuf_trunk_root $trunk_x $middle_y]
[$trunk_root findITerm A] connect $trunk_source
foreach side {south north} ys $halves {
  set side_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  set side_buffer [place_clock_buffer clkbuf_trunk_$side $trunk_x $side_y]
  [$side_buffer findITerm A] connect [[$trunk_root findITerm Y] getNet]
  set row_index 0
  foreach y $ys {
    set row_buffer [place_clock_buffer clkbuf_trunk_${side}_$row_index $trunk_x $y]
    [$row_buffer findITerm A] connect [[$side_buffer findITerm Y] getNet]
    foreach clk_iterm [dict get $rows $y] {
      $clk_iterm connect [[$row_buffer findITerm Y] getNet]
      puts "clock: [[$clk_iterm getInst] getName] on [$row_buffer getName]"
    }
    incr row_index
  }
}

# buffers of the built tree that drove only partition pins
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "" || ![is_clock_cell $driver]} {
    continue
  }
  set above [[clock_cell_input $driver] getNet]
  puts "clock: removed [$driver getName], left without loads"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending $above
}

# delay trim
# a load of a delay buffer whose flops all come late is moved to the buffer's input net, one
# stage a round, unless its earliest flop would then fall below the floor. A delay buffer left
# without loads goes.
proc trim_arrivals {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set arrivals [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

estimate_parasitics -placement
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == tpa_bank"] -filter "name == clk"]
set pin_sum 0.0
foreach pin $partition_pins {
  set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}]
}
foreach pin $partition_pins {
  puts [format "clock: %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set clock_target [expr {$pin_sum / [llength $partition_pins] + [partition_insertion]}]
set trim_floor [expr {$clock_target - 20.0}]
set trim_ceiling [expr {$clock_target + 40.0}]
puts [format "clock: partition flops expected at %.1f ps, delay trim keeps the top's flops above %.1f ps and cuts above %.1f ps" \
  $clock_target $trim_floor $trim_ceiling]
set moved 0
set removed 0
for {set round 1} {$round <= 20} {incr round} {
  set arrivals [trim_arrivals]
  set moves {}
  foreach inst [$clock_block getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    set in_net [[clock_cell_input $inst] getNet]
    set out_net [[clock_cell_output $inst] getNet]
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        continue
      }
      set load_name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[is_clock_cell $load]} {
        set sinks [clock_sinks_below [[clock_cell_output $load] getNet]]
      } else {
        set sinks [list [string map {\\ {}} $load_name]]
      }
      if {[llength $sinks] == 0 || [lsearch -glob $sinks u_bank*] >= 0} {
        continue
      }
      set earliest 1e9
      set latest -1e9
      foreach sink $sinks {
        if {![dict exists $arrivals $sink]} {
          utl::error FLW 21 "no clock arrival at $sink"
        }
        set arrival [dict get $arrivals $sink]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
      }
      if {$latest > $trim_ceiling && $earliest - $delay >= $trim_floor} {
        lappend moves [list $latest [llength $sinks] $iterm $in_net $sinks \
          [format "%s from %s (%.1f ps), %d flops at %.1f to %.1f ps" \
          $load_name [$inst getName] $delay [llength $sinks] $earliest $latest]]
      }
    }
  }
  # one move a round for any flop: the latest first, and the narrowest of those
  set moves [lsort -real -decreasing -index 0 [lsort -integer -increasing -index 1 $moves]]
  set claimed {}
  set applied 0
  foreach move $moves {
    lassign $move latest count iterm in_net sinks text
    set free 1
    foreach sink $sinks {
      if {[dict exists $claimed $sink]} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    foreach sink $sinks {
      dict set claimed $sink 1
    }
    incr applied
    $iterm disconnect
    $iterm connect $in_net
    incr moved
    puts "clock: round $round moved $text"
  }
  if {$applied == 0} {
    break
  }
  foreach inst [$clock_block getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    set out_net [[clock_cell_output $inst] getNet]
    set loads 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      puts "clock: removed [$inst getName], left without loads"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
  }
  estimate_parasitics -placement
}
puts "clock: $moved loads moved up their delay chains, $removed delay buffers removed"

# delay pad
# the trim only takes delay away, and the routed clock wires come out faster than their
# placement estimate here. In flow run 29 the top's flops arrived about 20 ps earlier on the
# extracted wires at SS than at this stage (u_walker0/u_fetch/u_stepper/balance[4]_reg at
# 387.4 ps here, 367.2 ps routed), the partition pins 6 to 11 ps earlier, and that flop fell
# 50.8 ps below the partition flops' mean, against the -50 ps of the insertion-delay window
# (specification, Clock). The reason still holds on flow run 31: the stage's estimate put the
# top's registers 10.0 to 18.6 ps later at SS than their extraction, branch by branch, and the
# partition pins 9.0 ps later (runs/correlation.rst). A branch whose flops all come below the
# pad floor, 15 ps under the partition flops' expected mean, therefore gets a buffer ahead of it,
# at the highest point of the tree where none of its flops lies more than 10 ps above the floor,
# so that the buffer (about 20 ps) takes none of them past the expected mean by much. One buffer
# a branch a round, and the arrivals are measured again after each round.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set pad_floor [expr {$clock_target - 15.0}]
set pad_top [expr {$pad_floor + 10.0}]
puts [format "clock: delay pad below %.1f ps, for branches whose flops all lie under %.1f ps" \
  $pad_floor $pad_top]

# the loads on a clock net to pad: the highest whose flops are all early and none above the
# top, found from the root down
proc pad_loads {net arrivals floor top} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      continue
    }
    set through ""
    if {[is_clock_cell $load] && [[$iterm getMTerm] getName] in {A CLK}} {
      set out [clock_cell_output $load]
      if {$out eq "" || [$out getNet] eq "NULL"} {
        continue
      }
      set through [$out getNet]
      set sinks [clock_sinks_below $through]
    } else {
      set sinks [list [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    if {[lsearch -glob $sinks u_bank*] >= 0} {
      if {$through ne ""} {
        lappend found {*}[pad_loads $through $arrivals $floor $top]
      }
      continue
    }
    set earliest 1e9
    set latest -1e9
    foreach sink $sinks {
      if {![dict exists $arrivals $sink]} {
        utl::error FLW 23 "no clock arrival at $sink"
      }
      set arrival [dict get $arrivals $sink]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    if {$earliest >= $floor} {
      continue
    }
    if {$latest <= $top} {
      lappend found [list $iterm $net [llength $sinks] $earliest $latest]
    } elseif {$through ne ""} {
      lappend found {*}[pad_loads $through $arrivals $floor $top]
    }
  }
  return $found
}

set padded 0
for {set round 1} {$round <= 4} {incr round} {
  set loads [pad_loads $trunk_source [trim_arrivals] $pad_floor $pad_top]
  if {![llength $loads]} {
    break
  }
  foreach entry $loads {
    lassign $entry iterm net count earliest latest
    set load [$iterm getInst]
    set load_name "[$load getName]/[[$iterm getMTerm] getName]"
    incr padded
    set buffer [odb::dbInst_create $clock_block $pad_master clkbuf_pad_$padded]
    set pad_net [odb::dbNet_create $clock_block clknet_pad_$padded]
    $pad_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $pad_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    set location [$load getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts [format "clock: round %d padded %s with %s, %d flops at %.1f to %.1f ps" \
      $round $load_name [$buffer getName] $count $earliest $latest]
  }
  estimate_parasitics -placement
}
set arrivals [trim_arrivals]
set earliest 1e9
foreach {sink arrival} $arrivals {
  if {![string match u_bank* $sink]} {
    set earliest [expr {min($earliest, $arrival)}]
  }
}
puts [format "clock: %d delay pads; earliest top flop at %.1f ps, %.1f ps from the partition flops' expected mean" \
  $padded $earliest [expr {$earliest - $clock_target}]]
