proc fail { message } {
  puts "FAIL clock tree: $message"
  exit 1
}

set ::required {CORNER LIBS TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF PART_DESIGN MACROS DRIVER INSERTION_LIMIT SKEW_LIMIT}
source [file join [file dirname [info script]] flat_design.tcl]

# functional clock through the mux, without derates, so the figures are nominal
set period [expr { [info exists ::env(PERIOD)] ? $::env(PERIOD) : 769.23 }]
create_clock -name clk -period $period [get_ports clk]
set_driving_cell -lib_cell $::env(DRIVER) -pin Y [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# parasitics of each level, the partitions' by instance
read_flat_parasitics $partitions

# register and macro clock pins; clock gates are part of the tree, not sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  if { ![string match ICG* [get_property [get_property $pin instance] ref_name]] } {
    lappend sinks $pin
  }
}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ $::env(MACROS)"] {
  foreach pin [get_pins -quiet -of_objects $macro] {
    if { [get_property $pin is_register_clock] && [lsearch -exact $sinks $pin] < 0 } {
      lappend sinks $pin
    }
  }
}
if { [llength $sinks] == 0 } {
  fail "no register or macro clock pins"
}

# latency at every sink, by level
set levels [dict create]
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" || $arrival > 1e6 || $arrival < -1e6 } {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach partition $partitions {
    if { [string first "[get_full_name $partition]/" $name] == 0 } {
      set level [get_full_name $partition]
    }
  }
  if { ![dict exists $levels $level] } {
    dict set levels $level [list $arrival $name $arrival $name 0 0.0]
  }
  lassign [dict get $levels $level] low low_name high high_name count sum
  if { $arrival < $low } {
    set low $arrival
    set low_name $name
  }
  if { $arrival > $high } {
    set high $arrival
    set high_name $name
  }
  dict set levels $level [list $low $low_name $high $high_name [incr count] [expr { $sum + $arrival }]]
}
if { $unclocked > 0 } {
  fail "$unclocked clock pins see no clock"
}

# report
set corner $::env(CORNER)
set low 1e9
set high -1e9
puts [format "%-8s %-12s %8s %8s %8s %8s %8s" corner level sinks earliest mean latest skew]
dict for { level figures } $levels {
  lassign $figures level_low level_low_name level_high level_high_name count sum
  puts [format "%-8s %-12s %8d %8.1f %8.1f %8.1f %8.1f" $corner $level $count $level_low [expr { $sum / $count }] $level_high [expr { $level_high - $level_low }]]
  if { $level_low < $low } {
    set low $level_low
    set low_name $level_low_name
  }
  if { $level_high > $high } {
    set high $level_high
    set high_name $level_high_name
  }
}
foreach partition $partitions {
  set pin [get_pins [get_full_name $partition]/clk]
  puts [format "%-8s %-12s clock pin at %.1f" $corner [get_full_name $partition] [get_property $pin arrival_max_rise]]
}
set skew [expr { $high - $low }]
puts [format "%s corner: insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" $corner $high $high_name $low $low_name $skew]

set failures {}
if { $high > $::env(INSERTION_LIMIT) } {
  lappend failures [format "insertion %.1f ps over %s ps" $high $::env(INSERTION_LIMIT)]
}
if { $skew > $::env(SKEW_LIMIT) } {
  lappend failures [format "skew %.1f ps over %s ps" $skew $::env(SKEW_LIMIT)]
}
if { [llength $failures] > 0 } {
  fail "$corner corner, [join $failures {, }]"
}
puts "PASS clock tree: $corner corner"
