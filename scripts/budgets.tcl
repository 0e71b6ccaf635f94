source scripts/flat_design.tcl

# setup at the slow corner, hold at the fast one
if {![dict exists {ss max ff min} $corner]} {
  stop "budgets are checked for setup at ss and for hold at ff, not at $corner"
}
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]

# constraints
set ::clock_tree_built 1
quiet {read_sdc constraints/jadraque_tpa.func.sdc}
set_propagated_clock [all_clocks]

# budgets
# every port delay of the partition's own constraints is a budget, grouped as the file groups
# its ports. A line that sets a port delay and cannot be read stops the run.
set budget_sdc [setting BUDGET_SDC constraints/tpa_bank.func.sdc]
if {![file readable $budget_sdc]} {
  stop "cannot read $budget_sdc"
}
set channel [open $budget_sdc]
set lines [split [read $channel] "\n"]
close $channel

set period ""
set uncertainty {}
set budgets {}
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^create_clock\s.*-period\s+([0-9.]+)} $line -> value]} {
    if {$period ne ""} {
      stop "$budget_sdc defines more than one clock"
    }
    set period $value
  } elseif {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s} $line -> which value]} {
    dict set uncertainty $which $value
  } elseif {[regexp {^set_(input|output)_delay\s} $line]} {
    if {![regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]$} \
          $line -> direction bound value ports]} {
      stop "cannot read the budget in: $line"
    }
    set ports [string trim $ports "{}"]
    if {[dict exists $budgets $ports direction] && [dict get $budgets $ports direction] ne $direction} {
      stop "$ports has both input and output delays in $budget_sdc"
    }
    dict set budgets $ports direction $direction
    dict set budgets $ports $bound $value
  }
}
if {$period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
  stop "$budget_sdc gives no period or no setup and hold uncertainty"
}
if {![dict size $budgets]} {
  stop "$budget_sdc sets no port delay"
}
dict for {ports budget} $budgets {
  if {![dict exists $budget max] || ![dict exists $budget min]} {
    stop "$ports has no [expr {[dict exists $budget max] ? "minimum" : "maximum"}] delay in $budget_sdc"
  }
}

# damage for the negative test
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

# pins where the budget is split
# the net that crosses a partition pin counts with the side that drives it, so the split is
# taken at the loads on the other side: inside the partition for an input, and at the top's
# cells or ports, or inside a partition that the net enters, for an output.
proc loads_below {net skip} {
  set found {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $skip} {
      continue
    }
    if {[$pin is_hierarchical]} {
      set term [$pin term]
      if {$term ne "NULL" && [$term net] ne "NULL"} {
        lappend found {*}[loads_below [$term net] NULL]
      }
    } elseif {[$pin is_leaf] && [$pin is_load]} {
      lappend found $pin
    }
  }
  $pins finish
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set pin [[$terms next] pin]
    if {[$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend found $pin
    }
  }
  $terms finish
  return $found
}

