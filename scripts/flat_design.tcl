# the final netlists of both levels, linked flat; each caller defines fail first
foreach name $::required {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    fail "$name is not given"
  }
}
set inputs [concat $::env(LIBS) [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PART_NETLIST) $::env(PART_SPEF)]]
foreach file $inputs {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "cannot read $file"
  }
}

# design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
if { [catch { link_design mfib } message] } {
  fail "link: $message"
}
set partitions [get_cells -quiet -filter "ref_name == $::env(PART_DESIGN)" *]
if { [llength $partitions] == 0 } {
  fail "no instance of $::env(PART_DESIGN) in the top"
}

proc read_flat_parasitics { partitions } {
  if { [catch { read_spef $::env(TOP_SPEF) } message] } {
    fail "top parasitics: $message"
  }
  foreach partition $partitions {
    if { [catch { read_spef -path [get_full_name $partition] $::env(PART_SPEF) } message] } {
      fail "parasitics of [get_full_name $partition]: $message"
    }
  }
}
