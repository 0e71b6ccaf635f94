create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays and checks are derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# functional mode
# Shift is timed in its own mode, so the scan muxes are held on their functional inputs here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Every input is taken from a BUFx4, as sign-off requires a driving cell, though the top drives
# each one through its own wire, slower than that: its nets reached the partition's inputs at up
# to 656 ps at placement. The partition's view therefore limits every input to 300 ps
# (max_transition, set in the flow's settings), which the top's repair and sign-off hold its nets
# to, and the inside share of each input budget leaves room for the first cell's delay at that
# slew (specification, Partition port budgets). The outputs carry 30 fF for setup, the top's
# longest net on a partition output being 31 fF on the routed top, and the view limits them to
# that load (max_capacitance). For hold they carry 1 fF, about a pin alone: the top's shortest
# output nets are 2 fF, and with 30 fF on them the free-row outputs passed hold in the
# partition's own timing by 26.7 ps where the flat split missed by 25.2 ps (flow run 25). Each
# output drives its net with at most 80 ps of slew, so that the top's wire from the pin adds
# little to the partition's share: at 164 ps into 30 fF the return outputs missed their share by
# up to 39.4 ps in flow run 25.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load -max 30 [all_outputs]
set_load -min 1 [all_outputs]
set_max_transition 80 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# port budgets
# Each budget is the top's share of the cycle, counted from the mean clock arrival at the
# partition's registers. The specification derives each one, top and partition side, in its
# section Partition port budgets; a minimum delay below zero is a hold time that the partition
# guarantees after its clock.

# reset and scan
# In this mode the scan ports carry no data, but their paths are timed all the same: scan_out is a
# functional register's output, and the kit's scan flops check their scan input whatever the scan
# enable. The top's share of scan_out includes the block's own 400 ps at its scan ports and the
# band's wire; that of scan_in, a chain's hop from a top register across the die (515.6 ps into
# u_bank3 in flow run 25).
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# row writes from the distributor
set_input_delay {*}$outside -max 550 [get_ports wr_*]
set_input_delay {*}$outside -min 0 [get_ports wr_*]

# free-row pointer to the distributor
set_output_delay {*}$outside -max 550 [get_ports fr_*]
set_output_delay {*}$outside -min -50 [get_ports fr_*]

# walker requests
set_input_delay {*}$outside -max 600 [get_ports rq_*]
set_input_delay {*}$outside -min 0 [get_ports rq_*]

# returns to the walkers
set_input_delay {*}$outside -max 600 [get_ports rt_turn*]
set_input_delay {*}$outside -min 0 [get_ports rt_turn*]
set_output_delay {*}$outside -max 760 [get_ports {rt_valid rt_walker* rt_tag* rt_data*}]
set_output_delay {*}$outside -min -10 [get_ports {rt_valid rt_walker* rt_tag* rt_data*}]
