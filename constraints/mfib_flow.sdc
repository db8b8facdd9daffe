set ::scan_paths_timed 1
source [file join [file dirname [info script]] mfib_func.sdc]

# Leave test_mode and scan_en free in synthesis and layout, The shift paths then run on clk through
# the clock mux and get hold repair with the functional paths.
unset_case_analysis [get_ports {test_mode scan_en}]

# The scan enable is given a quarter of the period, both early and late, so that its tree and pins
# are timed in layout without hold buffers on it. The clock gates take it some 180 ps ahead of the
# registers, which leaves no room for half a period.
set_input_delay {*}$outside [expr {0.25 * $period}] [get_ports scan_en]

# The reset pin also gets a delay here, so that the synchronizer's first stage counts as a timed
# endpoint in layout; its bound stays the functional constraints' set_max_delay.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
