# Correlation of the global-route estimate with the extracted wires: the figures of one block
# and one corner, written as CSV for scripts/correlation.py.
#
# Run from the repository with BLOCK, FLOW_CORNER (one corner a session), CORR_MODE and CORR_OUT:
#   CORR_MODE=estimate   the global-route database (5_1_global_route), wires estimated from the
#                        global routes with the platform's layer RC (or those of CORR_RC, a Tcl file
#                        of set_layer_rc lines, read after the platform's), and, with CORR_LAYERS,
#                        each net's length
#                        on each routing layer as the estimate counts it
#   CORR_MODE=placement  the clock-tree database (4_cts), wires estimated from placement with the
#                        flow's wire RC per um (set_wire_rc -signal and -clock), as the clock-tree
#                        stage estimates them
#   CORR_MODE=extracted  the detailed-routed database (5_route), which has the same netlist, with
#                        the extraction of its wires (5_2_eco_routed.spef, from the ECO stage)
# Files written to CORR_OUT, each with the mode and the corner in its name:
#   nets     net, clock (1 or 0), loads, wire capacitance (fF), and with CORR_LAYERS the length on
#            each routing layer (um)
#   wires    load pin, net, wire delay (ps, the later of rise and fall of the load's arrival less
#            the driver's), on nets with more than 1 fF of wire
#   ends     endpoint, setup slack and hold slack (ps)
#   clocks   register or macro clock pin, clock arrival (ps, rising edge)
# Any figure that cannot be read stops the run.
source flow/common/session.tcl
# the estimate starts from the platform's RC, whatever RC file the block's settings name
unset -nocomplain ::wire_rc_file

set mode $::env(CORR_MODE)
set out_dir $::env(CORR_OUT)
file mkdir $out_dir
if {[llength $corners] != 1} {
  utl::error FLW 60 "correlation wants one corner a session (FLOW_CORNER), not: $corners"
}
set corner [lindex $corners 0]
set tag ${mode}_$corner

proc corr_rc {} {
  set_parasitics
  if {[info exists ::env(CORR_RC)] && $::env(CORR_RC) ne ""} {
    source $::env(CORR_RC)
  }
}

if {$mode eq "estimate"} {
  load_stage 5_1_global_route
  corr_rc
  estimate_parasitics -global_routing
  time_ports_on_wires
} elseif {$mode eq "placement"} {
  load_stage 4_cts
  corr_rc
  estimate_parasitics -placement
  time_ports_on_wires
} elseif {$mode eq "extracted"} {
  set ::clock_tree_built 1
  read_libraries
  read_db $build_dir/5_route.odb
  set_parasitics
  read_spef -corner $corner $build_dir/5_2_eco_routed.spef
  read_constraints
  set_propagated_clock [all_clocks]
} else {
  utl::error FLW 61 "CORR_MODE must be estimate, placement or extracted, not $mode"
}

set scene [sta::cmd_scene]
set clock_nets {}
foreach dbnet [[ord::get_db_block] getNets] {
  if {[$dbnet getSigType] eq "CLOCK"} {
    dict set clock_nets [$dbnet getName] 1
  }
}

proc wire_fF {net} {
  return [expr {[$net wire_capacitance $::scene max] * 1e15}]
}

set nets [get_nets *]
if {[llength $nets] < 100} {
  utl::error FLW 62 "only [llength $nets] nets found"
}

# each net's length on each routing layer, as the estimate counts it: every layer but one is
# given a negligible capacitance and that one 1 fF/um, so that the estimated wire capacitance in
# fF is the length in um.
set layer_names {}
array set length {}
if {$mode eq "estimate" && [info exists ::env(CORR_LAYERS)]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [string match M* [$layer getName]]} {
      lappend layer_names [$layer getName]
    }
  }
  foreach name $layer_names {
    foreach other $layer_names {
      set_layer_rc -layer $other -capacitance [expr {$other eq $name ? 1.0 : 1e-12}]
    }
    estimate_parasitics -global_routing
    foreach net $nets {
      set length([get_full_name $net],$name) [wire_fF $net]
    }
    puts "correlation: lengths on $name read"
  }
  corr_rc
  estimate_parasitics -global_routing
  time_ports_on_wires
}

set channel [open $out_dir/nets_$tag.csv w]
puts $channel [join [concat {net clock loads wire_fF} [lmap name $layer_names {string cat L_ $name}]] ,]
set wire_nets {}
foreach net $nets {
  set name [get_full_name $net]
  set loads 0
  set drivers {}
  set load_pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend load_pins $pin
    }
  }
  set cap [wire_fF $net]
  set row [list $name [dict exists $clock_nets $name] [llength $load_pins] [format %.4f $cap]]
  foreach layer $layer_names {
    lappend row [format %.3f $length($name,$layer)]
  }
  puts $channel [join $row ,]
  if {$cap > 1.0 && [llength $drivers] == 1 && [llength $load_pins]} {
    lappend wire_nets $name [lindex $drivers 0] $load_pins
  }
}
close $channel

# an arrival that is not a finite number (a pin that no clock reaches) is returned empty
proc arrival_ps {pin} {
  set found {}
  foreach transition {rise fall} {
    set value [get_property $pin arrival_max_$transition]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      return {"" ""}
    }
    lappend found $value
  }
  return $found
}

set channel [open $out_dir/wires_$tag.csv w]
puts $channel "pin,net,wire_ps"
set count 0
foreach {name driver load_pins} $wire_nets {
  lassign [arrival_ps $driver] driver_rise driver_fall
  if {![string is double -strict $driver_rise] || ![string is double -strict $driver_fall]} {
    continue
  }
  foreach pin $load_pins {
    lassign [arrival_ps $pin] rise fall
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      continue
    }
    set delay [expr {max($rise - $driver_rise, $fall - $driver_fall)}]
    puts $channel "[get_full_name $pin],$name,[format %.3f $delay]"
    incr count
  }
}
close $channel
if {!$count} {
  utl::error FLW 63 "no wire delay was read"
}

set channel [open $out_dir/ends_$tag.csv w]
puts $channel "endpoint,setup_ps,hold_ps"
set count 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    continue
  }
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    continue
  }
  puts $channel "$name,[format %.3f $setup],[format %.3f $hold]"
  incr count
}
close $channel
if {!$count} {
  utl::error FLW 64 "no endpoint slack was read"
}

set channel [open $out_dir/clocks_$tag.csv w]
puts $channel "pin,arrival_ps"
set count 0
set clock_pins [all_registers -clock_pins]
# the SRAMs' and the partitions' clock pins, all named clk
foreach inst [macro_instances] {
  lappend clock_pins {*}[get_pins -quiet [$inst getName]/clk]
}
foreach pin $clock_pins {
  set rise [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise]} {
    continue
  }
  puts $channel "[get_full_name $pin],[format %.3f $rise]"
  incr count
}
close $channel
if {!$count} {
  utl::error FLW 65 "no clock arrival was read"
}
puts "correlation: $tag written to $out_dir"
exit
