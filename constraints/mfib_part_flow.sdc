source [file join [file dirname [info script]] mfib_part_func.sdc]

# Leave scan_en free in synthesis and layout, so that the shift paths get hold repair with the
# functional paths.
unset_case_analysis [get_ports scan_en]

# Time scan_en from the start of the cycle. It is static around every shift and capture, and the
# shift constraints hold it to its real budget at 10 ns; here it only needs its endpoints
# constrained, without squeezing its fan-out tree into the functional port budget.
set_input_delay {*}$outside 0 [get_ports scan_en]
