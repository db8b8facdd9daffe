foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

if { [info exists ::env(LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  exit 0
}

set ::clk_period $::env(PERIOD)
set ::clock_tree_built 1

# The functional constraints drive every input from a buffer, which a view must leave out, since
# the chip times its own drivers; with timing_views set they skip it.
set ::timing_views 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if { [info exists ::env(LIBERTY)] } {
  write_timing_model -library_name [file rootname [file tail $::env(LIBERTY)]] -cell_name $design $::env(LIBERTY)
}

# Port slacks of the layout at the budgets of its bus ports, for the view to be timed against.
# Clock uncertainty is left out, so that only the view's own delays and checks are compared.
if { [info exists ::env(PORT_SLACKS)] } {
  set_clock_uncertainty 0 [all_clocks]
  set mean [mean_clock_arrival clk]
  set inputs [get_ports $::env(INPUTS)]
  set outputs [get_ports $::env(OUTPUTS)]
  set_input_delay -clock clk -max [expr { $mean + $::env(INPUT_SHARE) * $::clk_period }] $inputs
  set_input_delay -clock clk -min $mean $inputs
  set_output_delay -clock clk -max [expr { $::env(OUTPUT_SHARE) * $::clk_period - $mean }] $outputs
  set_output_delay -clock clk -min [expr { -$mean }] $outputs

  set file [open $::env(PORT_SLACKS) w]
  puts $file [list mean $mean]
  foreach {group option ports} [list inputs -from $inputs outputs -to $outputs] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths $option $ports -path_delay $delay] 0]
      puts $file [list "$group $delay" [format %.2f [get_property $path slack]]]
    }
  }
  close $file

  # a netlist of one instance of the design, with its ports
  set buses {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if { $direction ni {input output} } {
      continue
    }
    if { [regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> name bit] } {
      set msb [expr { [dict exists $buses $name] ? max($bit, [lindex [dict get $buses $name] 1]) : $bit }]
      dict set buses $name [list $direction $msb]
    } else {
      dict set buses [get_full_name $port] [list $direction -1]
    }
  }
  set file [open $::env(WRAPPER) w]
  puts $file "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name port} $buses {
    lassign $port direction msb
    puts $file "  $direction [expr { $msb >= 0 ? "\[$msb:0\] " : "" }]$name;"
  }
  puts $file "  $design u_$design ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
}
