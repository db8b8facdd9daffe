# clock
set period 10000
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# Hold test_mode high so that the clock mux passes scan_clk and the internal reset stays inactive.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The functional clock is held low during shift, and the clock mux would block it anyway.
set_case_analysis 0 [get_ports clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The result macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]
# Their setup and hold checks get the same 10%. The timer scales a hold check by the early
# factor, so both sides take 1.10 to make each check stricter.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_2048x39]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# request and response buses
set requests [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $requests
set_input_delay {*}$outside -min 0 $requests
set responses [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $responses
set_output_delay {*}$outside -min 0 $responses

# reset
# rst_n is asynchronous and enters through a two-stage synchronizer. Bound it to one period so that
# the first stage sees the pin within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer takes the pin at any time, so the reset needs no hold check.
set_false_path -hold -from [get_ports rst_n]
