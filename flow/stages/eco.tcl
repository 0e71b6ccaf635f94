source flow/common/session.tcl

# ECO on the routed top
# setup and slew are repaired on the extracted wires by exchanging cells for their twins of a
# faster Vt. ASAP7's R, L and SL cells of one function and size have the same outline and the
# same pins, so these exchanges leave every routed wire valid and no net is routed again. What
# they cannot mend (hold at the ports, and slew where the driver is already SLVT) needs buffers
# (eco_buffers.tcl), which are off for now (see the end of this file).
set report_dir $build_dir/reports

# parasitics of the routed wires
# they come from a session of their own (eco_extract.tcl), since extraction drops the router's
# patches from the database that it reads, and this database is saved.

# every exchange leaves the wires as they are, but replace_cell does not keep the parasitics of the
# nets at the exchanged cell: on a trial at global route, hold then read -6.2 ps, and +9.2 ps with
# the same cells once every net was estimated again. So the SPEF is read again into every corner
# after each batch of exchanges, before any slack is judged.
proc annotate_parasitics {} {
  global corners build_dir
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_eco_routed.spef
  }
}

# the stage is loaded with its parasitics ahead of the SDC. The SDC times the ports against the
# register nearest the mean clock arrival (at_mean_arrival), which it finds when it is read. Read
# before the wires' parasitics, as load_stage does, it chose a register 17 ps later at SS than the
# one that sign-off chooses on the extracted wires, so that hold repair saw -2.0 ps on a scan input
# that sign-off failed by 19.3 ps.
set ::clock_tree_built 1
read_libraries
read_db $build_dir/5_route.odb
set_parasitics
annotate_parasitics
read_constraints
set_propagated_clock [all_clocks]
foreach name [array names ::clock_arrival::chosen] {
  puts "eco: ports of [lindex [split $name ,] 0] are timed against [lindex [split $name ,] 1]"
}
set_dont_use $dont_use_cells

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/5_2_eco_routed_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $report_dir/5_2_eco_routed_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_eco_routed_electrical.rpt
report_stage 5_2_eco_routed

# worst slew and slacks, written before and after the repair for the run record
proc eco_figures {when} {
  sta::redirect_string_begin
  report_check_types -max_slew
  set text [sta::redirect_string_end]
  set slew ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
      set slew [format "%.1f ps against %.1f ps at %s" $value $limit $pin]
      break
    }
  }
  if {$slew eq ""} {
    utl::error FLW 31 "no worst slew in report_check_types -max_slew"
  }
  puts [format "eco: %s the repair, worst slew %s, setup %.1f ps, hold %.1f ps" $when $slew \
    [worst_slack -max] [worst_slack -min]]
}
eco_figures before

# outline of every instance before the repair
proc outlines {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict set result [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
      [$master getWidth] [$master getHeight] [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]]
  }
  return $result
}
set outlines_routed [outlines]

# the faster twin of a cell, or nothing for SLVT cells, cells without twins, and clock gates.
# Flops and latches get one only for a slew over the limit at their own output (sequential = 1),
# since their clock pins load the tree's leaves; the setup rounds leave them as they are.
proc faster_twin {master_name {sequential 0}} {
  set patterns {ICG* ASYNC*}
  if {!$sequential} {
    lappend patterns DFF* SDF* DHL* DLL*
  }
  foreach pattern $patterns {
    if {[string match $pattern $master_name]} {
      return ""
    }
  }
  foreach {from to} {_R _L _L _SL} {
    if {[string match "*_ASAP7_75t$from" $master_name]} {
      set twin [string range $master_name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $twin] ne "NULL"} {
        return $twin
      }
    }
  }
  return ""
}

# share of SLVT among the logic cells, kept up to date by exchange
proc count_slvt {} {
  global slvt_count logic_count
  set slvt_count 0
  set logic_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr logic_count
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt_count
    }
  }
}
proc slvt_share {} {
  global slvt_count logic_count
  return [expr {100.0 * $slvt_count / max($logic_count, 1)}]
}
count_slvt

# hold must not end below where it stood on the routed wires (or below zero, where it passed).
# Exchanged cells on the paths that fall below that are given their old cells back.
set hold_floor [expr {min(0.0, [worst_slack -min])}]
set exchanged [dict create]
proc exchange {cell twin} {
  global exchanged slvt_count
  set name [get_full_name $cell]
  if {![dict exists $exchanged $name]} {
    dict set exchanged $name [list $cell [get_property $cell ref_name]]
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  if {[string match "*_SL" $twin]} {
    incr slvt_count
  }
}
proc restore_hold {} {
  global hold_floor exchanged slvt_count
  set restored 0
  annotate_parasitics
  while {[worst_slack -min] < $hold_floor} {
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_floor] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          lappend names [get_full_name [get_cells -of_objects $pin]]
        }
      }
    }

    # path objects do not survive an exchange, so the cells are collected first
    set found 0
    foreach name [lsort -unique $names] {
      if {[dict exists $exchanged $name]} {
        lassign [dict get $exchanged $name] cell master
        if {[string match "*_SL" [get_property $cell ref_name]]} {
          incr slvt_count -1
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        dict unset exchanged $name
        incr found
      }
    }
    if {$found == 0} {
      break
    }
    incr restored $found
    annotate_parasitics
  }
  return $restored
}

