set design jadraque_tpa

# the top's stages start beside the partition's sign-off, so the top takes 13 of the machine's
# 15 cores. Each block's results repeat exactly at its own thread count.
set thread_count 13
set sdc_file constraints/jadraque_tpa.func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}

# synthesis
set rtl_files [lsort [glob rtl/*.v]]
set black_boxes {tpa_bank}
set clock_period_ps 1000

# partition views
# the views of the routed partition. Those of its clock-tree stage blocked less of the die at
# its north and south edges than the routed partition's wires take, so the top's router could
# have run its wires over theirs.
set extra_lefs [list build/tpa_bank/views/tpa_bank.lef]
proc extra_libraries {corner} {
  return [list build/tpa_bank/views/tpa_bank_$corner.lib]
}

# buffers at the partitions' return outputs
# the crossbar sits in the middle of the band, and each partition's return outputs run to it
# across the band. In flow run 29 the top's wire from u_bank7's output buffer to
# u_crossbar/_2208_/A2 took 27.1 ps at SS, and the budget check, which counts that net with the
# partition that drives it, found the partition over its 240 ps share of rt_* on all eight
# partitions, by 9.6 to 26.5 ps, while the partition's own timing met it. Each return output
# therefore gets a buffer at its pin, the partition's own output cell (BUFx8), and the wire to
# the crossbar becomes the top's.
set partition_output_buffers {rt_* BUFx8_ASAP7_75t_L}

# floorplan
# the walkers' reorder buffers and the crossbar crowd the middle of the band, where global
# routing overflowed with the band at 56%.
set core_utilization 0.42
set halo_x 1.08
set halo_y 1.08
set min_layer M1
set max_layer M7

# routing
# up to eight detailed-routing passes. In run 13 the first took 49 minutes and the second 69 on
# 8 threads; the later ones work only where violations remain, and six left 29.
set route_iterations 7

# estimate
# global route estimates the wires with each layer's RC fitted to the extraction of flow run 31's
# routed top (wire_rc.tcl, written by scripts/correlation.py). With the platform's RC the
# estimate had put the endpoints under 100 ps of extracted setup slack a median 45.2 ps above
# their extracted slack (95th percentile 65.1 ps), and nets of 25 um and over extracted at up to
# 1.56 times their estimated capacitance (99th percentile); with the fitted RC, 4.1 ps (27.8 ps)
# and 1.22 (runs/correlation.rst, Flow run 31: correlation). The estimate from placement keeps the
# flow's RC per um: fitted the same way, its clock RC put the tree 67 to 98 ps later than
# extracted, where M5's put it 9 to 19 ps later.
set wire_rc_file flow/jadraque_tpa/wire_rc.tcl

# repair margins, each the residual error of its stage's estimate against the extracted wires of
# flow run 31 plus a guard band (runs/correlation.rst, Flow run 31: margins)
# global route, setup: the 95th percentile of estimated less extracted slack over endpoints under
# 100 ps, 27.8 ps with the fitted RC, plus 5 ps. The ECO stage mends the rest on the extracted
# wires. (It was 40 ps, set against the platform's RC, whose 95th percentile was 65.1 ps.)
set grt_setup_margin 33
# global route, slew and capacitance: nets of 25 um and over came out at up to 1.218 times the
# fitted estimate's capacitance (99th percentile), plus 3 points. The ECO stage cannot mend
# capacitance. (They were 35%, set when the platform's RC put the 99th percentile at 1.56.)
set grt_slew_margin 25
set grt_cap_margin 25

# global route, hold: the 99.9th percentile of estimated less extracted hold slack at FF over
# endpoints under 50 ps, 14.6 ps with the fitted RC, plus 5 ps, since the ECO stage adds no hold
# buffer. The margin stays at 20 ps: its earlier reason, one scan hop at -0.9 ps in flow run 25b
# after a repair at 10 ps, is replaced by this one.
set grt_hold_margin 20

# placement and clock tree, slew and capacitance: the estimate from placement put nets of 25 um
# and over at up to 1.20 times their extracted capacitance for four nets in five (80th
# percentile), with no guard band, since global route repairs every net again on its own estimate
# with the margin above.
set place_slew_margin 20
set place_cap_margin 20
set cts_slew_margin 20
set cts_cap_margin 20
# clock tree, hold: the 95th percentile of the clock-tree stage's estimated less extracted hold
# slack over endpoints under 50 ps, 6.0 ps, with no guard band, since global route repairs hold
# again with its own margin. Setup after the tree is repaired to 0 and then 5 ps (cts.tcl): the
# stage's estimate spreads from -22.8 to +56.3 ps about the extracted slack (5th to 95th
# percentile), wider than any margin it could carry, and global route repairs setup again.
set cts_hold_margin 6

# port groups whose paths the global-route stage reports before and after the SDC is read again
set port_groups {scan_in {scan_in*} tess {tess_*} tri {tri*}}

# ECO
# on the extracted wires, setup is repaired once more by exchanging cells for their faster-Vt
# twins, which have the same outline and pins, so that no wire is routed again.
set eco_setup_margin 10
set eco_slvt_share 20
set supply_pin_layer M9

# placement
# repair counts the partitions into the utilization. 91% of the core leaves the band at
# about 85%.
set place_utilization 91
set repair_utilization 91
set place_density 0.55
set place_options {-routability_driven}

# output buffers: the SDC loads the outputs with 5 to 10 fF and sets no slew limit of its own
# on them, so the kit's smallest buffer serves.
set output_buffer_cell BUFx2_ASAP7_75t_L
set scan_chains 16

# partition ports at their budgets
# The top is signed off against the partition's view, in which an output arrives when the
# partition's layout makes it arrive. On flow run 31 u_bank3's return outputs arrived 35.0 ps
# before the split of their budget, the top's repair stopped with its own timing of that crossing
# at +11.1 ps, and make budgets found the top's share 13.7 ps over its 760 ps: the top had been
# closed against what the partition delivers, not against its share (runs/port-budgets.rst,
# Flow run 31). Every stage of the top after the clock tree therefore also times each partition
# port at its setup budget, split as make budgets splits it (specification, Partition port
# budgets):
#   output  arrives at   clock pin + early mean inside (SS) + cycle - setup uncertainty - share
#   input   required at  clock pin + late mean inside (SS) + share, less the common-path credit
# The shares, the cycle and the uncertainty are read from the partition's SDC, which is their one
# source; the mean register clock inside the partition, from its clock pin, is written with its
# timing views (tpa_bank_CORNER_clock.tcl). The figures are those of SS, where setup binds; the
# other corners see a budget that is looser for them. The minimum budgets are not given to the
# stages (flow_constraints says why). The view's own arcs stay, so the later of the two arrivals
# and the earlier of the two required times count. Sign-off, the flat checks and the views read
# the SDCs alone.
set partition_sdc constraints/tpa_bank.func.sdc
set partition_setup_corner ss

# OpenSTA credits the clock path that a top register's launch shares with the partition's clock
# pin, the reference of these required times (common path pessimism removal), where make budgets'
# split takes the clock pin's early arrival for setup and its late one for hold with no such
# credit. On flow run 31's routed top, with these constraints read, every input group of every
# partition read 16.4 to 18.2 ps more setup slack at SS than make budgets' margin in the top's
# share, and 22.9 to 25.0 ps more hold slack at FF; the return outputs, whose reference launches
# the path, read within 2.9 ps of it for setup and 7.8 to 8.6 ps under it for hold
# (runs/correlation.rst, Budgets in the top's stages). The input required times for setup are
# therefore tightened by that credit, rounded up.
set partition_input_credit {setup 18.5}

proc partition_budgets {} {
  global partition_sdc
  set channel [open $partition_sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set period ""
  set uncertainty {}
  set budgets {}
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^create_clock\s.*-period\s+([0-9.]+)} $line -> value]} {
      set period $value
    } elseif {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s} $line -> which value]} {
      dict set uncertainty $which $value
    } elseif {[regexp {^set_(input|output)_delay\s} $line]} {
      if {![regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]$} \
            $line -> direction side value ports]} {
        utl::error FLW 50 "cannot read the budget in: $line"
      }
      lappend budgets [list $direction $side [string trim $ports "{}"] $value]
    }
  }
  if {$period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]
      || ![llength $budgets]} {
    utl::error FLW 51 "$partition_sdc gives no period, no setup or hold uncertainty or no budget"
  }
  return [list $period $uncertainty $budgets]
}

# the mean register clock inside the partition at a corner, late and early, from its views
proc partition_clock_inside {corner} {
  set file build/tpa_bank/views/tpa_bank_${corner}_clock.tcl
  if {![file exists $file]} {
    utl::error FLW 54 "$file is missing: the partition's views give no clock inside it"
  }
  source $file
  if {![info exists partition_clock] || ![dict exists $partition_clock late]
      || ![dict exists $partition_clock early]} {
    utl::error FLW 55 "$file gives no late and early clock"
  }
  return $partition_clock
}

proc flow_constraints {} {
  global partition_setup_corner partition_sdc partition_input_credit
  # before the tree the clocks are ideal, and the view's arcs already carry the partition's clock
  # inside it: the budgets count from the built tree
  if {!$::clock_tree_built} {
    return
  }
  lassign [partition_budgets] period uncertainty budgets
  set setup_clock [partition_clock_inside $partition_setup_corner]
  set setup_unc [dict get $uncertainty setup]
  set count 0
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne "tpa_bank"} {
      continue
    }
    set bank [$inst getName]
    foreach budget $budgets {
      lassign $budget direction side ports value
      # the minimum budgets are left out: an SDC delay has one value for every corner, and the
      # flow's sessions time SS, TT and FF together. Set from FF, as hold binds there, a partition
      # output's earliest arrival fell about 100 ps too early at SS, where the routed top of flow
      # run 31 then read -118.7 ps of hold at global route with the three corners; set from SS,
      # it would hide hold at FF. Hold at the partition ports is judged by make budgets at FF.
      if {$side eq "min"} {
        continue
      }
      set pins {}
      foreach pattern $ports {
        set matched [get_pins -quiet $bank/$pattern]
        if {![llength $matched]} {
          utl::error FLW 52 "$bank/$pattern matches no pin"
        }
        lappend pins {*}$matched
      }
      set reference [list -clock core_clk -reference_pin [get_pins $bank/clk]]
      if {$direction eq "output" && $side eq "max"} {
        set delay [expr {[dict get $setup_clock early] + $period - $setup_unc - $value}]
        set_input_delay {*}$reference -max $delay $pins
      } else {
        set delay [expr {$period - $setup_unc - [dict get $setup_clock late] - $value
                         + [dict get $partition_input_credit setup]}]
        set_output_delay {*}$reference -max $delay $pins
      }
      incr count [llength $pins]
    }
  }
  if {!$count} {
    utl::error FLW 53 "no partition port was given its budget"
  }
  puts "budgets: $count partition pin constraints from $partition_sdc"
}
