# clock wires are priced on M5, where the tree will be routed
set_wire_rc -clock -layer M5

# memory clock pins wait for the register tree, so that the builder does not give them a tree of their own
source $::env(FLOORPLAN_PLAN)
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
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
