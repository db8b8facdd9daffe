# clock
# The top drives scan_clk onto the partition's clock pin in shift mode.
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# Hold scan_en high so that every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bucket macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]
# Their setup and hold checks get the same 10%. The timer scales a hold check by the early
# factor, so both sides take 1.10 to make each check stricter.
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_64x256]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# The ports keep the functional split, 65% of the period to the top and 35% to the partition.
set top_share 0.65

# scan chains
set_input_delay {*}$outside -max [expr {$top_share * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# command bus and reset
set commands [get_ports {rst_n cmd_valid cmd_sel cmd_op[*] cmd_index[*] cmd_data[*]}]
set_input_delay {*}$outside -max [expr {$top_share * $period}] $commands
set_input_delay {*}$outside -min 0 $commands

# return bus
set returns [get_ports {rtn_hit rtn_prio[*] rtn_id[*] rtn_err rtn_rd_data[*]}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] $returns
set_output_delay {*}$outside -min 0 $returns
