proc fail { message } {
  puts "FAIL flat timing: $message"
  exit 1
}

set ::required {CORNER MODE SDC LIBS TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF PART_DESIGN}
source [file join [file dirname [info script]] flat_design.tcl]

# the mode's own constraints, after the tree, with the partitions' registers in the mean arrival
set ::clock_tree_built 1
if { [catch { read_sdc $::env(SDC) } message] } {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
read_flat_parasitics $partitions

set corner $::env(CORNER)
set mode $::env(MODE)
set setup [worst_slack -max]
set hold [worst_slack -min]
if { $setup == "" || $hold == "" } {
  fail "$mode $corner: no timed path"
}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "%s %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]

if { $setup < 0 || $hold < 0 } {
  fail [format "%s %s corner, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
puts "PASS flat timing: $mode $corner corner"
