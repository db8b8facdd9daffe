# clock wires are priced on M5, where the leaves will be routed
set_wire_rc -clock -layer M5

source $::env(FLOORPLAN_PLAN)
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]

# memory clock pins wait for the register tree, so that the builder does not give them a tree of their own
set ::memory_clocks {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getName] != [dict get $::floorplan macro_master] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] == "clk" } {
      lappend ::memory_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins held back from the tree: [llength $::memory_clocks]"

if { [dict get $::floorplan level] != "top" } {
  return
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# a placed clock buffer that the repairs leave alone, driving a clock net named after it; a
# netlist cannot give a cell and a net the same name
proc clock_buffer { name master x y input } {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { round($x * $::dbu) }] [expr { round($y * $::dbu) }]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

# clock root, mux and partition clock pins
set partition_clocks {}
foreach partition [dict get $::floorplan partitions] {
  lappend partition_clocks [[$::block findInst [dict get $partition name]] findITerm clk]
}
set root [[lindex $partition_clocks 0] getNet]
set mux [[$root getFirstOutput] getInst]

# The mux is the first cell of every clock path, and its two clk arcs differ by some 40 ps at
# SS, which only port paths pay in full. SLVT halves both.
lassign [dict get $::floorplan core] core_x0 core_y0 core_x1 core_y1
set clock_pin [lindex [[$::block findBTerm clk] getBPins] 0]
set clock_pin_x [expr { [[$clock_pin getBBox] xMin] / double($::dbu) }]
$mux setLocation [expr { round(($clock_pin_x + 1.0) * $::dbu) }] [expr { round(($core_y0 + 1.0) * $::dbu) }]
$mux swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$mux getMaster] getName] _SL]]

# a switching port drives a buffer of its own, never logic, so the clock pin gets one beside it
# The buffer drives only the mux a micron away, so it is a BUFx4f: a BUFx16f there added about
# 6 ps at SS to every clock path.
set port_net [[$::block findBTerm clk] getNet]
set port_loads {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads $iterm
  }
}
set buffered [clock_buffer clock_port_buffer BUFx4f_ASAP7_75t_SL $clock_pin_x [expr { $core_y0 + 1.0 }] $port_net]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $buffered
}

# sink groups: west strip, spine and east region
lassign [dict get $::floorplan spine] spine_x0 spine_y0 spine_x1 spine_y1
set ::centre_y [expr { ($spine_y0 + $spine_y1) / 2.0 }]
set partitions [dict get $::floorplan partitions]
set partition_width [lindex [dict get $::floorplan partition_size] 0]
set column_xs [lsort -real -unique [lmap partition $partitions { dict get $partition x }]]
set west_x [expr { ($core_x0 + [lindex $column_xs 0]) / 2.0 }]
set channel_x [expr { ([lindex $column_xs 0] + $partition_width + [lindex $column_xs end]) / 2.0 }]
set east_x [expr { [lindex $column_xs end] + $partition_width }]

set groups {}
foreach iterm [$root getITerms] {
  if { [$iterm getInst] == $mux || ![$iterm isInputSignal] || [lsearch $partition_clocks $iterm] >= 0 } {
    continue
  }
  lassign [pin_center $iterm] x y
  set group [expr { $x < $channel_x ? "west" : ($x < $east_x ? "spine" : "east") }]
  dict lappend groups $group [list $iterm $x $y]
}

set taps {}
dict for { group sinks } $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr { $sum_x + [lindex $sink 1] }]
    set sum_y [expr { $sum_y + [lindex $sink 2] }]
  }
  dict set taps $group [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]
}

# Where the plan gives a tap line free of macros (between stacked macros, or along the channel of
# rotated ones), the trunk runs on it, and a tap that falls on a macro or its halo moves onto it.
if { [dict exists $::floorplan tap_line] } {
  set ::centre_y [dict get $::floorplan tap_line]
  lassign [dict get $::floorplan macro_size] memory_width memory_height
  set halo [dict get $::floorplan halo]
  foreach slot [dict get $::floorplan slots] {
    set across $memory_width
    set along $memory_height
    if { [lsearch {R90 R270 MXR90 MYR90} [dict get $slot orient]] >= 0 } {
      set across $memory_height
      set along $memory_width
    }
    set x0 [expr { [dict get $slot x] - $halo }]
    set x1 [expr { [dict get $slot x] + $across + $halo }]
    set y0 [expr { [dict get $slot y] - $halo }]
    set y1 [expr { [dict get $slot y] + $along + $halo }]
    dict for { group place } $taps {
      lassign $place x y
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        dict set taps $group [list $x $::centre_y]
      }
    }
  }
}

# trunk: north through the west strip to the spine centre line, then east to the last tap
set pin_xs [lmap iterm $partition_clocks { lindex [pin_center $iterm] 0 }]
set tap_xs [lmap { group place } $taps { lindex $place 0 }]
set trunk_end_x [tcl::mathfunc::max {*}$tap_xs {*}$pin_xs]
set rise [expr { $::centre_y - $core_y0 }]
set length [expr { $rise + $trunk_end_x - $west_x }]

# BUFx16f every 80 um gives about 0.35 ps/um at SS on M6
set trunk_pitch 80.0
set stages [expr { int(ceil($length / $trunk_pitch)) }]
set ::clock_trunk {}
set net $root
for { set i 1 } { $i <= $stages } { incr i } {
  set along [expr { $length * $i / $stages }]
  if { $along <= $rise } {
    set point [list $west_x [expr { $core_y0 + $along }]]
  } else {
    set point [list [expr { $west_x + $along - $rise }] $::centre_y]
  }
  set net [clock_buffer "clock_trunk_$i" BUFx16f_ASAP7_75t_SL {*}$point $net]
  lappend ::clock_trunk [concat [list $net] $point]
}
puts [format "clock trunk: %d buffers over %.0f um" $stages $length]

proc trunk_tap { x } {
  set best ""
  foreach stage $::clock_trunk {
    lassign $stage net tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $::centre_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# one buffer beside each partition clock pin, inside the spine
set ::clock_taps {}
foreach iterm $partition_clocks {
  lassign [pin_center $iterm] x y
  set y [expr { $y < $::centre_y ? $y + 3.0 : $y - 3.0 }]
  set name "clock_[[$iterm getInst] getName]"
  $iterm disconnect
  $iterm connect [clock_buffer $name BUFx12_ASAP7_75t_SL $x $y [trunk_tap $x]]
  lappend ::clock_taps [list $name partition [$iterm getInst]]
}

# one tap for each sink group, at its centre of gravity; the builder grows the tree below it
dict for { group sinks } $groups {
  lassign [dict get $taps $group] x y
  set name "clock_$group"
  set net [clock_buffer $name BUFx16f_ASAP7_75t_SL $x $y [trunk_tap $x]]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::clock_taps [list $name group $net]
  puts [format "clock group %s: %d sinks, tap at %.1f %.1f" $group [llength $sinks] $x $y]
}

# Trunk nets get double spacing on the two top layers. Their width stays the layers' own: the
# width tables of M6 and M7 go from 0.032 to 0.16 um, and the router writes a double width as
# taper, without the spacing either.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net [concat [list $root] [lmap stage $::clock_trunk { lindex $stage 0 }]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
