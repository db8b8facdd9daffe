source $::env(FLOORPLAN_PLAN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps where the top's own cells stand; M7 straps over the whole die are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pitch is the distance between the two partition columns' middles over 27, and the offset
# puts a VSS|VDD gap of 0.128 um on the middle of each column, so that both nets cross every
# partition supply pin at its middle as well as every 10.576 um along it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.576 -offset 3.88
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts of 32 nm at an 80 nm pitch both ways keep the deck's 45 nm cut spacing and fill the
# crossing of a 0.288 um M6 strap and a 0.544 um M7 strap with seven columns of three
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# partitions: the M7 straps land on their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [dict get $::floorplan partition_design] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# result memories: their M4 supply bars meet M5 straps when they stand upright; rotated, the bars
# run north-south beside the M5 straps, so the M6 straps cross them through stacked vias
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [dict get $::floorplan macro_master] \
  -halo {2.0 2.0 2.0 2.0}
if { [dict exists $::floorplan memory_channel] } {
  add_pdn_connect -grid memories -layers {M4 M6}
} else {
  add_pdn_connect -grid memories -layers {M4 M5}
}
