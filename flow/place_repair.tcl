# setup repair on the legalized placement, since the global placer leaves some cells over macro edges
# that legalization moves far; hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
