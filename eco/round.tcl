define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# revision B constraints, with the port delays at their shares of the new period
set ::clock_tree_built 1
set ::clk_period $::env(ECO_PERIOD)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc report_corners { stage } {
  foreach corner {slow fast} {
    puts [format "%s, %s corner, period %.1f ps: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner [get_property [get_clocks clk] period] \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

extract_parasitics -ext_model_file $rules -for_timing
report_corners before

# start state of every cell
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# clock network
# Every clock net and every cell with a pin on one is held as it is, buffers, clock gates, registers
# and macros alike, so that the tree and its sinks stay exactly as in the frozen layout.
set clock_state {}
set clock_cells [dict create]
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  if { ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held [list net [$net getName]]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held [list inst [$inst getName]]
    }
    dict set clock_cells [$inst getName] 1
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
  }
  lappend clock_state [list [$net getName] [lsort $pins]]
}
puts "clock network held: [llength $clock_state] nets, [dict size $clock_cells] cells"

# repair
# Fillers and decaps are taken out first, since sizing finds no room beside a cell while they stand.
remove_fillers
global_route -start_incremental
set reroute {}
source $::env(ECO_REPAIR)

# changed cells
set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] } {
    lappend new_cells $inst
  } elseif { [lindex [dict get $start $name] 0] != [[$inst getMaster] getName] } {
    lappend resized_cells $inst
  }
}
puts "new cells [llength $new_cells], resized or swapped cells [llength $resized_cells]"

# legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] && [lrange [dict get $start $name] 1 2] != [list [$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
if { $moved > 0 } {
  error "$moved cells of the frozen layout moved"
}

# incremental routing
# A swap between LVT and SLVT keeps the cell's layout and pins, so its nets keep their wires.
set nets [dict create]
foreach inst [concat $new_cells $resized_cells] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    regsub {_ASAP7_75t_S?L$} [lindex [dict get $start $name] 0] "" before
    regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] "" after
    if { $before == $after } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $reroute {
  dict set nets $name [$block findNet $name]
}
dict for {name net} $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $nets]"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
if { [file size $::env(ECO_DRC)] > 0 } {
  error "router violations remain, see $::env(ECO_DRC)"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![$block designIsRouted] } {
  error "nets are left unrouted"
}

# clock network unchanged
set clock_after {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lappend clock_after [list [$net getName] [lsort $pins]]
}
if { [lsort $clock_after] != [lsort $clock_state] } {
  error "the clock nets or their pins changed"
}
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] != [dict get $start $name] } {
    error "clock network cell $name changed"
  }
}

extract_parasitics -ext_model_file $rules -for_timing
report_corners after
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

# outputs, without the marks that held the clock network
foreach object $held {
  lassign $object kind name
  if { $kind == "net" } {
    [$block findNet $name] setDoNotTouch 0
  } else {
    [$block findInst $name] setDoNotTouch 0
  }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ECO_OUTPUT)
write_sdc $::env(ECO_OUTPUT_SDC)
write_verilog -remove_cells $physical $::env(ECO_VERILOG)
write_def $::env(ECO_DEF)
