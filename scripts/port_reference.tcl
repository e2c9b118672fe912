# The top's port reference registers at one corner, as the top's own timing picks them: the top's
# netlist with the tiles' timing views, its parasitics and its SDC. Prints one line a clock,
# "port_reference CLOCK PIN", for the flat timing, whose netlist also holds the tiles' registers.

set check_name port_reference
source scripts/views_design.tcl

# at_mean_arrival, which the SDC calls for each clock, records the register that it picked.
set found 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  if {[string match u_tile* $pin]} {
    check_fail "reference $pin of $clock lies inside a tile"
  }
  puts "port_reference $clock $pin"
  incr found
}
if {$found != [llength [all_clocks]]} {
  check_fail "$found reference registers for [llength [all_clocks]] clocks"
}
