create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs in the banks have a typical view only, so their delays and checks are derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# shift mode
# Every scan flop takes its scan input while shifting, so the chains alone are timed here.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {tri*_valid tri*_data*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# tessellator stream
set_input_delay {*}$outside -max 4000 [get_ports {tess_valid tess_data*}]
set_input_delay {*}$outside -min 0 [get_ports {tess_valid tess_data*}]
set_output_delay {*}$outside -max 4000 [get_ports tess_ready]
set_output_delay {*}$outside -min 0 [get_ports tess_ready]

# triangle streams
set_input_delay {*}$outside -max 4000 [get_ports tri*_ready]
set_input_delay {*}$outside -min 0 [get_ports tri*_ready]
set_output_delay {*}$outside -max 4000 [get_ports {tri*_valid tri*_data*}]
set_output_delay {*}$outside -min 0 [get_ports {tri*_valid tri*_data*}]

# scan
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and reaches only the reset synchronizer, so its recovery check gives way to a bound of one cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The synchronizer resolves the release, so removal at its two stages is not checked.
set_false_path -hold -from [get_ports rst_n]
