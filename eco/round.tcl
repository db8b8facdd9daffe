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

# registers that launch late paths
# A late path may start at a register that the frozen tree clocks late, or that drives a wide
# fan-out, and once the cells after it are as strong as cells get, only a faster register gains:
# the SLVT flop of the same size, whose layout and pins are those of the LVT one, or the size 4
# flop, some 15 ps sooner into its load, where the sites to its right are free. Such a register
# keeps its place, and the net to its clock pin is routed again to the new pin. A choice that
# fails hold from the register is not taken.
proc room_to_the_right { inst width } {
  global block
  set box [$inst getBBox]
  set right [expr { [$box xMin] + $width }]
  if { $right > [[$block getCoreArea] xMax] } {
    return 0
  }
  foreach other [$block getInsts] {
    if { $other == $inst || [$other getPlacementStatus] == "NONE" } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box xMin] < $right && [$other_box xMax] > [$box xMax] \
      && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      return 0
    }
  }
  return 1
}

proc register_slacks { cell } {
  return [list [get_property [lindex [find_timing_paths -from $cell -path_delay max -corner slow] 0] slack] \
    [get_property [lindex [find_timing_paths -from $cell -path_delay min -corner fast] 0] slack]]
}

set sized_registers [dict create]
set late_paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_MARGIN) \
  -group_path_count 1000 -endpoint_path_count 1]
set tried [dict create]
foreach path_end $late_paths {
  set start_pin [get_property $path_end startpoint]
  if { [$start_pin is_top_level_port] } {
    continue
  }
  set cell [get_cells -of_objects $start_pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if { [dict exists $tried [$inst getName]] || ![regexp {^SDFHx([1-4])_ASAP7_75t_S?L$} $master -> size] } {
    continue
  }
  dict set tried [$inst getName] 1
  set candidates [list SDFHx${size}_ASAP7_75t_SL]
  set wider [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
  if { $size != 4 && [room_to_the_right $inst [$wider getWidth]] } {
    lappend candidates SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL
  }
  lassign [register_slacks $cell] setup_before hold_before
  set best $master
  set best_setup $setup_before
  set best_hold $hold_before
  $inst setDoNotTouch 0
  foreach name $candidates {
    $inst swapMaster [[ord::get_db] findMaster $name]
    lassign [register_slacks $cell] setup hold
    if { $setup > $best_setup && $hold >= min($hold_before, $::env(ECO_HOLD_MARGIN)) } {
      set best $name
      set best_setup $setup
      set best_hold $hold
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch 1
  if { $best != $master } {
    dict set sized_registers [$inst getName] $master
    puts [format "register %s: %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" [$inst getName] $master \
      $best $setup_before $best_setup $hold_before $best_hold]
  }
}
puts "registers of late paths changed: [dict size $sized_registers]"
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
# A swap between LVT and SLVT keeps the cell's layout and pins, so its nets keep their wires. A
# register of a new size has its clock net routed again too; every other cell on a clock net is held.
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
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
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
  if { $inst == "NULL" } {
    error "clock network cell $name removed"
  }
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $sized_registers $name] } {
    set state [lreplace $state 0 0 [dict get $sized_registers $name]]
  }
  if { $state != [dict get $start $name] } {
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
