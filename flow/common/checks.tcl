proc check_constraints {} {
  if {![check_setup -verbose]} {
    utl::error FLW 2 "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::error FLW 3 "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 6 "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::error FLW 7 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# legal placements only, since a cell off its row touches no rail
proc check_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# the SE pin of every clock gate from synthesis reaches the scan enable port through buffers only
proc check_clock_gate_enables {enable_port} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *clock_gate_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $enable_port] < 0} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 10 "clock gate [$inst getName] is not enabled by $enable_port in shift"
    }
    incr count
  }
  puts "scan: $count clock gates enabled by $enable_port"
}
