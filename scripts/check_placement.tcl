set failures 0

proc result {name passed detail} {
  global failures
  set detail [string trim $detail]
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# level and database
foreach name {DESIGN ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set design $::env(DESIGN)
if {$design ni {tpa_bank jadraque_tpa}} {
  puts "FAIL setup: no targets for $design"
  exit 1
}
if {[catch {read_db $::env(ODB)} message]} {
  puts "FAIL setup: cannot read $::env(ODB) ($message)"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  puts "FAIL setup: $::env(ODB) does not hold $design"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings
# The level's setup file is read in an interpreter of its own, so that its names cannot
# replace the ones used here.
set settings [interp create]
$settings eval [list set ::env(BLOCK) $design]
if {[catch {
  $settings eval {source flow/common/platform.tcl}
  $settings eval [list source flow/$design/setup.tcl]
} message]} {
  puts "FAIL setup: flow settings of $design: $message"
  exit 1
}

# damage for the negative test
if {[info exists ::env(EDIT)]} {
  if {[catch {source $::env(EDIT)} message]} {
    puts "FAIL setup: $::env(EDIT): $message"
    exit 1
  }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization at floorplan
# The standard-cell area is taken from the synthesized netlist, since scan, taps and repair
# have grown the placed one.
if {$design eq "tpa_bank"} {
  set target 52.0
  set tolerance 2.0
  if {[catch {
    set synth_file [file join [file dirname $::env(ODB)] 1_synth.v]
    if {[info exists ::env(SYNTH)]} {
      set synth_file $::env(SYNTH)
    }
    set channel [open $synth_file]
    set netlist [read $channel]
    close $channel
    set cell_area 0.0
    foreach {line master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} $netlist] {
      set lef_master [[ord::get_db] findMaster $master]
      if {$lef_master eq "NULL"} {
        error "$master is not in the database's libraries"
      }
      set cell_area [expr {$cell_area + [microns [$lef_master getWidth]] * [microns [$lef_master getHeight]]}]
    }
    if {$cell_area == 0.0} {
      error "$synth_file holds no standard cell"
    }
    set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    foreach inst $macros {
      set box [$inst getBBox]
      set free_area [expr {$free_area - [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set setting [expr {100.0 * [$settings eval {set core_utilization}]}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set passed [expr {abs($utilization - $target) <= $tolerance && abs($setting - $target) <= $tolerance}]
    result utilization $passed [format "%.1f%% of the core less the SRAMs (%.0f of %.0f um2), setting %.0f%%, target %.0f +/- %.0f" \
      $utilization $cell_area $free_area $setting $target $tolerance]
  } message]} {
    result utilization 0 "cannot run: $message"
  }
}

# keep-outs around macros
# Rows must stop short of every macro by the halo, since the legalizer places cells only on
# rows. Cells are held to it as well once they stand on rows, which they do not yet after
# global placement.
if {[catch {
  set halo_x [$settings eval {set halo_x}]
  set halo_y [$settings eval {set halo_y}]
  if {!($halo_x > 0 && $halo_y > 0)} {
    error "the flow's halo is {$halo_x $halo_y} um"
  }
  if {![llength $macros]} {
    error "no macro is placed"
  }
  set dbu [$block getDbUnitsPerMicron]
  set rings {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend rings [list [$macro getName] \
      [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }

  set intruders {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach ring $rings {
      lassign $ring name x_min y_min x_max y_max
      if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        lappend intruders "row [$row getName] at $name"
      }
    }
  }

  set row_origins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_origins [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set legal 1
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set on_row 0
    if {[dict exists $row_origins $y]} {
      foreach span [dict get $row_origins $y] {
        lassign $span row_x_min row_x_max site_width
        if {$x >= $row_x_min && $x < $row_x_max && ($x - $row_x_min) % $site_width == 0} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      set legal 0
      break
    }
  }
  if {$legal} {
    foreach inst $cells {
      set box [$inst getBBox]
      foreach ring $rings {
        lassign $ring name x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
          lappend intruders "[$inst getName] at $name"
        }
      }
    }
  }
  set judged [expr {$legal ? "rows and cells" : "rows (cells not yet legalized)"}]
  result keep_outs [expr {![llength $intruders]}] \
    "$judged clear of {$halo_x $halo_y} um around [llength $macros] macros, [llength $intruders] inside [lrange $intruders 0 4]"
} message]} {
  result keep_outs 0 "cannot run: $message"
}

# pin sides
if {$design eq "tpa_bank"} {
  set sides {* east}
} else {
  set sides {tess_* north clk north tri* south}
}
if {[catch {
  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq ""} {
      continue
    }
    incr counted
    set found {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] >= [$die xMax]} {
          lappend found east
        } elseif {[$box xMin] <= [$die xMin]} {
          lappend found west
        } elseif {[$box yMax] >= [$die yMax]} {
          lappend found north
        } elseif {[$box yMin] <= [$die yMin]} {
          lappend found south
        } else {
          lappend found inside
        }
      }
    }
    if {[lsort -unique $found] ne $wanted} {
      lappend misplaced "$name ([join [lsort -unique $found] /])"
    }
  }
  if {!$counted} {
    error "no port matches $sides"
  }
  result pin_sides [expr {![llength $misplaced]}] \
    "[llength $misplaced] of $counted ports off their edge ($sides) [lrange $misplaced 0 4]"
} message]} {
  result pin_sides 0 "cannot run: $message"
}

# macro orientation
if {[catch {
  set wrong {}
  if {$design eq "tpa_bank"} {
    # SRAMs stand on the west edge, stacked or side by side, mirrored so that their pins face
    # the logic. The westmost one touches the edge and a pair side by side spans under 25 um.
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    set span [expr {25 * [$block getDbUnitsPerMicron]}]
    set srams 0
    set westmost {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne [$settings eval {set sram_cell}]} {
        continue
      }
      incr srams
      set box [$macro getBBox]
      set pin_box [[$macro findITerm rdata_out\[0\]] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$westmost eq "" || [$box xMin] < $westmost} {
        set westmost [$box xMin]
      }
      if {[$macro getOrient] ne "MY" || [$box xMax] - [$core xMin] > $span || $pin_x <= $middle_x} {
        lappend wrong [format "%s %s at x %.2f um" [$macro getName] [$macro getOrient] [microns [$box xMin]]]
      }
    }
    set expected "2 SRAMs MY on the core's west edge (the first within 5 um, both within 25 um), pins east"
    if {$srams != 2} {
      lappend wrong "$srams SRAMs"
    } elseif {$westmost - [$core xMin] > $reach} {
      lappend wrong [format "westmost SRAM at x %.2f um" [microns $westmost]]
    }
  } else {
    # Partitions left of the die's middle stand R0, those right of it MY, so every crossbar edge faces the band.
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set banks {left 0 right 0}
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne "tpa_bank"} {
        continue
      }
      set box [$macro getBBox]
      if {[$box xMax] <= $middle_x} {
        set column left
        set orient R0
      } else {
        set column right
        set orient MY
      }
      dict incr banks $column
      if {[$macro getOrient] ne $orient} {
        lappend wrong "[$macro getName] [$macro getOrient] in the $column column"
      }
    }
    set expected "4 partitions R0 left of the middle, 4 MY right of it"
    if {$banks ne {left 4 right 4}} {
      lappend wrong "columns $banks"
    }
  }
  result macro_orientation [expr {![llength $wrong]}] "$expected [join $wrong {, }]"
} message]} {
  result macro_orientation 0 "cannot run: $message"
}

# scan flops and chains
# Every chain is traced back from its scan_out port through scan flops, buffers, inverters
# and the partitions' own chains to a scan_in port.
if {$design eq "tpa_bank"} {
  set chains_wanted 4
} else {
  set chains_wanted 16
}
if {[catch {
  set scan_flops 0
  set plain_flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
    } elseif {[string match DFFH* $master] || [string match DFFL* $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  result scan_flops [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
    "$scan_flops scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

  set stitched 0
  set on_chains 0
  set broken {}
  for {set chain 0} {$chain < $chains_wanted} {incr chain} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    if {$bterm eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    set flops 0
    set passes {}
    set start ""
    set steps 0
    while {$net ne "NULL" && $start eq "" && [incr steps] < 100000} {
      foreach source [$net getBTerms] {
        if {[$source getIoType] eq "INPUT"} {
          set start [$source getName]
        }
      }
      if {$start ne ""} {
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set pin [[$driver getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
        lappend passes "[$inst getName]:$index"
        set net [[$inst findITerm scan_in\[$index\]] getNet]
      } elseif {[string match SDF* [$master getName]]} {
        incr flops
        set net [[$inst findITerm SI] getNet]
      } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        if {[llength $inputs] != 1} {
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
    }
    set wanted_passes {}
    if {$design eq "jadraque_tpa"} {
      set bank [expr {$chain % 8}]
      set first [expr {2 * ($chain / 8)}]
      set wanted_passes [list u_bank$bank:[expr {$first + 1}] u_bank$bank:$first]
    }
    if {$start eq "scan_in\[$chain\]" && $flops > 0 && $passes eq $wanted_passes} {
      incr stitched
      incr on_chains $flops
    } else {
      lappend broken "scan_out\[$chain\] from '$start' over $flops flops [join $passes { }]"
    }
  }
  set passed [expr {$stitched == $chains_wanted && $on_chains == $scan_flops}]
  result scan_chains $passed \
    "$stitched of $chains_wanted chains stitched, $on_chains of $scan_flops scan flops on them [lrange $broken 0 3]"
} message]} {
  result scan_chains 0 "cannot run: $message"
}

# routing layers
if {$design eq "tpa_bank"} {
  set top_layer M6
  set supply_layer M6
} else {
  set top_layer M7
  set supply_layer M9
}
if {[catch {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  set min_layer [$settings eval {set min_layer}]
  set max_layer [$settings eval {set max_layer}]
  set min_level [[$tech findLayer $min_layer] getRoutingLevel]
  set above {}
  if {$max_layer ne $top_layer || $min_level < 1 || $min_level > $top_level} {
    lappend above "setting $min_layer to $max_layer"
  }
  foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
          lappend above "[$net getName] strap on [$layer getName]"
          break
        }
      }
    }
  }
  set above [lsort -unique $above]
  result routing_layers [expr {![llength $above]}] \
    "signals M1 to $top_layer, supply to $supply_layer, [llength $above] found outside [lrange $above 0 4]"
} message]} {
  result routing_layers 0 "cannot run: $message"
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
exit 0
