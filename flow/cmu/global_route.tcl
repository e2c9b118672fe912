# Top global route, with setup and hold repair on its parasitics

read_db $::env(BUILD_DIR)/4_cts.odb
source flow/common.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
# In shift mode the reset synchronizers pass rst_n straight on (scan_mode), a path that the flow's SDC,
# holding scan_mode at 0, never showed to the repair: run 8 missed the 1 ns bound from rst_n to
# core_reset_n by 45.9 ps at sign-off in shift mode, through six BUFx3 of the placement's repair.
# scan_mode is freed here, as in the ECO stage, so that both ways are repaired.
unset_case_analysis [get_ports scan_mode]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The link channel and the top's region offer M2 to the router first, where the long links, the reset
# fan-out and the clock taps lost up to 150 ps a wire. The resistance-aware layer assignment moves the
# critical nets onto M6 and M7 instead.
pin_access
global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
puts "Global route took [expr {[clock seconds] - $stage_start}] s"

# repair on global route parasitics
# Two rounds, because legalizing the hold buffers moves flops and their clock wires, and the nets
# routed again lose the resistance-aware layers: with one round that gave back 40 ps of setup and 24 ps
# of hold.
estimate_parasitics -global_routing
# Slew and capacitance margins: run 8 repaired to the slew limit here and came out of detailed route
# with 16 pins between 330 and 450 ps against the limit of 320 ps at SS. Run 10 repaired with a 10% slew
# margin and came out with 402.3 ps at granted_record[31]/D, the end of a 248 um wire from a buffer to
# that one flop, 324.6 ps at _47882_/A1 and 24.09 fF on an AOI21x1 (limit 23.04 fF). So the margins are
# 20% for slew and 10% for capacitance, and wires over 200 um get a buffer. A second repair_design in
# the second round stopped the stage: the incremental global route of the first round does not know
# cells added after it ended, and legalizing them gives DRT-9419.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 200
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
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
