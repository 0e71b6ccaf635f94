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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset and scan
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# row writes from the distributor
set_input_delay {*}$outside -max 600 [get_ports wr_*]
set_input_delay {*}$outside -min 0 [get_ports wr_*]

# free-row pointer to the distributor
set_output_delay {*}$outside -max 600 [get_ports fr_*]
set_output_delay {*}$outside -min 0 [get_ports fr_*]

# walker requests
set_input_delay {*}$outside -max 700 [get_ports rq_*]
set_input_delay {*}$outside -min 0 [get_ports rq_*]

# returns to the walkers
set_input_delay {*}$outside -max 600 [get_ports rt_turn*]
set_input_delay {*}$outside -min 0 [get_ports rt_turn*]
set_output_delay {*}$outside -max 700 [get_ports {rt_valid rt_walker* rt_tag* rt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rt_valid rt_walker* rt_tag* rt_data*}]
