source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc track_position { layer position } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [$layer getDirection] == "VERTICAL" } {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  set index [expr { round(($position * $dbu - $origin) / double($step)) }]
  return [expr { ($origin + $index * $step) / double($dbu) }]
}

set planned [dict create]
foreach {edge layer_name} [dict get $::floorplan pin_layers] {
  set layer [$tech findLayer $layer_name]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set depth [expr { 6 * [$layer getPitch] / double($dbu) }]
  foreach pin [dict get $::floorplan pins $edge] {
    lassign $pin name position
    set position [track_position $layer $position]
    switch $edge {
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
      south { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      west  { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
      east  { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
    }
    if { $edge == "north" || $edge == "south" } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    dict set planned $name [list $layer_name $location $size]
  }
}

# every signal port gets its planned place
set missing {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { ![dict exists $planned $name] } {
    lappend missing $name
    continue
  }
  lassign [dict get $planned $name] layer_name location size
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary
}
if { [llength $missing] > 0 } {
  utl::error FLW 901 "ports without a planned place: [lrange $missing 0 9]"
}
