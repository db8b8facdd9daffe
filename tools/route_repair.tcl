define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The wires on global routes were estimated a little short of their extraction, so a few ends
# miss by some picoseconds once routed. Hold repair pads only the ends under its margin: left to
# itself it also padded the many ends that meet hold narrowly, 9,571 buffers at the top.
# Slew and capacitance are repaired only where ROUTED_SLEW_REPAIR is 1, the partition, whose
# setup repair leaves a few pins over the slew limit. At the top the repair wants sharper edges
# on five nets into the partitions, against crosstalk, and buffered them twice each without
# clearing them; no limit fails there.
set design_args [expr { [info exists ::env(ROUTED_SLEW_REPAIR)] && $::env(ROUTED_SLEW_REPAIR) ? {} : {-skip_design} }]
repair_routed_timing -rounds 3 -setup_margin 2 -hold_margin 2 -hold_args -hold_missed_only {*}$design_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# the flow's router report, now of the repaired wires
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
