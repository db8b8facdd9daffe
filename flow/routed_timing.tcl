foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
set ::clk_period $::env(PERIOD)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set_propagated_clock [all_clocks]

puts [format "%s corner, period %.1f ps: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $::env(CORNER_NAME) [get_property [get_clocks clk] period] [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
