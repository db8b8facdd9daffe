source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# split items {object x y} into count groups of equal size, cutting the longer side
proc bisect { items count } {
  if { $count <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set low_count [expr { $count / 2 }]
  set cut [expr { ([llength $items] * $low_count) / $count }]
  return [concat [bisect [lrange $sorted 0 [expr { $cut - 1 }]] $low_count] \
    [bisect [lrange $sorted $cut end] [expr { $count - $low_count }]]]
}

# rows of a band, boustrophedon, from the far side of the pin edge or towards it
proc serpentine { items toward_pins } {
  set ys [lmap item $items { lindex $item 2 }]
  set xs [lmap item $items { lindex $item 1 }]
  set area [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) \
    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1) }]
  set band [expr { max(1080, int(2 * sqrt($area / [llength $items]))) }]
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr { [lindex $item 2] / $band }] $item
  }
  set keys [lsort -integer [dict keys $rows]]
  if { ($::scan_edge == "north") != $toward_pins } {
    set keys [lreverse $keys]
  }
  set ordered {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if { !$forward } {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
    set forward [expr { !$forward }]
  }
  return $ordered
}

# a chain leaves the pin edge down the west half of its strip and comes back up the east half
proc chain_order { items } {
  set sorted [lsort -integer -index 1 $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [serpentine [lrange $sorted 0 [expr { $half - 1 }]] 0] [serpentine [lrange $sorted $half end] 1]]
}

# strips of equal count from west to east
proc strips { items count } {
  set sorted [lsort -integer -index 1 $items]
  set groups {}
  for { set i 0 } { $i < $count } { incr i } {
    set first [expr { ([llength $sorted] * $i) / $count }]
    set last [expr { ([llength $sorted] * ($i + 1)) / $count - 1 }]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

# a synchronizer's first stage takes a port, maybe through buffers, and feeds one flop only
proc first_stage { inst } {
  set data [[$inst findITerm D] getNet]
  while { $data != "NULL" && [llength [$data getBTerms]] == 0 } {
    set driver [$data getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set data [[[$driver getInst] findITerm A] getNet]
  }
  set output [[$inst findITerm QN] getNet]
  if { $data == "NULL" || $output == "NULL" } {
    return 0
  }
  # the flop's inverted output may reach the second stage through an inverter
  set loads {}
  set nets [list $output]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "SI" } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$load getMaster] getName]] && [[$load findITerm Y] getNet] != "NULL" } {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [expr { [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] == "D" }]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 905 "no scan port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc tie_driven { net } {
  set driver [$net getFirstOutput]
  return [expr { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] }]
}

proc remove_unused_ties { block } {
  foreach inst [$block getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}

# the output port is driven by a tie, alone or behind a buffer; the chain takes its place
proc drive_port { block name source } {
  set net [port_net $block $name]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    if { ![tie_driven [$input getNet]] } {
      utl::error FLW 906 "scan port $name is already driven by logic"
    }
    $input disconnect
    $input connect $source
    return
  }
  if { $driver != "NULL" } {
    if { ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      utl::error FLW 906 "scan port $name is already driven by logic"
    }
    $driver disconnect
  }
  # bus brackets in an instance name break the parasitics' name matching
  set buffer_name "[string map {[ _ ] {}} $name]_scan_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_cell] $buffer_name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lassign [center [[$source getFirstOutput] getInst]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc output_net { block inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# the partition pin feeds the flop, and the flop drives the port in place of the placer's buffers
proc end_partition_chain { block name inst } {
  set nets [list [port_net $block $name]]
  set driver [[lindex $nets 0] getFirstOutput]
  while { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set buffer [$driver getInst]
    lappend nets [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    set driver [[lindex $nets end] getFirstOutput]
  }
  if { $driver == "NULL" || ![[[$driver getInst] getMaster] isBlock] } {
    utl::error FLW 909 "scan port $name is not driven by a partition"
  }
  $driver disconnect
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  set chain [odb::dbNet_create $block "[$inst getName]_scan_in"]
  $driver connect $chain
  [$inst findITerm SI] connect $chain
  drive_port $block $name [output_net $block $inst]
}

set ::scan_buffer_cell BUFx4_ASAP7_75t_L
set chain_count [dict get $::floorplan scan_chains]
set chain_limit [dict get $::floorplan max_chain_length]

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    lappend flops [concat [list $inst] [center $inst]]
  }
}

