proc fail { message } {
  puts "FAIL flat timing: $message"
  exit 1
}

set ::required {CORNER MODE SDC LIBS TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF PART_DESIGN}
source [file join [file dirname [info script]] flat_design.tcl]

# the mode's own constraints, after the tree, with the partitions' registers in the mean arrival
set corner $::env(CORNER)
set mode $::env(MODE)
set ::clock_tree_built 1
if { [info exists ::env(PERIOD)] } {
  set ::clk_period $::env(PERIOD)
}
if { [catch { read_sdc $::env(SDC) } message] } {
  fail "constraints: $message"
}

# A period given for clk must be the one that the constraints created, since a mode's SDC may
# ignore ::clk_period. The shift mode has no clk, so there it is not checked.
if { [info exists ::env(PERIOD)] } {
  set clock [get_clocks -quiet clk]
  if { [llength $clock] > 0 } {
    set created [get_property $clock period]
    if { abs($created - $::env(PERIOD)) > 0.05 } {
      fail [format "clk period %.1f ps in %s, not %s ps" $created $::env(SDC) $::env(PERIOD)]
    }
    puts [format "%s %s corner: clk period %.1f ps" $mode $corner $created]
  }
}

set_propagated_clock [all_clocks]
read_flat_parasitics $partitions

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
