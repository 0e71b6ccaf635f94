source flow/common/session.tcl

set view $::env(FLOW_VIEW)

# layout picture
if {$view eq "image"} {
  set image $build_dir/${design}_$::env(FLOW_IMAGE).png
  read_db $build_dir/$::env(FLOW_SOURCE).odb
  save_image -resolution 0.12 -display_option {Nets/* false} -display_option {Misc/Instances/Names false} $image
  if {![file exists $image]} {
    utl::error FLW 9 "no image was written"
  }
  exit
}

# netlist without physical cells
if {$view eq "netlist"} {
  read_db $build_dir/$::env(FLOW_SOURCE).odb
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L} \
    $build_dir/$::env(FLOW_SOURCE).v
  exit
}

# abstract
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir
if {$view eq "lef"} {
  read_db $build_dir/$::env(FLOW_SOURCE).odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# timing model, one corner in this session
# write_timing_model would add the driving cells' delay to every arc, so they are left out.
rename set_driving_cell ::flow_set_driving_cell
proc set_driving_cell {args} {}
# the views carry the SDC's constraints alone, without those a block adds for its own stages.
if {[llength [info procs ::flow_constraints]] > 0} {
  rename ::flow_constraints {}
}
load_stage $::env(FLOW_SOURCE)
if {$::env(FLOW_SOURCE) eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
time_ports_on_wires
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design $view_dir/${design}_$corners.lib

# the mean register clock inside the block, late and early, at which the top's stages place the
# block's port budgets (the top's flow_constraints). It is counted as make budgets counts it:
# from the arrival at the first cells that the clock pin's net reaches, with the clock pin driven
# by the SDC's driving cell, which the view itself leaves out. As at_mean_arrival does, SRAMs and
# clock gates are left out.
flow_set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
set pin_late {}
set pin_early {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  lappend pin_late [get_property $pin arrival_max_rise]
  lappend pin_early [get_property $pin arrival_min_rise]
}
if {![llength $pin_late]} {
  utl::error FLW 16 "the clock pin reaches no cell"
}
set pin_late [expr {[tcl::mathop::+ {*}$pin_late] / [llength $pin_late]}]
set pin_early [expr {[tcl::mathop::+ {*}$pin_early] / [llength $pin_early]}]
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeregfile* $cell] || [string match ICG* $cell]} {
    continue
  }
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min]
      || abs($max) > 1e9 || abs($min) > 1e9} {
    utl::error FLW 14 "no clock arrival at [get_full_name $pin]"
  }
  lappend late $max
  lappend early $min
}
if {![llength $late]} {
  utl::error FLW 15 "no register clock pin found"
}
set clock_file $view_dir/${design}_${corners}_clock.tcl
set channel [open $clock_file w]
puts $channel "# written by flow/stages/views.tcl: the mean register clock inside $design at $corners,"
puts $channel "# from the first cells on its clock pin's net, over [llength $late] registers, in ps"
puts $channel [format "set partition_clock {late %.1f early %.1f}" \
  [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $pin_late}] \
  [expr {[tcl::mathop::+ {*}$early] / [llength $early] - $pin_early}]]
close $channel

# limits at the pins
# the partition is closed for inputs no slower than its setting view_input_slew and for outputs
# loaded with no more than its SDC's set_load -max, so the view states both as the pins'
# max_transition and max_capacitance, and the top's repair and sign-off hold its nets to them.
# Without them the top drove the partition's inputs at up to 656 ps at placement against the
# kit's 320 ps, which no check saw. A constraint line that cannot be read stops the view.
if {![info exists view_input_slew]} {
  utl::error FLW 10 "the block's settings give no view_input_slew"
}
set input_slew $view_input_slew
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set_load -max ([0-9.]+) \[all_outputs\]$} $sdc_text -> output_load]} {
  utl::error FLW 11 "$sdc_file gives no set_load -max for \[all_outputs\]"
}
set view_file $view_dir/${design}_$corners.lib
set channel [open $view_file]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set pin ""
set limited 0
set pin_limited 0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^"\)]+)"?\)} $line -> name]} {
    set pin $name
  }
  lappend written $line
  if {[regexp {^(\s*)direction : (input|output);$} $line -> indent direction]} {
    if {$direction eq "input" && $pin ne "clk"} {
      set pin_slew $input_slew
      if {[info exists view_pin_slews] && [dict exists $view_pin_slews $pin]} {
        set pin_slew [dict get $view_pin_slews $pin]
        incr pin_limited
      }
      lappend written "${indent}max_transition : $pin_slew;"
      incr limited
    } elseif {$direction eq "output"} {
      lappend written "${indent}max_capacitance : $output_load;"
      incr limited
    }
  }
}
if {[info exists view_pin_slews] && $pin_limited != [dict size $view_pin_slews]} {
  utl::error FLW 13 "the view_pin_slews setting names [dict size $view_pin_slews] pins, of which $pin_limited are inputs of the view"
}
if {$limited == 0} {
  utl::error FLW 12 "no pin of $view_file was given a limit"
}
set channel [open $view_file.tmp w]
puts -nonewline $channel [join $written "\n"]
close $channel
file rename -force $view_file.tmp $view_file
puts "view: $limited pins limited, inputs to $input_slew ps and outputs to $output_load fF"
