source scripts/flat_design.tcl

# The delay from the assertion (fall) of rst_n to the fall of tess_ready and of every triN_valid,
# through the reset synchronizer's asynchronous clear and the gates at the ports. Sign-off and the
# flat timing leave the timer's preset and clear arcs off, so nothing else times this path. It is
# a figure, with no bar: an assertion closer than this to a rising edge of clk can still meet a
# transfer at that edge (integration notes, Reset). The run fails where a port has no such path.

# constraints
set ::clock_tree_built 1
quiet {read_sdc constraints/jadraque_tpa.func.sdc}
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# damage for the negative test
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set report [open $out_dir/reset_assert_$corner.rpt w]
foreach line $inputs {
  say $line
}
say "reset_assert: rst_n falling to each port falling, at $corner, preset and clear arcs on"
set failures 0
set worst ""
foreach port {tess_ready tri0_valid tri1_valid tri2_valid tri3_valid} {
  set ends [find_timing_paths -fall_from [get_ports rst_n] -fall_to [get_ports $port] \
              -path_delay max -unconstrained -corner $corner]
  if {[llength $ends] != 1} {
    say "FAIL $port: no path from rst_n falling"
    incr failures
    continue
  }
  set points [get_property [lindex $ends 0] points]
  set first [lindex $points 0]
  set last [lindex $points end]
  if {[get_full_name [get_property $first pin]] ne "rst_n"} {
    say "FAIL $port: the path starts at [get_full_name [get_property $first pin]], not rst_n"
    incr failures
    continue
  }
  # arrivals are in the library's time unit, ps in this kit
  set delay [expr {[get_property $last arrival] - [get_property $first arrival]}]
  set through {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[string match u_reset_sync/* [get_full_name $pin]]} {
      lappend through [get_full_name $pin]
    }
  }
  if {![llength $through]} {
    say "FAIL $port: the path from rst_n does not pass the reset synchronizer"
    incr failures
    continue
  }
  say [format "reset_assert %s %.1f ps through %s" $port $delay [join $through " "]]
  if {$worst eq "" || $delay > $worst} {
    set worst $delay
  }
}
close $report
if {$failures} {
  puts "ERROR $failures of 5 ports without a measured path"
  exit 1
}
puts [format "FIGURE reset_assert_max_ps %.1f" $worst]
exit 0