proc split_pins {pin direction} {
  if {$direction eq "input"} {
    set term [$pin term]
    if {$term eq "NULL" || [$term net] eq "NULL"} {
      return {}
    }
    return [loads_below [$term net] NULL]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  return [loads_below $net $pin]
}

# reference arrival of each partition
# the partition's delays count from its registers' mean clock arrival (at_mean_arrival), so
# here they count from the mean over the copy's flops. As in the partition's own checks, the
# late mean serves a setup launch and a hold capture, and the early mean the other two. SRAMs
# and clock gates are left out, as at_mean_arrival leaves them.
# The partition's own timing starts its clock at its clock pin and cannot see the top's trunk,
# whose on-chip variation the top's own timing charges to the top, since its view times every
# port against the clock pin's late arrival for one check and its early one for the other. So
# each mean is taken inside the partition, from the clock pin, and the clock pin's arrival is
# added on the other side: the late mean inside from the early pin, and the early mean inside
# from the late pin.
proc clock_arrival {pin which} {
  set arrival [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    return ""
  }
  return $arrival
}

set late {}
set early {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set bank [lindex [split $name /] 0]
  if {$bank ni $banks} {
    continue
  }
  set cell [get_property [$pin instance] ref_name]
  if {$cell eq "fakeregfile_128x64" || [string match ICG* $cell]} {
    continue
  }
  set max [clock_arrival $pin max]
  set min [clock_arrival $pin min]
  if {$max eq "" || $min eq ""} {
    stop "no clock arrival at $name"
  }
  dict lappend late $bank $max
  dict lappend early $bank $min
}
set references {}
set clock_pins {}
foreach bank $banks {
  if {![dict exists $late $bank]} {
    stop "no flops found in $bank"
  }
  # the clock pin is hierarchical and has no arrival of its own, so it is read at the first
  # cells that its net reaches inside the partition, a wire of a few um from it.
  set pin_late {}
  set pin_early {}
  foreach load [split_pins [get_pins $bank/clk] input] {
    set max [clock_arrival $load max]
    set min [clock_arrival $load min]
    if {$max eq "" || $min eq ""} {
      stop "no clock arrival at [get_full_name $load]"
    }
    lappend pin_late $max
    lappend pin_early $min
  }
  if {![llength $pin_late]} {
    stop "the clock pin of $bank reaches no cell"
  }
  set pin_late [expr {[tcl::mathop::+ {*}$pin_late] / [llength $pin_late]}]
  set pin_early [expr {[tcl::mathop::+ {*}$pin_early] / [llength $pin_early]}]
  dict set clock_pins $bank [list $pin_late $pin_early]
  set mean_late [expr {[tcl::mathop::+ {*}[dict get $late $bank]] / [llength [dict get $late $bank]]}]
  set mean_early [expr {[tcl::mathop::+ {*}[dict get $early $bank]] / [llength [dict get $early $bank]]}]
  dict set references $bank max [expr {$mean_late - $pin_late + $pin_early}]
  dict set references $bank min [expr {$mean_early - $pin_early + $pin_late}]
}

proc property_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# margins on each side of the split
# the split lies at the budget's time, so the two sides' margins add up to the flat slack.
# Clock uncertainty is the partition's, as its constraints apply it.
proc margins {pin direction budget reference} {
  global side period uncertainty
  set found {}
  foreach transition {rise fall} {
    set arrival [property_value $pin arrival_${side}_$transition]
    set slack [property_value $pin slack_${side}_$transition]
    if {$arrival eq "" || $slack eq ""} {
      continue
    }
    if {$side eq "max"} {
      set required [expr {$arrival + $slack}]
      if {$direction eq "input"} {
        set split [expr {[dict get $reference max] + [dict get $budget max]}]
        set top [expr {$split - $arrival}]
        set partition [expr {$required - $split}]
      } else {
        set split [expr {$period + [dict get $reference min] - [dict get $uncertainty setup] - [dict get $budget max]}]
        set top [expr {$required - $split}]
        set partition [expr {$split - $arrival}]
      }
    } else {
      set required [expr {$arrival - $slack}]
      if {$direction eq "input"} {
        set split [expr {[dict get $reference min] + [dict get $budget min]}]
        set top [expr {$arrival - $split}]
        set partition [expr {$split - $required}]
      } else {
        set split [expr {[dict get $reference max] + [dict get $uncertainty hold] - [dict get $budget min]}]
        set top [expr {$split - $required}]
        set partition [expr {$arrival - $split}]
      }
    }
    lappend found [list $slack $top $partition]
  }
  return $found
}

# worst of each group in each partition
set results {}
set held {}
set unloaded {}
foreach bank $banks {
  set covered {}
  dict for {ports budget} $budgets {
    set direction [dict get $budget direction]
    set pins {}
    foreach pattern $ports {
      set matched [get_pins -quiet $bank/$pattern]
      if {![llength $matched]} {
        stop "$bank/$pattern matches no pin"
      }
      lappend pins {*}$matched
    }
    foreach pin $pins {
      dict set covered [get_full_name $pin] 1
    }
    set worst [dict create slack {} top {} partition {} timed 0]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne $direction} {
        stop "$name is not an $direction of the partition"
      }
      set loads [split_pins $pin $direction]
      if {![llength $loads]} {
        lappend unloaded $name
        continue
      }
      set constant 0
      set timed 0
      foreach load $loads {
        if {[sta::pin_sim_logic_value $load] in {0 1}} {
          set constant 1
          continue
        }
        foreach found [margins $load $direction $budget [dict get $references $bank]] {
          set timed 1
          foreach key {slack top partition} value $found {
            set best [dict get $worst $key]
            if {$best eq "" || $value < [lindex $best 0]} {
              dict set worst $key [list $value [get_full_name $load]]
            }
          }
        }
      }
      if {$timed} {
        dict incr worst timed
      } elseif {$constant} {
        lappend held $name
      } else {
        stop "no constrained $check path through $name"
      }
    }
    dict set worst pins [llength $pins]
    dict set results $ports $bank $worst
  }
  set missing {}
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {$name ne "$bank/clk" && ![dict exists $covered $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    stop "[llength $missing] pins of $bank have no budget, first [lrange $missing 0 9]"
  }
}

