# Global route, with setup and hold repair on its parasitics

read_db $::env(BUILD_DIR)/4_cts.odb
source flow/common.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route stops with GRT-0116 on any overflow, and the congestion report shows where.
set route_options {}
if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
  lappend route_options -resistance_aware
}
pin_access
global_route {*}$route_options -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
puts "Global route took [expr {[clock seconds] - $stage_start}] s"

# repair on global route parasitics
# The incremental route after a repair also routes the clock nets near moved cells again, and on the
# tile of commit 7fac3ff their wire grew enough to take FF hold from +8.0 ps to -14.9 ps and SS setup
# from +1.7 ps to -21.0 ps, as the routed tile then showed. So the repair runs again on the new
# parasitics until both hold, for a few rounds at most.
# The cells on clock nets (tree buffers, clock gates and registers) are locked while the repair's cells
# are legalized, so that no clock net is routed again.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
estimate_parasitics -global_routing
repair_design
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  global_route -start_incremental
  dict for {name inst} $clock_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name inst} $clock_cells {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  puts [format "Repair round %d: setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
  if {$setup_slack >= 0 && $hold_slack >= $hold_margin - 1.0} break
}
check_placement -verbose
puts "Repair took [expr {[clock seconds] - $stage_start}] s"

# reports
source flow/clock_report.tcl
source flow/summary.tcl
clock_report $reports/grt_clock.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/grt_hold.txt
summary_report $reports/grt_summary.txt

write_db $build_dir/5_1_grt.odb
