# The top's port reference registers at one corner, as the top's own timing picks them: the top's
# netlist with the tiles' timing views, its parasitics and its SDC. Prints one line a clock,
# "port_reference CLOCK PIN", for the flat timing, whose netlist also holds the tiles' registers.

set check_name port_reference
source scripts/sta_setup.tcl

set corner [setting CORNER SS]
if {$corner ni {SS FF}} {
  check_fail "unknown corner $corner"
}
set top_netlist [setting TOP_NETLIST build/cmu/6_final.v]
set top_spef [setting TOP_SPEF build/cmu/6_final_$corner.spef]
set tile_lib [setting TILE_LIB build/cmu_tile/cmu_tile_$corner.lib]
set sdc [setting SDC constraints/cmu.sdc]
foreach file [list $top_netlist $top_spef $tile_lib $sdc] {
  if {![file exists $file]} {
    check_fail "missing $file"
  }
}

read_cell_libraries $corner 1
read_liberty $tile_lib
read_verilog $top_netlist
link_design cmu
set ::clock_tree_built 1
read_spef $top_spef
read_sdc $sdc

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
