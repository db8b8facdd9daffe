set ::scan_paths_timed 1
source [file join [file dirname [info script]] mfib_part_func.sdc]

# Leave scan_en free in synthesis and layout, so that the shift paths get hold repair with the
# functional paths on the same tree.
unset_case_analysis [get_ports scan_en]

# The scan enable is given a quarter of the period, both early and late, so that its tree and pins
# are timed in layout without hold buffers on it. The clock gates take it some 180 ps ahead of the
# registers, which leaves no room for half a period.
set_input_delay {*}$outside [expr {0.25 * $period}] [get_ports scan_en]
