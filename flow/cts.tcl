# Clock tree, then setup and hold repair against the built tree

read_db $::env(BUILD_DIR)/3_place.odb
source flow/common.tcl
set stage_start [clock seconds]
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# clock tree
# Dummy loads are left out because the tree builder finds no layout for the CKINVDC cell it picks (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load
puts "Clock tree took [expr {[clock seconds] - $stage_start}] s"
source flow/scan_order.tcl

# The port delays count from the mean arrival of the registers, so the SDC is read again now that the
# tree exists. The enable stays free for hold repair of the shift paths.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]

# legalize the clock buffers
estimate_parasitics -placement
detailed_placement

source flow/cts_repair.tcl

write_db $build_dir/4_cts.odb
