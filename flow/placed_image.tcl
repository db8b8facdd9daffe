read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 1600
if { [info exists ::env(WIDTH)] } {
  set width $::env(WIDTH)
}
save_image -width $width $::env(IMAGE)
