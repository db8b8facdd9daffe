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

# each memory clock pin gets a strong leaf buffer of its own beside it, fed from the net that feeds the
# nearest register leaf, so that the pin arrives with that leaf's registers; hung two levels up, the
# macros ran 55 ps ahead of the registers' mean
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
  set driver [$feed getFirstOutput]
  if { $feed != $root && $driver != "NULL" } {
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

# register and macro clock pins below a clock net, through buffers and clock gates
proc clock_sinks { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# A partition's own latency is taken as its slow view's latest clock tree path at 20 ps of slew.
# The earliest path leads to the bucket macros' own branch; the registers lie near the latest
# (mean 249 ps, against 194 to 275 ps, in the routed partition).
proc view_latency { design } {
  foreach file $::env(SLOW_LIB_FILES) {
    if { ![string match "${design}_*.lib" [file tail $file]] } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if { ![regexp "timing_type : max_clock_tree_path;\[^v\]*values\\(\"(\[^\"\]*)\"" $text -> values] } {
      error "no latest clock tree path in $file"
    }
    return [lindex [split $values ,] 3]
  }
  error "no slow view of $design among SLOW_LIB_FILES"
}

# Every tap of the top is brought up to the mean arrival at the top's own registers at SS: a
# group by the mean arrival at its registers, a partition by its clock pin plus its own
# latency. Pads stand ahead of the tap, where a whole group or partition shares them. A later
# tap stays as the builder made it, since the latest would otherwise set the insertion delay
# of all.
if { [dict get $::floorplan level] == "top" } {
  set partition_latency [view_latency [dict get $::floorplan partition_design]]
  set taps {}
  foreach tap $::clock_taps {
    lassign $tap name kind target
    if { $kind == "partition" } {
      lappend taps [list [$::block findInst $name] [get_pins "[$target getName]/clk"] $partition_latency]
    } else {
      lappend taps [list [$::block findInst $name] [clock_sinks $target] 0.0]
    }
  }

  set pad_delay 30.0
  set pads 0
  for { set round 1 } { $round <= 8 } { incr round } {
    estimate_parasitics -placement
    set arrivals [lmap tap $taps { expr { [mean_arrival [lindex $tap 1]] + [lindex $tap 2] } }]
    set sum 0.0
    set registers 0
    foreach tap $taps arrival $arrivals {
      if { [lindex $tap 2] == 0.0 } {
        set sum [expr { $sum + $arrival * [llength [lindex $tap 1]] }]
        incr registers [llength [lindex $tap 1]]
      }
    }
    set target [expr { $sum / $registers }]
    set added 0
    foreach tap $taps arrival $arrivals {
      set inst [lindex $tap 0]
      set count [expr { max(0, int(($target - $arrival) / $pad_delay)) }]
      puts [format "clock balance, round %d: %-20s %6.1f ps against %6.1f ps, %d pads" $round [$inst getName] $arrival $target $count]
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      for { set i 0 } { $i < $count } { incr i } {
        set net [$input getNet]
        $inst setDoNotTouch 0
        $input disconnect
        set pad "clock_pad_[incr pads]"
        $input connect [clock_buffer $pad BUFx4_ASAP7_75t_L [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }] $net]
        $inst setDoNotTouch 1
        incr added
      }
    }
    if { $added == 0 } {
      break
    }
    if { $round == 1 } {
      estimate_parasitics -placement
      set pad_delay [expr { [get_property [get_pins $pad/Y] arrival_max_rise] - [get_property [get_pins $pad/A] arrival_max_rise] }]
      puts [format "clock balance: %.1f ps a pad" $pad_delay]
    }
  }
  puts "clock balance: $pads pads"

  # port registers near the mean
  # Sign-off holds the registers at the bus ports within 5% of the period of the mean arrival at
  # the registers, and the builder's tree under a strip's tap spreads them further than that.
  # The clock buffers between a late one and its tap take the next size up, nearest the register
  # first, until it is within 2% of the period on the placement estimate.
  set tap_names [lmap tap $taps { [lindex $tap 0] getName }]
  set port_registers [dict create]
  foreach path_end [find_timing_paths -from [get_ports $::env(PORT_SKEW_INPUTS)] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    dict set port_registers [get_full_name $cell] $cell
  }
  foreach path_end [find_timing_paths -to [get_ports $::env(PORT_SKEW_OUTPUTS)] -path_delay max \
    -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if { ![$start is_top_level_port] } {
      set cell [get_cells -of_objects $start]
      dict set port_registers [get_full_name $cell] $cell
    }
  }
  set clock_pins [dict create]
  dict for {name cell} $port_registers {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin name] == "CLK" } {
        dict set clock_pins [sta::sta_to_db_inst $cell] $pin
      }
    }
  }
  puts "port registers: [dict size $clock_pins]"
  set sizes {BUFx4 BUFx8 BUFx12}
  set late_limit [expr { 0.02 * [get_property [get_clocks clk] period] }]
  for { set round 1 } { $round <= 4 } { incr round } {
    estimate_parasitics -placement
    set target [mean_arrival [concat {*}[lmap tap $taps { if { [lindex $tap 2] == 0.0 } { lindex $tap 1 } }]]]
    set resized {}
    set late 0
    dict for {register clock_pin} $clock_pins {
      if { [get_property $clock_pin arrival_max_rise] - $target <= $late_limit } {
        continue
      }
      incr late
      set net [[$register findITerm CLK] getNet]
      while { $net != "NULL" } {
        set driver [$net getFirstOutput]
        if { $driver == "NULL" } {
          break
        }
        set buffer [$driver getInst]
        if { [$buffer getName] in $tap_names || ![regexp {^(BUFx[0-9]+)(_ASAP7_75t_S?L)$} [[$buffer getMaster] getName] -> size flavour] } {
          break
        }
        set next [lsearch $sizes $size]
        if { $next >= 0 && $next < [llength $sizes] - 1 } {
          if { [$buffer getName] ni $resized } {
            $buffer setDoNotTouch 0
            $buffer swapMaster [[ord::get_db] findMaster "[lindex $sizes [expr { $next + 1 }]]$flavour"]
            lappend resized [$buffer getName]
          }
          break
        }
        set net [[$buffer findITerm A] getNet]
      }
    }
    puts [format "port registers, round %d: %d later than %.1f ps + %.1f ps, %d clock buffers resized" \
      $round $late $target $late_limit [llength $resized]]
    if { [llength $resized] == 0 } {
      break
    }
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
