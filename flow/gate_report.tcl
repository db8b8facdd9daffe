foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Every check prints its section whole once it has run, as fault and note lines and a fault
# count, so that a check cut short leaves no section behind.
proc captured { command } {
  utl::redirectStringBegin
  set failed [catch { uplevel 1 $command } message]
  set output [utl::redirectStringEnd]
  set lines {}
  foreach line [split $output \n] {
    if { [string trim $line] != "" } {
      lappend lines $line
    }
  }
  return [list $failed $message $lines]
}

# indented lines of a check's output name its faults, the rest are notes
proc faults_and_notes { lines } {
  set faults {}
  set notes {}
  foreach line $lines {
    if { [string match " *" $line] } {
      lappend faults [string trim $line]
    } else {
      lappend notes $line
    }
  }
  return [list $faults $notes]
}

proc section { name faults notes count } {
  puts "begin $name"
  foreach line $notes {
    puts "note $line"
  }
  foreach line $faults {
    puts "fault $line"
  }
  puts "faults $count"
  puts "end $name"
}

# constraints of the flow
set ::clock_tree_built 1
lassign [captured { read_sdc $::env(FLOW_SDC) }] failed message notes
if { $failed } {
  error $message
}
section constraints {} $notes 0

# timing endpoints without a check
lassign [captured { check_setup -verbose -unconstrained_endpoints }] failed message lines
if { $failed } {
  error $message
}
lassign [faults_and_notes $lines] faults notes
section unconstrained $faults $notes [llength $faults]

# placement legality
lassign [captured { check_placement -verbose }] failed message lines
lassign [faults_and_notes $lines] faults notes
if { $failed && [llength $faults] == 0 } {
  lappend faults $message
}
if { !$failed && [llength $faults] > 0 } {
  set notes [concat $notes $faults]
  set faults {}
}
section placement $faults $notes [llength $faults]

# macros: placed and fixed, inside the core, in an orientation that the master allows, on the
# manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  if { $status ni {FIRM LOCKED COVER} } {
    lappend faults "$name placement status $status"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name outside the core"
  }
  set allowed {R0}
  if { [$master getSymmetryX] } {
    lappend allowed MX
  }
  if { [$master getSymmetryY] } {
    lappend allowed MY
  }
  if { [$master getSymmetryX] && [$master getSymmetryY] } {
    lappend allowed R180
  }
  if { [$master getSymmetryR90] } {
    lappend allowed R90 R270 MXR90 MYR90
  }
  if { $orient ni $allowed } {
    lappend faults "$name orientation $orient, [$master getName] allows [join $allowed {, }]"
  }
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend faults "$name origin $x $y off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set other [[lindex $macros $j] getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
section macros $faults [list "[llength $macros] macros"] [llength $faults]

# supply pins of every instance, and the grid of every supply net
set faults {}
set notes {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif { [$net getSigType] != $type } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName], a [$net getSigType] net"
    }
  }
}
lappend notes "$pins supply pins"
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  lassign [captured { check_power_grid -net [$net getName] }] failed message lines
  set notes [concat $notes $lines]
  if { $failed } {
    lappend faults "grid of [$net getName]: $message"
  }
}
section supply $faults $notes [llength $faults]

# signal nets with two pins or more and no wire
set faults {}
set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr nets
  if { [$net getWire] == "NULL" } {
    lappend faults [$net getName]
  }
}
section unrouted $faults [list "$nets nets"] [llength $faults]
