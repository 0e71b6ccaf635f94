# flow session, for its cell filters
set ::env(BLOCK) jadraque_tpa
source flow/common/session.tcl
ord::set_thread_count 2
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc open_block {file design} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL" || [[$chip getBlock] getName] ne $design} {
    error "$file does not hold $design"
  }
  return [$chip getBlock]
}

proc slvt_share {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[vt_of [$master getName]] eq "SLVT"} {
      incr slvt
    }
  }
  if {!$cells} {
    error "no standard cell in [$block getName]"
  }
  return [list $slvt $cells]
}

# Each loop is timed in an OpenROAD run of its own, since one session holds the timing
# graph of one database only. The run prints the worst slack, the paths and the cells on them.
proc loop_paths {design file patterns} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set script [string map [list @DESIGN@ $design @FILE@ $file @PATTERNS@ $patterns] {
    if {[catch {
      set ::env(BLOCK) @DESIGN@
      set ::env(FLOW_CORNER) ss
      source flow/common/session.tcl
      ord::set_thread_count 2
      read_libraries
      read_db @FILE@
      if {[[ord::get_db_block] getName] ne "@DESIGN@"} {
        error "@FILE@ does not hold @DESIGN@"
      }
      read_sdc constraints/@DESIGN@.func.sdc
      if {[string index [file tail @FILE@] 0] >= 4} {
        set_propagated_clock [all_clocks]
      }
      set_parasitics
      estimate_parasitics -placement

      set cells [get_cells {@PATTERNS@}]
      if {![llength $cells]} {
        error "no cell matches @PATTERNS@"
      }
      set ends [find_timing_paths -through [get_pins -of_objects $cells] -path_delay max \
        -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "no constrained path through @PATTERNS@"
      }

      # data path cells only, back from the endpoint to the launching register's clock pin
      set on_paths {}
      foreach end $ends {
        foreach pin [[$end path] pins] {
          if {[get_property $pin is_port]} {
            break
          }
          set cell [get_cells -of_objects $pin]
          dict set on_paths [get_full_name $cell] [get_property $cell ref_name]
          if {[get_property $pin is_register_clock]} {
            break
          }
        }
      }
      set slvt 0
      dict for {name master} $on_paths {
        if {[vt_of $master] eq "SLVT"} {
          incr slvt
        }
      }
      puts "LOOP [sta::format_time [[lindex $ends 0] slack] 1] [llength $ends] [dict size $on_paths] $slvt"
    } message]} {
      puts "LOOP ERROR $message"
    }
  }]
  if {[catch {exec openroad -exit -no_init -no_splash -threads 2 << $script 2>@1} output]} {
    error "timing run failed: [lrange [split [string trim $output] \n] end-2 end]"
  }
  if {[regexp -line {^LOOP ERROR (.*)$} $output -> message]} {
    error $message
  }
  if {![regexp -line {^LOOP (\S+) (\d+) (\d+) (\d+)$} $output -> slack paths cells slvt]} {
    error "timing run gave no result: [lrange [split [string trim $output] \n] end-2 end]"
  }
  return [list $slack $paths $cells $slvt]
}

# databases
set floorplan_file build/tpa_bank/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_file $::env(FLOORPLAN_ODB)
}
set bank_file build/tpa_bank/6_final.odb
if {[info exists ::env(BANK_ODB)]} {
  set bank_file $::env(BANK_ODB)
}
set top_file build/jadraque_tpa/6_final.odb
if {[info exists ::env(TOP_ODB)]} {
  set top_file $::env(TOP_ODB)
}
set slvt_limit 25.0

# partition utilization at floorplan
# counted as the flow's stage report does: standard cells without taps, fill and decaps, over
# the core less the SRAM footprints
if {[catch {
  set block [open_block $floorplan_file tpa_bank]
  set cell_area 0.0
  set macro_area 0.0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr srams
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$srams != 2 || $cell_area == 0.0} {
    error "$floorplan_file holds $srams SRAMs and $cell_area um2 of standard cells"
  }
  set core [$block getCoreArea]
  set free_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free_area}]
  result bank_utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.1f%%, target 52 +/- 1%% (%.1f um2 of cells in %.1f um2 of core less SRAMs, %s)" \
      $utilization $cell_area $free_area $floorplan_file]
} message]} {
  result bank_utilization 0 "cannot run: $message"
}

