# The top's port reference registers at one corner, as the top's own timing picks them: the top's
# netlist with the tiles' timing views, its parasitics and its SDC. Prints one line a clock,
# "port_reference CLOCK PIN", for the flat timing, whose netlist also holds the tiles' registers.

proc check_fail {message} {
  puts "port_reference: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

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

suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $tile_lib
set_cmd_units -time ps -capacitance fF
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
