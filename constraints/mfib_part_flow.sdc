source [file join [file dirname [info script]] mfib_part_func.sdc]

# Leave scan_en free in synthesis and layout, so that the shift paths get hold repair with the
# functional paths.
unset_case_analysis [get_ports scan_en]
