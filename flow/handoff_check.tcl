proc fail { message } {
  puts "FAIL $message"
  exit 1
}

# constraints of one mode on the final netlist: every object that they name must be found
if { [info exists ::env(SDC)] } {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)

  puts "reading constraints"
  read_sdc $::env(SDC)
  puts "constraints read"
  set clocks [lmap clock [all_clocks] { format "%s %.1f ps" [get_name $clock] [get_property $clock period] }]
  if { ![llength $clocks] } {
    fail "constraints $::env(SDC): no clock"
  }
  puts "clocks: [join $clocks {, }]"
  check_setup -verbose
  exit 0
}

# A Liberty view timed in a netlist of one instance, with the port delays and OCV under which its
# layout was timed, must give the layout's worst port slacks.
if { [info exists ::env(WRAPPER)] } {
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design $::env(DESIGN)_wrapper

  set file [open $::env(PORT_SLACKS)]
  set layout [dict create {*}[read $file]]
  close $file
  set mean [dict get $layout mean]
  set period $::env(PERIOD)
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early $::env(DERATE_EARLY)
  set_timing_derate -late $::env(DERATE_LATE)
  set_load $::env(LOAD) [all_outputs]
  set inputs [get_ports $::env(INPUTS)]
  set outputs [get_ports $::env(OUTPUTS)]
  set_input_delay -clock clk -max [expr { $mean + $::env(INPUT_SHARE) * $period }] $inputs
  set_input_delay -clock clk -min $mean $inputs
  set_output_delay -clock clk -max [expr { $::env(OUTPUT_SHARE) * $period - $mean }] $outputs
  set_output_delay -clock clk -min [expr { -$mean }] $outputs

  set library [file rootname [file tail $::env(LIBERTY)]]
  set worst 0
  foreach {group option ports} [list inputs -from $inputs outputs -to $outputs] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths $option $ports -path_delay $delay] 0]
      set slack [get_property $path slack]
      set expected [dict get $layout "$group $delay"]
      puts [format "%s %s slack: layout %.2f ps, view %.2f ps" $group $delay $expected $slack]
      set worst [expr { max($worst, abs($slack - $expected)) }]
    }
  }
  if { $worst > $::env(TOLERANCE) } {
    fail [format "view %s: port slacks differ from the layout's by up to %.2f ps" $library $worst]
  }
  puts [format "PASS view %s timed: port slacks within %.2f ps of the layout's" $library $worst]
  exit 0
}

# a Liberty view read back by the timer, against the ports of the layout that it came from
read_liberty $::env(LIBERTY)
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]
set library [file rootname [file tail $::env(LIBERTY)]]
if { [llength [get_lib_cells -quiet $library/$design]] != 1 } {
  fail "view $library: no cell $design"
}

set file [open $::env(LIBERTY)]
set text [read $file]
close $file
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || abs($voltage - $::env(VOLTAGE)) > 1e-3 } {
  fail "view $library: nominal voltage is not the corner's $::env(VOLTAGE) V"
}

# ports of the layout; an output driven by a tie cell has no arc
set ports {}
set tied {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  dict set ports $name [string tolower [$bterm getIoType]]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend tied $name
    }
  }
}

with_output_to_variable report_text { report_lib_cell $library/$design }
set pins {}
set arcs {}
set in_arcs 0
set arc ""
foreach line [split $report_text "\n"] {
  if { $line eq "Timing arcs" } {
    set in_arcs 1
  } elseif { !$in_arcs && [regexp {^ (\S+) (input|output|inout)} $line -> name direction] } {
    dict set pins $name $direction
  } elseif { $in_arcs && [regexp {^ (\S+) -> (\S+)$} $line -> from to] } {
    set arc [list $from $to]
  } elseif { $in_arcs && $arc ne "" && [regexp {^  ([A-Za-z].*)$} $line -> role] } {
    dict lappend arcs [lindex $arc 1] [list [lindex $arc 0] $role]
    set arc ""
  }
}
if { [lsort [dict keys $pins]] ne [lsort [dict keys $ports]] } {
  fail "view $library: its pins are not the layout's ports"
}

# The rule is the same for both levels: the clock has its four clock arcs, every other input a
# setup and a hold check from it, but for the inputs that the constraints leave untimed or
# without hold, and every output that no tie cell drives a clock-to-output arc.
set clock $::env(CLOCK)
set counts {setup 0 hold 0 {Reg Clk to Q} 0}
dict for {name direction} $ports {
  if { [dict get $pins $name] ne $direction } {
    fail "view $library: pin $name is [dict get $pins $name], the layout's port is $direction"
  }
  set roles {}
  foreach entry [expr { [dict exists $arcs $name] ? [dict get $arcs $name] : {} }] {
    lassign $entry from role
    if { $from ne $clock } {
      fail "view $library: an arc of $name starts at $from, not at $clock"
    }
    lappend roles $role
  }
  set roles [lsort -unique $roles]
  if { $name eq $clock } {
    set wanted {{max clock tree path} {min clock tree path} period width}
  } elseif { $name in $::env(UNTIMED) || $name in $tied } {
    set wanted {}
  } elseif { $direction eq "output" } {
    set wanted {{Reg Clk to Q}}
  } elseif { $name in $::env(HOLD_FREE) } {
    set wanted {setup}
  } else {
    set wanted {hold setup}
  }
  if { $roles ne [lsort $wanted] } {
    fail "view $library: pin $name has arcs {$roles}, not {$wanted}"
  }
  foreach role $roles {
    if { [dict exists $counts $role] } {
      dict incr counts $role
    }
  }
}
puts [format "PASS view %s: %d pins, %d setup and %d hold checks, %d outputs with clock-to-output arcs (%d tied), nominal %s V" \
  $library [dict size $pins] [dict get $counts setup] [dict get $counts hold] [dict get $counts {Reg Clk to Q}] \
  [llength $tied] $voltage]
