proc fail { message } {
  puts "FAIL flat timing: $message"
  exit 1
}

set ::required {CORNER MODE SDC PART_SDC LIBS TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF PART_DESIGN}
source [file join [file dirname [info script]] flat_design.tcl]

# Parasitics come first: the port delays count from the register that arrives nearest the mean
# clock arrival, and read before the wires that register was picked from an unwired tree.
read_flat_parasitics $partitions

# The mode's own constraints, after the tree. The port budgets count from the mean clock arrival
# at the top's own registers, as the specification defines them and as sign-off times the top, so
# the partitions' registers are kept out of that mean while the constraints are read.
set corner $::env(CORNER)
set mode $::env(MODE)
set ::clock_tree_built 1
if { [info exists ::env(PERIOD)] } {
  set ::clk_period $::env(PERIOD)
}
set ::partition_prefixes [lmap partition $partitions { string cat [get_full_name $partition] / }]
rename all_registers all_registers_flat
proc all_registers { args } {
  set own {}
  foreach object [all_registers_flat {*}$args] {
    set name [get_full_name $object]
    if { [lsearch -exact [lmap prefix $::partition_prefixes { string match "$prefix*" $name }] 1] < 0 } {
      lappend own $object
    }
  }
  return $own
}
set read [catch { read_sdc $::env(SDC) } message]
rename all_registers {}
rename all_registers_flat all_registers
if { $read } {
  fail "constraints: $message"
}

# The partition's macros carry the derates of the partition's own constraints for the mode. Those
# constraints name ports that the flat design lacks, so only their library cell derates are read.
set derates 0
if { [catch { open $::env(PART_SDC) } file] } {
  fail "partition constraints: $file"
}
foreach line [split [read $file] \n] {
  if { ![regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s+([^]\s]+)\]} $line -> pattern] } {
    continue
  }
  # an empty cell list would make the derate global
  if { [llength [get_lib_cells -quiet $pattern]] == 0 } {
    fail "no library cell $pattern for '$line'"
  }
  if { [catch { eval $line } message] } {
    fail "partition derate '$line': $message"
  }
  incr derates
}
close $file
if { $derates == 0 } {
  fail "no library cell derate in $::env(PART_SDC)"
}
puts "$mode $corner corner: $derates library cell derates from $::env(PART_SDC)"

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
