# Detailed route, antenna check and filler cells

read_db $::env(BUILD_DIR)/5_1_grt.odb
source flow/common.tcl
set stage_start [clock seconds]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# detailed route
# One call runs every pass, so that the router's late passes work only around its markers. A second
# call would start its schedule again and rip up the whole block.
set_thread_count [lindex $route_threads 0]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -drc_report_iter_step 1 \
  -droute_end_iter [expr {$route_iterations - 1}]
puts "Detailed route took [expr {[clock seconds] - $stage_start}] s"

# antennas
# The kit has no diode cell, so a violation can only be mended by layer jumpers, and the wires are routed again.
if {[check_antennas -report_file $reports/route_antennas.txt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_antennas.txt
}

# fill every gap between cells, around the taps
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area
puts "Route took [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/5_route.odb
