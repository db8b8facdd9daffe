set block [ord::get_db_block]

proc center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# leaf nets of the register tree: driven by a clock buffer, loading register clock pins; the leaves
# that feed clock gates run early by the gated branch's delay, so they are left out
set leaves {}
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|CLK)} [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set net [$output getNet]
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves [concat [list $net] [center $inst]]
      break
    }
  }
}

# a memory keeps its free-running clock: only leaves that reach its root through buffers alone qualify
proc buffered_from { net root } {
  while { $net != $root } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# each memory clock pin gets a strong leaf buffer of its own beside it; its pin is a load of some 25 fF,
# so the buffer hangs two levels above the nearest register leaf to arrive with the registers
set ::memory_clock_buffer BUFx12_ASAP7_75t_L
set index 0
foreach entry $::memory_clocks {
  lassign $entry iterm root
  lassign [center $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if { ![buffered_from $net $root] } {
      continue
    }
    set distance [expr { abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    $iterm connect $root
    puts "memory [[$iterm getInst] getName] stays on [$root getName]"
    continue
  }
  set feed $best
  foreach level {1 2} {
    set driver [$feed getFirstOutput]
    if { $feed == $root || $driver == "NULL" } {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::memory_clock_buffer] "memory_clock_buffer_$index"]
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set side [expr { $pin_x < [lindex [center [$iterm getInst]] 0] ? -3000 : 3000 }]
  $buffer setLocation [expr { $pin_x + $side }] $pin_y
  $buffer setPlacementStatus PLACED
  puts "memory [[$iterm getInst] getName] clocked from [$feed getName], beside [$best getName] [expr { $best_distance / 1000.0 }] um away"
  incr index
}

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
