# Placement: port buffers, repair and legalization

read_db $::env(BUILD_DIR)/3_1_gpl.odb
source flow/common.tcl
set stage_start [clock seconds]
read_sdc constraints/$level.sdc

# The enable is left free in the flow, so that repair buffers its net to every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# port buffers
# Each port gets a buffer at its pin, and the net between them is closed to repair, so that the load
# of an input pin in the block's timing view is that buffer's. On the tile of commit 7fac3ff hold repair
# had put a buffer in front of 104 of the 109 input buffers, and the top read the tile's input pins
# 66 ps faster than flat timing did (cfg_max_rounds[2] into u_tile0).
estimate_parasitics -placement
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set pin [$port getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set_dont_touch [get_nets [$net getName]]
  incr port_buffers
}
puts "Port buffers placed at their pins: $port_buffers"

# electrical repair
repair_design
puts "Repair took [expr {[clock seconds] - $stage_start}] s"

# legalization and timing repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "Timing repair took [expr {[clock seconds] - $stage_start}] s"

# reports
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_tns -digits 1 > $reports/place_summary.txt
report_wns -digits 1 >> $reports/place_summary.txt
report_worst_slack -max -digits 1 >> $reports/place_summary.txt
report_worst_slack -min -digits 1 >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_cell_usage -verbose -file $reports/place_cells.txt

# threshold voltage mix
set flavors {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
set report [open $reports/place_summary.txt a]
dict for {flavor count} $flavors {
  puts $report [format "%-3s %6d instances  %5.1f%%" ${flavor}VT $count [expr {100.0 * $count / $total}]]
}
close $report
puts "Placement took [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
