# clock
# A caller may set clk_period to time another revision (740.7 ps for revision B).
set period [expr {[info exists ::clk_period] ? $::clk_period : 769.23}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 23.08 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# Hold test_mode low so that the clock mux passes clk and the internal reset follows rst_n.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every scan flop and clock gate works on its functional input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk runs in shift mode only and is held low otherwise.
set_case_analysis 0 [get_ports scan_clk]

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
# Timing views of the top are written with timing_views set, because a view would count the
# driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request bus
set requests [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $requests
set_input_delay {*}$outside -min 0 $requests

# response bus
set responses [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $responses
set_output_delay {*}$outside -min 0 $responses

# scan chains
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan-only paths are timed in shift mode alone. With scan_en held at 0 every scan flop takes D,
# so no scan input and no SI pin reaches a register or an output in this mode; the equivalence
# run of the final netlist against the RTL, with scan_en at 0, proves it. The scan outputs are
# read by the tester in shift mode only. The layout constraints keep these paths, for hold repair.
if {![info exists ::scan_paths_timed]} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
  set_false_path -to [get_pins -hierarchical */SI]
}

# reset
# rst_n is asynchronous and enters through a two-stage synchronizer. Bound it to one period so that
# the first stage sees the pin within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# The synchronizer takes the pin at any time, so the reset needs no hold check.
set_false_path -hold -from [get_ports rst_n]