# top database
set top_block NULL
if {[catch {
  if {![file exists $top_file]} {
    error "no database $top_file"
  }
  read_db $top_file
  if {[[ord::get_db_block] getName] ne "jadraque_tpa"} {
    error "$top_file does not hold jadraque_tpa"
  }
  set top_block [ord::get_db_block]
} message]} {
  result channel_width 0 "cannot run: $message"
  result top_slvt_share 0 "cannot run: $message"
}

# damage for the negative test
if {$top_block ne "NULL" && [info exists ::env(EDIT)]} {
  if {[catch {source $::env(EDIT)} message]} {
    puts "FAIL setup: $::env(EDIT): $message"
    exit 1
  }
}

# channels of the top
# every gap between neighbours in a column and between a partition and the core edge it faces
# across the channel, at the column's ends and on its outer side
if {$top_block ne "NULL" && [catch {
  set core [$top_block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set columns {west {} east {}}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "tpa_bank"} {
      set box [$inst getBBox]
      set side [expr {[$box xMax] <= $middle_x ? "west" : "east"}]
      dict lappend columns $side [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  if {[llength [dict get $columns west]] != 4 || [llength [dict get $columns east]] != 4} {
    error "partitions by column: [dict map {side banks} $columns {llength $banks}]"
  }

  set gaps {}
  dict for {side banks} $columns {
    set below_top [$core yMin]
    set below_name "core south edge"
    foreach bank [lsort -integer -index 0 $banks] {
      lassign $bank y_min y_max x_min x_max name
      lappend gaps [list [microns $top_block [expr {$y_min - $below_top}]] "$below_name to $name"]
      set below_top $y_max
      set below_name $name
      if {$side eq "west"} {
        lappend gaps [list [microns $top_block [expr {$x_min - [$core xMin]}]] "core west edge to $name"]
      } else {
        lappend gaps [list [microns $top_block [expr {[$core xMax] - $x_max}]] "$name to core east edge"]
      }
    }
    lappend gaps [list [microns $top_block [expr {[$core yMax] - $below_top}]] "$below_name to core north edge"]
  }
  set gaps [lsort -real -index 0 $gaps]
  lassign [lindex $gaps end] widest widest_at
  lassign [lindex $gaps 0] narrowest narrowest_at
  result channel_width [expr {$widest <= 12.0 && $narrowest >= 0.0}] \
    [format "widest %.2f um, limit 12 um (%s), narrowest %.2f um (%s), %d gaps" \
      $widest $widest_at $narrowest $narrowest_at [llength $gaps]]
} message]} {
  result channel_width 0 "cannot run: $message"
}

# slvt share of both levels
if {[catch {
  lassign [slvt_share [open_block $bank_file tpa_bank]] slvt cells
  set share [expr {100.0 * $slvt / $cells}]
  result bank_slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%%, limit %.0f%% (%d of %d cells, %s)" $share $slvt_limit $slvt $cells $bank_file]
} message]} {
  result bank_slvt_share 0 "cannot run: $message"
}

if {$top_block ne "NULL" && [catch {
  lassign [slvt_share $top_block] slvt cells
  set share [expr {100.0 * $slvt / $cells}]
  result top_slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%%, limit %.0f%% (%d of %d cells, %s)" $share $slvt_limit $slvt $cells $top_file]
} message]} {
  result top_slvt_share 0 "cannot run: $message"
}

# slvt share of the two loops
# The cells counted are those on the 100 worst setup paths with distinct endpoints through the
# loop's modules, at SS with the func SDC and placement parasitics. Their slack is only printed,
# because sign-off judges it.
foreach {name design file patterns} [list \
    grant_loop_slvt_share tpa_bank $bank_file {u_grant/*} \
    step_loop_slvt_share jadraque_tpa $top_file {u_walker*/u_step/* u_walker*/u_fetch/u_stepper/*}] {
  if {[catch {
    lassign [loop_paths $design $file $patterns] slack paths cells slvt
    set share [expr {100.0 * $slvt / $cells}]
    result $name [expr {$share <= $slvt_limit}] \
      [format "%.1f%%, limit %.0f%% (%d of %d cells on %d paths through %s, worst slack %s ps, %s)" \
        $share $slvt_limit $slvt $cells $paths $patterns $slack $file]
  } message]} {
    result $name 0 "cannot run: $message"
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
exit 0