# partition chains end on own flops nearest their ports
# A partition's scan output would otherwise have to cross the top within the output budget of
# its port, which it misses from the northern partitions.
set partition_ends {}
if { [dict get $::floorplan level] == "top" } {
  set own_ports [concat {*}[dict get $::floorplan scan_ports]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match {scan_out\[*} $name] || $name in $own_ports } {
      continue
    }
    lassign [center $bterm] x y
    set nearest [lsort -integer -index 1 [lmap item $flops {
      list $item [expr { abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) }]
    }]]
    foreach entry $nearest {
      set item [lindex $entry 0]
      if { ![first_stage [lindex $item 0]] } {
        break
      }
    }
    lappend partition_ends [list $name [lindex $item 0]]
    set flops [lsearch -all -inline -not -exact $flops $item]
  }
}

if { [llength $flops] > $chain_count * $chain_limit } {
  utl::error FLW 907 "[llength $flops] scan flops exceed $chain_count chains of $chain_limit"
}

# chains from west to east, each on the ports nearest to it
set ::scan_edge [dict get $::floorplan scan_edge]
set port_pairs [lsort -integer -index 0 [lmap ports [dict get $::floorplan scan_ports] {
  list [lindex [center [$block findBTerm [lindex $ports 0]]] 0] $ports
}]]
set chain 0
foreach group [strips $flops $chain_count] entry $port_pairs {
  set ports [lindex $entry 1]
  lassign $ports input output
  set order [lmap item [chain_order $group] { lindex $item 0 }]
  if { [first_stage [lindex $order end]] } {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  set previous [port_net $block $input]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  drive_port $block $output $previous
  puts "scan chain $chain: $input to $output, [llength $order] flops"
  incr chain
}
foreach end $partition_ends {
  lassign $end name inst
  end_partition_chain $block $name $inst
  puts "partition chain to $name: one more flop, [$inst getName]"
}
remove_unused_ties $block

# scan enable tree, clustered by place, in place of the repeaters that the placer gave it
proc repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc repeater_tree { net inverted } {
  set sinks {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![repeater $inst] } {
      lappend sinks [list $iterm $inverted]
      continue
    }
    lappend repeaters $inst
    set below [expr { [string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted }]
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        lassign [repeater_tree [$output getNet] $below] more_sinks more_repeaters
        set sinks [concat $sinks $more_sinks]
        set repeaters [concat $repeaters $more_repeaters]
      }
    }
  }
  return [list $sinks $repeaters]
}

set enable [[[lindex [lindex $flops 0] 0] findITerm SE] getNet]
$enable setDoNotTouch 0
while { [set driver [$enable getFirstOutput]] != "NULL" && [repeater [$driver getInst]] } {
  set input [[[$driver getInst] findITerm A] getNet]
  if { [llength [$input getBTerms]] > 0 } {
    break
  }
  set enable $input
}
lassign [repeater_tree $enable 0] sinks repeaters
foreach sink $sinks {
  lassign $sink iterm inverted
  if { $inverted } {
    utl::error FLW 908 "[[$iterm getInst] getName] takes the scan enable inverted"
  }
  $iterm disconnect
  $iterm connect $enable
}
foreach inst $repeaters {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}
puts "scan enable: [llength $repeaters] placer repeaters removed"
set nodes {}
foreach iterm [$enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend nodes [concat [list $iterm] [center [$iterm getInst]]]
  }
}
set level 0
set fanout 24
set buffer_master [$db findMaster $::scan_buffer_cell]
while { [llength $nodes] > $fanout } {
  set next {}
  set count [expr { int(ceil([llength $nodes] / double($fanout))) }]
  set index 0
  foreach group [bisect $nodes $count] {
    set net [odb::dbNet_create $block "scan_enable_${level}_${index}"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_${index}"]
    [$buffer findITerm Y] connect $net
    set xs 0
    set ys 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr xs $x
      incr ys $y
    }
    set x [expr { $xs / [llength $group] }]
    set y [expr { $ys / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $enable
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set nodes $next
  set fanout 8
  incr level
}