# report
set name budgets_$corner
set report [open $out_dir/$name.rpt w]
set failures 0
foreach line $inputs {
  puts $report $line
}
foreach note $notes {
  say "note: $note"
}
if {[llength $held]} {
  say "note: [llength $held] partition pins held constant in func, not timed: [lrange $held 0 9][expr {[llength $held] > 10 ? " ..." : ""}]"
}
if {[llength $unloaded]} {
  say "note: [llength $unloaded] partition pins whose net reaches no load: [lrange $unloaded 0 9][expr {[llength $unloaded] > 10 ? " ..." : ""}]"
}
say "budgets at $corner, $check in func, split at each partition's mean flop clock inside it with the clock pin's arrival of the other side, late and early in ps:"
say [join [lmap bank $banks {format "%s %.1f %.1f" $bank {*}[dict values [dict get $references $bank]]}] ", "]
say "clock pin arrival, late and early in ps:"
say [join [lmap bank $banks {format "%s %.1f %.1f" $bank {*}[dict get $clock_pins $bank]}] ", "]
say ""

set header [format "%-38s %-6s %5s %5s" group dir top part]
foreach bank $banks {
  append header [format " %8s" $bank]
}
foreach {key title} {slack "flat slack, ps" top "margin in the top's share, ps" partition "margin in the partition's share, ps"} {
  say $title
  say $header
  dict for {ports budget} $budgets {
    set direction [dict get $budget direction]
    set top [dict get $budget $side]
    set inside [expr {$side eq "max" ? [format %g [expr {$period - $top}]] : "-"}]
    set row [format "%-38s %-6s %5s %5s" $ports [string range $direction 0 2] [format %g $top] $inside]
    foreach bank $banks {
      set worst [dict get $results $ports $bank $key]
      if {$worst eq ""} {
        append row [format " %8s" none]
      } else {
        append row [format " %8.1f" [lindex $worst 0]]
      }
    }
    say $row
  }
  say ""
}

set csv [open $out_dir/$name.csv w]
puts $csv "group,direction,check,corner,top_ps,partition_ps,instance,reference_ps,pins,timed,flat_slack_ps,top_margin_ps,partition_margin_ps,worst_load"
dict for {ports budget} $budgets {
  set direction [dict get $budget direction]
  set top [format %g [dict get $budget $side]]
  set inside [expr {$side eq "max" ? [format %g [expr {$period - $top}]] : ""}]
  foreach bank $banks {
    set worst [dict get $results $ports $bank]
    set reference [dict get $references $bank $side]
    if {![dict get $worst timed]} {
      result "$bank $ports $check" 0 "none of its [dict get $worst pins] pins is timed"
      puts $csv [join [list $ports $direction $check $corner $top $inside $bank [format %.1f $reference] \
        [dict get $worst pins] 0 "" "" "" ""] ,]
      continue
    }
    lassign [dict get $worst slack] slack slack_pin
    lassign [dict get $worst top] top_margin top_pin
    lassign [dict get $worst partition] inside_margin inside_pin
    puts $csv [join [list $ports $direction $check $corner $top $inside $bank [format %.1f $reference] \
      [dict get $worst pins] [dict get $worst timed] [format %.1f $slack] [format %.1f $top_margin] \
      [format %.1f $inside_margin] $slack_pin] ,]
    if {$side eq "max"} {
      set over "over its %s ps by %.1f"
    } else {
      set over "%s ps minimum delay missed by %.1f"
    }
    if {$top_margin < 0} {
      result "$bank $ports $check" 0 [format "top $over at %s, flat slack %.1f" \
        $top [expr {-$top_margin}] $top_pin $slack]
    }
    if {$inside_margin < 0} {
      result "$bank $ports $check" 0 [format "partition $over at %s, flat slack %.1f" \
        [expr {$side eq "max" ? $inside : $top}] [expr {-$inside_margin}] $inside_pin $slack]
    }
  }
}
close $csv

dict for {ports budget} $budgets {
  set worst ""
  foreach bank $banks {
    set found [dict get $results $ports $bank slack]
    if {$found ne "" && ($worst eq "" || [lindex $found 0] < [lindex $worst 0])} {
      set worst $found
    }
  }
  if {$worst ne ""} {
    say [format "group %s: worst flat %s slack %.1f at %s" $ports $check {*}$worst]
  }
}
if {!$failures} {
  say "PASS budgets $check at $corner: every group of every partition within its budget"
}

close $report
exit [expr {$failures > 0}]
