foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# the flow constraints at the asked period, with the port delays at their shares of it
set ::clk_period $::env(PERIOD)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts [format "period %.1f ps: WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
  [get_property [get_clocks clk] period] [worst_slack -max] [total_negative_slack -max] \
  [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
