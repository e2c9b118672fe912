# Global placement and scan chain

read_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/common.tcl
set stage_start [clock seconds]
read_sdc constraints/$level.sdc

# The enable is left free in the flow, so that repair buffers its net to every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

global_placement -timing_driven -density $place_density -pad_left $gpl_padding -pad_right $gpl_padding
if {[file exists flow/$level/scan_stitch.tcl]} {
  source flow/$level/scan_stitch.tcl
} else {
  source flow/scan_stitch.tcl
}

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/gpl_summary.txt
report_tns -digits 1 >> $reports/gpl_summary.txt
report_design_area >> $reports/gpl_summary.txt
puts "Global placement took [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/3_1_gpl.odb
