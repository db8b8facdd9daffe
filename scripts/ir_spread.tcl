# Static IR drop of the top's grid with every partition's current taken over its supply pins.
#
# The top is read from its final DEF with the partition's abstract. Each partition draws the
# power of its own run, which the solver spreads over the pin shapes of the instance; the sign-off
# command's solver takes it in at the middle of each of the partition's supply pin straps instead.
# The top's own cells draw the power of the workload's activity (a VCD of the top's nets) with
# its parasitics at the typical corner, each result macro its power from the specification.
# Without a VCD every net toggles at ACTIVITY, every clock net at the clock's rate. The net is fed
# over its M7 supply pins, a source every FEED_PITCH um along each. The drop adds up linearly, so
# a second solve with the partitions' current alone gives their share.
#
# Environment: TECH_LEF, PLATFORM_RC (setRC.tcl), LEFS (cells and macros), PART_LEF, DEF, LIBS,
# SDC, CLK_PERIOD (empty for the constraints' own), SPEF, PART_MW, MACRO_MW (list of master and
# mW), VCD, VCD_SCOPE, VCD_BEGIN, VCD_END (in the dump's time steps; VCD empty for none),
# ACTIVITY, FEED_PITCH, VOLTS, NETS, LIMIT_PCT, WORK.

proc fail { message } {
  puts "FAIL IR drop: $message"
  exit 1
}

foreach name {TECH_LEF PLATFORM_RC LEFS PART_LEF DEF LIBS SDC SPEF PART_MW MACRO_MW VCD VCD_SCOPE VCD_BEGIN VCD_END ACTIVITY FEED_PITCH VOLTS NETS LIMIT_PCT WORK} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $::env(PART_LEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
# the constraints take the revision's period from clk_period
if { [info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) != "" } {
  set ::clk_period $::env(CLK_PERIOD)
}
read_sdc $::env(SDC)
puts "clock: [get_property [get_clocks clk] period] ps"

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if { $::env(VCD) != "" } {
  read_vcd -scope $::env(VCD_SCOPE) -nets -begin_time $::env(VCD_BEGIN) -end_time $::env(VCD_END) $::env(VCD)
  puts "activity: the workload's dump, $::env(VCD_BEGIN) to $::env(VCD_END)"
} else {
  set_power_activity -global -activity $::env(ACTIVITY)
  puts "activity: $::env(ACTIVITY) on every net, no dump"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The technology LEF gives no resistance. The platform's RC settings give kilohms per micron of a
# minimum-width wire and kilohms per cut: as ohms per square and per cut they go on the layers.
set tech [ord::get_db_tech]
set file [open $::env(PLATFORM_RC)]
set resistances 0
foreach line [split [read $file] \n] {
  if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms] } {
    set layer [$tech findLayer $name]
    $layer setResistance [expr { $kohms * 1e3 * [$layer getWidth] / double($dbu) }]
    incr resistances
  } elseif { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms] } {
    [$tech findLayer $name] setResistance [expr { $kohms * 1e3 }]
    incr resistances
  }
}
close $file
if { $resistances < 13 } {
  fail "$resistances layer resistances in $::env(PLATFORM_RC), 13 expected (M1 to M7, V1 to V6)"
}

# partitions and result macros at their stated powers
set partitions 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "mfib_part" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $::env(PART_MW) * 1e-3 }]
    incr partitions
  } elseif { [dict exists $::env(MACRO_MW) $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { [dict get $::env(MACRO_MW) $master] * 1e-3 }]
  }
}
if { $partitions != 4 } {
  fail "$partitions partitions found, 4 expected"
}

foreach net_name $::env(NETS) {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no net $net_name"
  }
  set_pdnsim_net_voltage -net $net_name -voltage [expr { [$net getSigType] == "GROUND" ? 0 : $::env(VOLTS) }]
}

