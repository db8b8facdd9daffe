# clock
# A caller may set clk_period to time another revision (740.7 ps for revision B).
set period [expr {[info exists ::clk_period] ? $::clk_period : 769.23}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 23.08 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# Hold scan_en low so that every scan flop and clock gate works on its functional input.
set_case_analysis 0 [get_ports scan_en]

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
# Timing views of the partition are written with timing_views set, because a view would count
# the driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets 65% of the period outside the partition and 35% inside, in both directions.
# At 740.7 ps the top's 481 ps hold its register, the decode or merge logic and 300 um of spine
# wire (about 180 ps). The partition registers each port next to its pin, so its 259 ps hold
# only a port buffer, a short wire and the register, with the uncertainty.
set top_share 0.65

# command bus and reset
set commands [get_ports {rst_n cmd_valid cmd_sel cmd_op[*] cmd_index[*] cmd_data[*]}]
set_input_delay {*}$outside -max [expr {$top_share * $period}] $commands
set_input_delay {*}$outside -min 0 $commands

# return bus
set returns [get_ports {rtn_hit rtn_prio[*] rtn_id[*] rtn_err rtn_rd_data[*]}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] $returns
set_output_delay {*}$outside -min 0 $returns

# scan chains
set_input_delay {*}$outside -max [expr {$top_share * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$top_share * $period}] [get_ports {scan_out[*]}]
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
