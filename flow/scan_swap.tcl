set block [ord::get_db_block]
set db [ord::get_db]

set enable [[$block findBTerm scan_en] getNet]

# plain flops become scan flops of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $master_name -> drive suffix] } {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}${suffix}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 904 "no scan flop SDFH${drive}${suffix} for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
puts "scan flops swapped in: $swapped"

# The placer leaves the enable alone until the stitching builds its tree: its timing-driven
# repair would otherwise buffer it into a form that the stitching can't take apart.
$enable setDoNotTouch 1
