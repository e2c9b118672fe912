# Last timing fixes on the routed block, against its extracted parasitics

read_db $::env(BUILD_DIR)/5_route.odb
source flow/common.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
source flow/summary.tcl
summary_report $reports/eco_before.txt

set met 1
foreach corner $corners {
  if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
    set met 0
  }
}
if {$met} {
  puts "Timing is met at both corners, so the routed database is kept as it is."
  file copy -force $build_dir/5_route.odb $build_dir/6_final.odb
  exit
}

# repair round
# Fill is taken out so that new and resized cells can be placed, and only the nets they touch are
# routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "ECO took [expr {[clock seconds] - $stage_start}] s"

# Extraction drops the router's patches, so the database is written first.
write_db $build_dir/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
summary_report $reports/eco_after.txt
