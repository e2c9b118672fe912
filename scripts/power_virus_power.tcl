# Power of the unit flat, top and tiles, from a SAIF of the final netlists at SS

set check_name power_virus_power
source scripts/sta_setup.tcl

set tile_netlist [setting TILE_NETLIST build/cmu_tile/6_final.v]
set tile_spef [setting TILE_SPEF build/cmu_tile/6_final_SS.spef]
set top_netlist [setting TOP_NETLIST build/cmu/6_final.v]
set top_spef [setting TOP_SPEF build/cmu/6_final_SS.spef]
set saif [setting SAIF ""]
set scope [setting SAIF_SCOPE cmu_tb/dut]
foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef $saif] {
  if {$file eq "" || ![file exists $file]} {
    check_fail "missing input '$file'"
  }
}

# design
read_cell_libraries SS 1
read_verilog $tile_netlist
read_verilog $top_netlist
link_design cmu
read_spef $top_spef
set tiles [get_cells -filter "ref_name == cmu_tile" *]
if {[llength $tiles] != 8} {
  check_fail "found [llength $tiles] cmu_tile instances, expected 8"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# clocks and ports, as the specification's limits give them
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_propagated_clock [all_clocks]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports pclk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 5 [all_outputs]

# activity
read_saif -scope $scope $saif
report_activity_annotation
if {[setting UNANNOTATED ""] ne ""} {
  sta::redirect_file_begin [setting UNANNOTATED ""]
  report_activity_annotation -report_unannotated
  sta::redirect_file_end
}
report_power -digits 3

# groups
proc group_power {cells} {
  set sum {0 0 0 0}
  foreach cell $cells {
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set next {}
    foreach total $sum value $power {
      lappend next [expr {$total + $value}]
    }
    set sum $next
  }
  return $sum
}

set groups [dict create top {} tiles {} srams {}]
foreach cell [sta::network_leaf_instances] {
  set name [get_full_name $cell]
  if {[string match "u_tile*" $name]} {
    dict lappend groups tiles $cell
  } elseif {[string match "fakeram*" [get_property $cell ref_name]]} {
    dict lappend groups srams $cell
  } else {
    dict lappend groups top $cell
  }
}

puts ""
puts [format "activity %s under %s" [file tail $saif] $scope]
puts [format "%-8s %8s %12s %12s %12s %12s" group cells "internal mW" "switching mW" "leakage mW" "total mW"]
set unit 0
dict for {group cells} $groups {
  lassign [group_power $cells] internal switching leakage total
  puts [format "%-8s %8d %12.3f %12.3f %12.3f %12.3f" $group [llength $cells] \
          [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  set unit [expr {$unit + $total}]
  if {$group eq "tiles"} {
    set per_tile [expr {$total * 1e3 / 8}]
  }
}
puts [format "unit total %.3f mW, %.3f mW per tile" [expr {$unit * 1e3}] $per_tile]
if {$unit <= 0} {
  check_fail "no power"
}
