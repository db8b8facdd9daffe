source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# gaps beside macros too narrow for tapped rows
foreach box [dict get $::floorplan blockages] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  puts "placement blockage $x0 $y0 $x1 $y1"
}
