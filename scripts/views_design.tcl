# Load the top for sta at one corner as its own stages time it: its netlist with the tiles' timing
# views, its parasitics and its SDC. The caller sets check_name.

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
