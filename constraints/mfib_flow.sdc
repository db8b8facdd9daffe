set ::scan_paths_timed 1
source [file join [file dirname [info script]] mfib_func.sdc]

# Leave test_mode and scan_en free in synthesis and layout, The shift paths then run on clk through
# the clock mux and get hold repair with the functional paths.
unset_case_analysis [get_ports {test_mode scan_en}]

# The scan enable is given a quarter of the period, both early and late, so that its tree and pins
# are timed in layout without hold buffers on it. It switches only in shift mode, where every
# register runs on scan_clk, whose 10 ns period is 13 periods of clk, so its setup is checked over
# that period: the tree from the south edge to the partitions' pins takes some 310 ps.
set_input_delay {*}$outside [expr {0.25 * $period}] [get_ports scan_en]
set shift_cycles [expr {int(10000.0 / $period)}]
set_multicycle_path -setup $shift_cycles -from [get_ports scan_en]
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports scan_en]

# The scan inputs switch only in shift mode too, and are checked over the same period. At one
# period of clk, 45% outside and the partition's 35% inside leave less than the 180 ps of wire
# from the south edge to the chains of the northern partitions.
set_multicycle_path -setup $shift_cycles -from [get_ports {scan_in[*]}]
set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports {scan_in[*]}]

# The reset pin also gets a delay here, so that the synchronizer's first stage counts as a timed
# endpoint in layout; its bound stays the functional constraints' set_max_delay. The delay is taken
# from the clock's edge, not from a register's clock arrival, which would eat 650 ps of that bound.
set_input_delay -clock clk -max 0 [get_ports rst_n]
