read_db $::env(DATABASE)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid eq "NULL" || $grid eq "" } {
  puts stderr "congestion_grid: $::env(DATABASE) holds no gcell grid, so it was saved before global routing"
  exit 1
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set die [$block getDieArea]
set out [open $::env(GRID) w]

puts $out "design [$block getName]"
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $columns"
puts $out "y $rows"

# macros and partitions, for their outlines
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# capacity and usage of each gcell, a line a row from the south, as pairs from the west; the usage
# includes the tracks that obstructions, power straps and layer derating take
set layer_count 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  puts $out "layer [$layer getName] [$layer getDirection]"
  for { set row 0 } { $row < [llength $rows] } { incr row } {
    set values {}
    for { set column 0 } { $column < [llength $columns] } { incr column } {
      lappend values [expr { int([$grid getCapacity $layer $column $row]) }] \
        [expr { int([$grid getUsage $layer $column $row]) }]
    }
    puts $out $values
  }
  incr layer_count
}
close $out
write_global_route_segments $::env(SEGMENTS)

if { $layer_count == 0 } {
  puts stderr "congestion_grid: no routing layers in the technology"
  exit 1
}
puts "wrote $::env(GRID): [llength $columns] x [llength $rows] gcells, $layer_count routing layers"
