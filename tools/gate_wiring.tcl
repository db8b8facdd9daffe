read_db $::env(DATABASE)

# opens, dead ends, rings and joints of the routed wires
utl::redirectStringBegin
set count [check_wiring -verbose]
set output [utl::redirectStringEnd]

puts "begin opens"
foreach line [split $output \n] {
  if { [string trim $line] == "" } {
    continue
  }
  if { [string match {\[*} $line] } {
    puts "note $line"
  } else {
    puts "fault $line"
  }
}
puts "faults $count"
puts "end opens"
