set design tpa_bank

# the partition's stages run before the top's and take 13 of the machine's 15 cores, leaving
# two for the benches and checks that run beside a build. Results repeat exactly at this count.
set thread_count 13
set sdc_file constraints/tpa_bank.func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}

# synthesis
set rtl_files [lsort [glob rtl/*.v]]
set black_boxes {}
set clock_period_ps 1000

# views read with the kit's
set extra_lefs {}
proc extra_libraries {corner} {
  return {}
}

# floorplan
set core_utilization 0.52
set sram_cell fakeregfile_128x64
set halo_x 1.08
set halo_y 1.62
set min_layer M1
set max_layer M6

# routing
# up to nine detailed-routing passes. At 69.5% utilization the router needs seven: 10,859,
# 1,848, 1,376, 35, 3, 3 and 0 violations, 1 h 43 min on 8 threads. Four passes left 35.
set route_iterations 8

# margins of the repair at global route
# the partition's routed timing came out within a few ps of the estimate, and setup is repaired
# 5 ps above zero to cover that.
set grt_setup_margin 5

# hold repair at global route, in ps above zero: the partition's routed hold stayed within
# 2 ps of the estimate in flow run 25 (+8.4 ps at global route, +6.8 ps on the routed wires).
set grt_hold_margin 10

# hold at the free-row outputs
# the budget check splits each flat path at the partition's mean flop clock, the late mean for
# a hold check, taken inside the partition with the early arrival of its clock pin. On flow run
# 29 it measured the partition's share of the fr_* hold 19.7 ps below the partition's own
# timing: fr_live of u_bank1 had +14.0 ps at FF in the partition's sign-off and -5.7 ps against
# its -50 ps minimum delay in the flat split. The two differ in the clock reference that each
# takes. The free-row outputs, with over 500 ps of setup to spare, are therefore repaired at
# global route to 30 ps of hold, which leaves about 10 ps in the flat split.
set output_hold_margins {fr_* 30}

# margins of the electrical repair at placement, after the clock tree and at global route
# on the routed wires of run 20 the partition missed slew by up to 7.7 ps on 10 pins at FF, which
# the ECO stage mended by exchanging drivers. Repair at every stage aims 10% below the slew and
# capacitance limits, so that the routed wires land under them without that exchange.
set place_slew_margin 10
set place_cap_margin 10
set cts_slew_margin 10
set cts_cap_margin 10
set grt_slew_margin 10
set grt_cap_margin 10
# ECO
# on the extracted wires of the clean build (run 20), the partition missed setup by 3.6 ps on the
# grant loop and slew by up to 7.7 ps on 10 pins at FF. Both are mended by exchanging cells for
# their faster-Vt twins, within the specification's 25% SLVT.
set eco_setup_margin 10
set eco_slvt_share 20

set pin_layer M4

# output buffers
# the SDC loads every output with 30 fF and holds it to 80 ps of slew (specification, Partition
# port budgets). On the placed partition with its estimated wires the worst output reached
# 193 ps with BUFx2, 102 ps with BUFx4f, 72 ps with BUFx6f and 62 ps with BUFx8. BUFx8 leaves
# more than the 10% margin that repair keeps elsewhere.
set output_buffer_cell BUFx8_ASAP7_75t_L

# slew at the inputs
# the top drives every input through its own wire, and the view limits the slew there to this
# figure (max_transition, in ps), which the top's repair and sign-off then hold it to: 20 ps
# under the kit's 320 ps, which leaves room for the wire from the pin to its first cell. The
# inside share of each input budget covers the first cell's delay at this slew (specification,
# Partition port budgets).
set view_input_slew 300

# the scan enable's first cell inside is a delay cell, HB4xp67, which repair put there for
# hold in shift, and its delay grows with the slew it is given: on the routed partition of flow
# run 29 the path from scan_en to its latest flop took 36 ps longer at a 130 ps input slew than
# at an ideal edge, about 0.24 ps for each ps of slew. The view states one setup figure for the
# pin, written at the driving cell's edge, and the top drove u_bank7/scan_en at 130 ps, so the
# top's own model of the scan_en setup arc came out 23.9 ps (2.4%) short of the flat timing, past
# the hand-off check's 2%. The view therefore limits scan_en to 60 ps, which keeps that error
# near 8 ps; the top's repair and sign-off hold the pin to it as to the others.
set view_pin_slews {scan_en 60}

# SRAM inputs
# the flat timing asks 20 ps of setup margin at the SRAM's read address and enable and at its
# write inputs (design review, R9), since the SRAM's view is typical only. The stages time those
# inputs with 20 ps more clock uncertainty at the SRAM's clock pins than the SDC's 30 ps, so
# that every repair works to the margin. Sign-off and the flat timing read the SDC alone.
set sram_input_margin 20

# fanout
# on the routed wires of run 20, one BUFx10 of placement's repair drove 55 queue select pins over
# 32 x 27 um, and its farthest pins saw 165 ps of wire delay and up to 326 ps of slew at FF, where
# no faster Vt helps. Repair splits every net above 32 loads.
set max_fanout 32

proc flow_constraints {} {
  global sram_input_margin max_fanout
  foreach sram [macro_names] {
    set_clock_uncertainty -setup [expr {30 + $sram_input_margin}] [get_pins "$sram/rclk $sram/wclk"]
  }
  set_max_fanout $max_fanout [current_design]
}

# port groups whose paths the global-route stage reports before and after the SDC is read again
set port_groups {scan_in {scan_in*} wr {wr_*} fr {fr_*} rq {rq_*} rt {rt_*}}
set supply_pin_layer M6

# placement
set place_utilization 70
set repair_utilization 85
set place_density 0.66
set place_options {}
set scan_chains 4