# slew: the driver of each pin or output port over its limit gets its faster twin, while the SLVT
# share stays under the block's ceiling. A driver without a faster twin (an SLVT cell, a
# partition, an SRAM or an input port) stays as it is. Until 1009423 an output port over its
# limit was passed over: the partition's routed rt_data[78] stayed at 80.9 ps against its 80 ps
# (flow run 28), 10 um of wire from its BUFx8 port buffer.
proc slew_violators {} {
  global report_dir
  set file $report_dir/5_2_eco_slew_scratch.rpt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc repair_slew_by_vt {} {
  global eco_slvt_share
  set swapped 0
  foreach pass {1 2} {
    set drivers [dict create]
    foreach name [slew_violators] {
      # a pin, or an output port with a limit of its own (the partition's SDC sets one), whose
      # net's driver is its port buffer
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [get_nets -of_objects $pin]
      } else {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
          utl::error FLW 43 "slew violator $name is neither a pin nor a connected port"
        }
        set net [get_nets [[$bterm getNet] getName]]
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {name cell} $drivers {
      if {[slvt_share] >= $eco_slvt_share} {
        puts "eco: SLVT share at the ceiling of $eco_slvt_share%, slew repair stops"
        return $swapped
      }
      set twin [faster_twin [get_property $cell ref_name] 1]
      if {$twin ne ""} {
        exchange $cell $twin
        incr swapped
      }
    }
    annotate_parasitics
  }
  return $swapped
}

puts "eco: [llength [slew_violators]] pins over their slew limit before the repair"
puts "eco: [repair_slew_by_vt] drivers exchanged for a faster Vt against slew, [restore_hold] given back for hold"
puts "eco: [llength [slew_violators]] pins over their slew limit after it"

# setup: the drivers along every path under the margin get their faster twins, round by round,
# while the SLVT share stays under the block's ceiling. repair_timing with -sequence vt_swap alone
# printed an empty move sequence and changed nothing on a test block, so the exchanges are made
# here, one cell at a time, with replace_cell.
proc repair_setup_by_vt {} {
  global eco_setup_margin eco_slvt_share
  set swapped 0
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin]
    if {[llength $paths] == 0} {
      break
    }
    set cells [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
    set count 0
    dict for {name cell} $cells {
      if {[slvt_share] >= $eco_slvt_share} {
        puts "eco: SLVT share at the ceiling of $eco_slvt_share%"
        break
      }
      set twin [faster_twin [get_property $cell ref_name]]
      if {$twin ne ""} {
        exchange $cell $twin
        incr count
      }
    }
    set restored [restore_hold]
    puts [format "eco: round %d, %d paths under the margin, %d cells exchanged, %d given back for hold, setup %.1f ps, hold %.1f ps" \
      $round [llength $paths] $count $restored [worst_slack -max] [worst_slack -min]]
    incr swapped [expr {$count - $restored}]
    if {$count == $restored} {
      break
    }
  }
  return $swapped
}
puts "eco: [repair_setup_by_vt] cells exchanged for a faster Vt against setup"
puts [format "eco: SLVT share %.1f%%" [slvt_share]]

# the repair must leave every outline and pin list as it was, or the wires no longer fit.
# A test case can edit the database here (FLOW_EDIT), to see the check fail.
if {[info exists ::env(FLOW_EDIT)]} {
  source $::env(FLOW_EDIT)
}
set moved 0
dict for {name outline} [outlines] {
  if {![dict exists $outlines_routed $name] || [dict get $outlines_routed $name] ne $outline} {
    puts "eco: $name changed its place, outline or pins"
    incr moved
  }
}
if {$moved > 0 || [dict size [outlines]] != [dict size $outlines_routed]} {
  utl::error FLW 30 "the ECO changed the place, outline or pins of $moved instances"
}

# buffers
# slew behind a driver that is already SLVT needs a buffer of its own, which eco_buffers.tcl adds,
# legalised around the locked placed cells and routed incrementally. It runs only where a pin is
# still over its limit. Its hold buffers stay off: on the top they added 204 cells, and in two
# trials the detailed router still had about 1,000 markers after its first pass, among them 221 M1
# and about 500 M2 spacing markers that did not change from pass to pass (runs/top-eco-buffers.rst).
set eco_hold_buffers 0
if {[llength [slew_violators]] > 0} {
  source flow/stages/eco_buffers.tcl
}

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/5_2_eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
  > $report_dir/5_2_eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_2_eco_electrical.rpt
report_stage 5_2_eco
eco_figures after
save_stage 5_2_eco
