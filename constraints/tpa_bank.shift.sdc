create_clock -name core_clk -period 10000 [get_ports clk]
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

# shift mode
# Every scan flop takes its scan input while shifting, so the chains alone are timed here.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# as in the func mode, whose constraints give the reasons.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load -max 30 [all_outputs]
set_load -min 1 [all_outputs]
set_max_transition 80 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# port budgets
# Each budget is the top's share of the 10 ns shift cycle, counted from the mean clock arrival at
# the partition's registers, as the specification derives it in its section Partition port
# budgets. The scan ports' share includes the block's own 4 ns at its scan ports and the wire
# across the band; the other ports carry no data while shifting and keep 40% of the cycle. The
# minimum delays are those of the func mode, since hold does not scale with the period.

# reset and scan
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 4500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# row writes and free-row pointer
set_input_delay {*}$outside -max 4000 [get_ports wr_*]
set_input_delay {*}$outside -min 0 [get_ports wr_*]
set_output_delay {*}$outside -max 4000 [get_ports fr_*]
set_output_delay {*}$outside -min -50 [get_ports fr_*]

# walker requests and returns
set_input_delay {*}$outside -max 4000 [get_ports {rq_* rt_turn*}]
set_input_delay {*}$outside -min 0 [get_ports {rq_* rt_turn*}]
set_output_delay {*}$outside -max 4000 [get_ports {rt_valid rt_walker* rt_tag* rt_data*}]
set_output_delay {*}$outside -min -10 [get_ports {rt_valid rt_walker* rt_tag* rt_data*}]
