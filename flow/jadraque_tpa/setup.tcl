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

# margins of the repair at global route
# the routed wires across the band cost the crossbar's return paths about 60 ps against the
# global-route estimate (-58.3 ps at SS after routing, +0.0 ps estimated), and their slews reached
# 438 ps against the 320 ps limit (403 pins over it at SS). The repair at global route therefore
# aims 40 ps above zero slack. Its slew and capacitance margins were 20% until flow run 25, in which
# the routed wires came out up to 33% above the estimate: two partition output nets reached
# 32.06 and 31.31 fF against the views' 30 fF, which the ECO stage cannot mend, and two walker
# pins 326.7 ps against 320 ps. The repair therefore aims 35% below both limits.
set grt_setup_margin 40
set grt_slew_margin 35
set grt_cap_margin 35

# hold repair at global route
# in flow run 25b the routed wires took a scan hop between two walkers
# (u_walker1/u_fetch/u_stepper/inner_segments[6]_reg to u_walker0/u_fetch/outer_row[4]_reg) to
# -0.9 ps of hold at FF, after a repair at global route that aimed 10 ps above zero and left
# +8.2 ps estimated at worst; the ECO stage adds no hold buffer. The repair aims 20 ps above zero.
set grt_hold_margin 20

# margins of the electrical repair at placement and after the clock tree
# with a margin at global route alone, the routed top still reached 319.7 ps of slew against
# 320 ps at FF, and only after the ECO stage had exchanged 45 drivers for faster ones (flow run
# 23). Placement and the clock tree's stage repair to the same 20% below the limits, so that the
# nets that later stages leave alone are already under them with room.
set place_slew_margin 20
set place_cap_margin 20
set cts_slew_margin 20
set cts_cap_margin 20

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
