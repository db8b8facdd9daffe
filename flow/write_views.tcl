foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# the port drivers stay out of the view, since the top times its own drivers
set ::timing_views 1
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if { [[ord::get_db_block] designIsRouted] } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
if { $::env(CLOCK_TREE) } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

if { [info exists ::env(LIBERTY)] } {
  write_timing_model -library_name [file rootname [file tail $::env(LIBERTY)]] -cell_name [[ord::get_db_block] getName] $::env(LIBERTY)
}
if { [info exists ::env(LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)

  # the top mirrors its northern partitions about the x axis, which the abstract must allow
  set file [open $::env(LEF)]
  set text [read $file]
  close $file
  set text [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
  set file [open $::env(LEF) w]
  puts -nonewline $file $text
  close $file
}
