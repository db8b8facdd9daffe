source [file join [file dirname [info script]] mfib_part_func.sdc]

# Leave scan_en free in synthesis and layout, so that the shift paths get hold repair with the
# functional paths.
unset_case_analysis [get_ports scan_en]

# Give scan_en the command bus's budget, so that its paths to the flops' scan enables are timed
# and buffered in layout like any other input.
set_input_delay {*}$outside -max [expr {$top_share * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
