source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# memories in slot order
set memories [macros_of [dict get $::floorplan macro_master]]
set slots [dict get $::floorplan slots]
if { [llength $memories] != [llength $slots] } {
  utl::error FLW 902 "[llength $memories] memories for [llength $slots] slots"
}
foreach name $memories slot $slots {
  place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient]
}

# partitions of the top
if { [dict exists $::floorplan partitions] } {
  set blocks [macros_of [dict get $::floorplan partition_design]]
  set places [dict get $::floorplan partitions]
  if { [llength $blocks] != [llength $places] } {
    utl::error FLW 903 "[llength $blocks] partitions for [llength $places] places"
  }
  foreach place $places {
    place_macro -macro_name [dict get $place name] -location [list [dict get $place x] [dict get $place y]] \
      -orientation [dict get $place orient]
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus LOCKED
    puts "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
  }
}
