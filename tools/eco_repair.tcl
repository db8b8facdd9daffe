set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set changes_left $::env(ECO_CHANGES_LEFT)
set slvt_limit $::env(ECO_SLVT_LIMIT)

proc is_physical { master } {
  return [expr { [$master getType] in {CORE_SPACER CORE_WELLTAP} }]
}

# changes of this round against its start: added, removed and resized cells, fill aside
proc round_changes {} {
  global block start
  set count 0
  set present [dict create]
  foreach inst [$block getInsts] {
    if { [is_physical [$inst getMaster]] } {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if { ![dict exists $start $name] } {
      incr count
    } elseif { [lindex [dict get $start $name] 0] != [[$inst getMaster] getName] } {
      incr count
    }
  }
  dict for {name state} $start {
    set master [[ord::get_db] findMaster [lindex $state 0]]
    if { ![is_physical $master] && ![dict exists $present $name] } {
      incr count
    }
  }
  return $count
}

proc slvt_percent {} {
  global block
  set all 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [is_physical $master] || ![regexp {_ASAP7_75t_(S?L|R|SRAM)$} [$master getName] -> flavour] } {
      continue
    }
    incr all
    if { $flavour == "SL" } {
      incr slvt
    }
  }
  return [expr { 100.0 * $slvt / $all }]
}

# Start cells that grew and find no room where they stand. The new cells are legalized first with
# every start cell held, then held themselves while the grown cells may move; a grown cell that
# moves would break the frozen placement.
proc misfits {} {
  global block start
  set grown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] } {
      continue
    }
    set before [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
    if { [[$inst getMaster] getWidth] > [$before getWidth] } {
      lappend grown $name
    }
  }
  if { [llength $grown] == 0 } {
    return {}
  }

  begin_trial
  set new_cells {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    if { [dict exists $start [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    } else {
      lappend new_cells $inst
    }
  }
  detailed_placement
  foreach inst $new_cells {
    $inst setPlacementStatus LOCKED
  }
  foreach name $grown {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement

  set moved {}
  foreach name $grown {
    set inst [$block findInst $name]
    if { [$inst getLocation] != [lindex [dict get $start $name] 1] || [$inst getOrient] != [lindex [dict get $start $name] 2] } {
      lappend moved $name
    }
  }
  end_trial -undo
  return $moved
}

# The repair shoves neighbours of a grown cell aside by a site, even dont_touch registers of the
# clock tree, so every start cell goes back to its place after each repair.
proc put_back {} {
  global block start
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] } {
      continue
    }
    lassign [dict get $start $name] master location orient
    if { [$inst getLocation] != $location || [$inst getOrient] != $orient } {
      $inst setLocation {*}$location
      $inst setOrient $orient
      incr count
    }
  }
  if { $count > 0 } {
    puts "$count shoved cells put back"
  }
}

proc restore_cells { names } {
  global block start
  foreach name $names {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
    $inst setLocation {*}[lindex [dict get $start $name] 1]
    $inst setOrient [lindex [dict get $start $name] 2]
    $inst setDoNotTouch 1
    lappend ::restored $name
  }
}

proc setup_repair { moves share } {
  global setup_margin
  repair_timing -setup -setup_margin $setup_margin -sequence $moves -repair_tns $share
  put_back

  # sizes that do not fit in place are taken back, and the repair looks for others
  for {set pass 1} {$pass <= 3} {incr pass} {
    set misfit [misfits]
    if { [llength $misfit] == 0 } {
      return
    }
    puts "[llength $misfit] grown cells find no room in place and are restored"
    restore_cells $misfit
    repair_timing -setup -setup_margin $setup_margin -sequence $moves -repair_tns $share
    put_back
  }
  restore_cells [misfits]
}

# Cell area counts for little in an ECO of a few hundred cells, so the repair may spend more of it on
# each picosecond than in the layout; at its own price it stopped 1.7 ps short at the partition.
set_opt_config -area_per_period 20

# setup at the slow corner
# Threshold swaps and sizes go first, and buffers only where they fall short. A pass that breaks
# the change budget or the SLVT cap is taken back and tried on fewer failing ends.
set restored {}
foreach moves $::env(ECO_SETUP_MOVES) {
  foreach share {100 50 25} {
    if { [worst_slack -corner slow -max] >= $setup_margin } {
      break
    }
    begin_trial
    setup_repair $moves $share
    set changes [round_changes]
    set slvt [slvt_percent]
    puts [format "setup repair (%s) on %d%% of failing ends: WNS %.1f ps, TNS %.1f ps, %d changes of %d left, SLVT %.1f%%" \
      $moves $share [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] $changes $changes_left $slvt]
    if { $changes <= $changes_left && $slvt <= $slvt_limit } {
      end_trial -keep
      break
    }
    end_trial -undo
  }
}

# hold at the fast corner, padding only the ends under the margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
put_back
set misfit [misfits]
if { [llength $misfit] > 0 } {
  puts "[llength $misfit] cells grown by the hold repair find no room in place and are restored"
  restore_cells $misfit
}

# late port paths on the fastest layers
# A straight net over ECO_LAYER_LENGTH microns on a port path still under the margin is routed again
# on the top layer of its direction. Sizes alone left a partition scan output 2 ps short, since its
# chain of large inverters across the block was already as fast as cells make it. Inside the block
# the same move lost up to 40 ps, on short hops into the macro pins, so it is kept to port paths.
lassign $::env(ECO_FAST_LAYERS) horizontal_layer vertical_layer
set length_limit [expr { $::env(ECO_LAYER_LENGTH) * [$block getDbUnitsPerMicron] }]
set late_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
  if { ![[get_property $path_end startpoint] is_top_level_port] && ![[get_property $path_end endpoint] is_top_level_port] } {
    continue
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" || [$net isDoNotTouch] } {
      continue
    }
    set box [$net getTermBBox]
    set long [expr { max([$box dx], [$box dy]) }]
    set short [expr { min([$box dx], [$box dy]) }]
    if { $long > $length_limit && $short < 0.1 * $long } {
      dict set late_nets [$net getName] [expr { [$box dx] > [$box dy] ? $horizontal_layer : $vertical_layer }]
    }
  }
}
dict for {name layer} $late_nets {
  set_net_routing -layers $layer [sta::db_to_sta_net [$block findNet $name]]
  lappend reroute $name
}
puts "late port path nets routed again on $horizontal_layer or $vertical_layer: [dict size $late_nets]"

set changes [round_changes]
set slvt [slvt_percent]
puts [format "repair: %d changes of %d left, SLVT %.1f%% of cells" $changes $changes_left $slvt]
if { $changes > $changes_left } {
  error "the round changes $changes cells, over the $changes_left left of the budget"
}
if { $slvt > $slvt_limit } {
  error [format "SLVT is %.1f%% of cells, over the cap of %s%%" $slvt $slvt_limit]
}

foreach name $restored {
  [$block findInst $name] setDoNotTouch 0
}
