# usage: gatesyn tools/synth.tcl LEVEL OUTPUT_FOLDER RTL_FILES..
lassign $argv level out
set sources [lrange $argv 2 end]

set_thread_count 4

# libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set memories [dict create mfib_part fakeram7_64x256 mfib fakeram7_2048x39]
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*} [list \
  $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $nldm/[dict get $memories $level].lib]

# design
# Registers keep their names and polarity, so that equivalence and the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "mfib"} {
  read_rtl -top mfib -blackbox mfib_part $sources
} else {
  read_rtl -top $level $sources
}
link_design

# constraints
# Build for the revision B period. Revision B is reached by ECO on the revision A layout, and
# the estimate shows no area cost for the margin that this leaves in the frozen netlist.
set clk_period 740.7
read_sdc -read_dir /opt/signoff constraints/${level}_flow.sdc
# Port budgets count from the mean clock arrival at the registers, so the estimate gets no tree
# latency on top of them.
set_clock_latency 0 [all_clocks]
set gates [get_cells -hierarchical *.u_cell]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

# synthesis
synthesize -effort high -stages $out/synth_stages
write_netlist $out/synth.v

# cell counts
set kinds {flops {DFF* SDF*} latches {DHL* DLL*} clock_gates ICG* buffers {BUF* HB*} ties TIE* macros {fakeram* mfib_part}}
set counts [dict create logic 0]
foreach kind [dict keys $kinds] {
  dict set counts $kind 0
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set found logic
  dict for {kind patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set found $kind
      }
    }
  }
  dict incr counts $found
}
set table [open $out/synth_cells.txt w]
puts $table [format "%-12s %8s" kind cells]
dict for {kind count} $counts {
  puts $table [format "%-12s %8d" $kind $count]
}
puts $table [format "%-12s %8d" total [llength [get_cells *]]]
close $table

# timing by module
proc report_module_slack {} {
  set worst [dict create]
  set memory_pins [get_pins -of_objects [get_cells -filter {ref_name =~ fakeram*}] -filter {direction == input}]
  foreach pin [concat [all_registers -data_pins] $memory_pins [all_outputs]] {
    set slack [get_property $pin slack_max]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      set module ports
    } elseif {[string first . $name] > 0} {
      set module [lindex [split $name .] 0]
    } else {
      set module $::level
    }
    if {![dict exists $worst $module] || $slack < [dict get $worst $module]} {
      dict set worst $module $slack
    }
  }
  foreach {module slack} [lsort -stride 2 -index 1 -real $worst] {
    puts [format "  %-24s %10.1f" $module $slack]
  }
}

report_results
report_cell_usage -flat
report_estimate -path_count 4
puts [format "worst slack by module at %.1f ps, ideal clocks, fan-out not yet buffered" [get_property [get_clocks clk] period]]
report_module_slack
report_checks -path_count 10

# revision A clock
unset clk_period
read_sdc -read_dir /opt/signoff constraints/${level}_flow.sdc
set_clock_latency 0 [all_clocks]
puts [format "worst slack by module at %.1f ps, ideal clocks, fan-out not yet buffered" [get_property [get_clocks clk] period]]
report_module_slack
report_checks -path_count 10