# sources along each net's supply pins on the top layer of the grid
proc write_sources { net_name volts } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vsrc [file join $::env(WORK) $net_name.vsrc]
  set file [open $vsrc w]
  set sources 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] != "M7" } {
          continue
        }
        set x1 [expr { [$box xMin] / double($dbu) }]
        set y1 [expr { [$box yMin] / double($dbu) }]
        set x2 [expr { [$box xMax] / double($dbu) }]
        set y2 [expr { [$box yMax] / double($dbu) }]
        set size [expr { min($x2 - $x1, $y2 - $y1) }]
        if { $x2 - $x1 >= $y2 - $y1 } {
          for { set x [expr { $x1 + $size / 2 }] } { $x < $x2 } { set x [expr { $x + $::env(FEED_PITCH) }] } {
            puts $file [format "%.4f, %.4f, %.4f, %s" $x [expr { ($y1 + $y2) / 2 }] $size $volts]
            incr sources
          }
        } else {
          for { set y [expr { $y1 + $size / 2 }] } { $y < $y2 } { set y [expr { $y + $::env(FEED_PITCH) }] } {
            puts $file [format "%.4f, %.4f, %.4f, %s" [expr { ($x1 + $x2) / 2 }] $y $size $volts]
            incr sources
          }
        }
      }
    }
  }
  close $file
  if { $sources == 0 } {
    fail "$net_name has no supply pin on M7"
  }
  return [list $vsrc $sources]
}

# solves a net and returns its worst drop in % with its place, and the worst away from the partitions
proc solve { net_name volts vsrc tag } {
  set voltages [file join $::env(WORK) $net_name.$tag.voltage.csv]
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages \
    -error_file [file join $::env(WORK) $net_name.$tag.errors.txt]
  set file [open $voltages]
  gets $file
  set worst {0 {}}
  set worst_top {0 {}}
  set pins 0
  while { [gets $file line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 } {
      fail "unread line in $voltages: $line"
    }
    lassign $fields inst terminal layer x y voltage
    set drop [expr { abs($voltage - $volts) }]
    incr pins
    if { $drop > [lindex $worst 0] } {
      set worst [list $drop "$inst ($x, $y)"]
    }
    if { ![string match u_part* $inst] && $drop > [lindex $worst_top 0] } {
      set worst_top [list $drop "$inst ($x, $y)"]
    }
  }
  close $file
  if { $pins == 0 } {
    fail "no instance pin in $voltages"
  }
  return [list [expr { 100.0 * [lindex $worst 0] / $::env(VOLTS) }] [lindex $worst 1] \
    [expr { 100.0 * [lindex $worst_top 0] / $::env(VOLTS) }] [lindex $worst_top 1]]
}

# every current: the verdict
set worst_pct 0
set feeds {}
foreach net_name $::env(NETS) {
  set net [$block findNet $net_name]
  set volts [expr { [$net getSigType] == "GROUND" ? 0 : $::env(VOLTS) }]
  lassign [write_sources $net_name $volts] vsrc sources
  dict set feeds $net_name [list $volts $vsrc]
  lassign [solve $net_name $volts $vsrc all] pct where pct_top where_top
  puts [format "%s: %d sources, worst %.3f%% at %s; away from the partitions %.3f%% at %s" \
    $net_name $sources $pct $where $pct_top $where_top]
  set worst_pct [expr { max($worst_pct, $pct) }]
}

# the partitions' share alone: every other instance without power (the drop adds up linearly)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mfib_part" } {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}
foreach net_name $::env(NETS) {
  lassign [dict get $feeds $net_name] volts vsrc
  lassign [solve $net_name $volts $vsrc partitions] pct where
  puts [format "%s, the partitions' current alone: worst %.3f%% at %s" $net_name $pct $where]
}

if { $worst_pct > $::env(LIMIT_PCT) } {
  puts [format "FAIL IR drop: %.3f%% over the %s%% limit" $worst_pct $::env(LIMIT_PCT)]
  exit 1
}
puts [format "PASS IR drop: %.3f%% within the %s%% limit" $worst_pct $::env(LIMIT_PCT)]
