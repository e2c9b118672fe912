# Detailed route of the ECO stage, in a process of its own (flow/eco.tcl runs it), then fill, the
# final database and the report after the ECO. ECO_ROUTE_PINS names a file of pins, one a line, on
# which an earlier attempt stopped without an access point: their nets' wires are taken off, and
# their guides from the routed database stay. ECO_REROUTED is the count of nets that the repair
# touched; with none, nothing is routed.

read_db $::env(BUILD_DIR)/6_eco_placed.odb
set corners {ss tt ff}
source flow/common.tcl
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
set stage_start [clock seconds]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

set stream [open $::env(ECO_ROUTE_PINS)]
set pins [split [string trim [read $stream]] "\n"]
close $stream
foreach pin $pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "an earlier ECO route stopped on $pin, which is not a connected pin"
  }
  set net [$iterm getNet]
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] of $pin has no route guides"
  }
  puts "Wires of [$net getName] taken off, for $pin"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every net that the router has to draw needs guides: those of the nets that the repair touched come
# from the ECO stage's incremental global route, the others from the routed database.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets to route have no guides, among them [lrange $unguided 0 4]"
}

if {$::env(ECO_REROUTED) > 0} {
  set_thread_count [lindex $route_threads 0]
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter [expr {$route_iterations - 1}]
}
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "ECO route took [expr {[clock seconds] - $stage_start}] s"

# Extraction drops the router's patches, so the database is written first. A copy outside make's
# targets survives a failure in the reports below, since make deletes the target of a failed stage.
write_db $build_dir/6_eco_routed.odb
file copy -force $build_dir/6_eco_routed.odb $build_dir/6_final.odb

# The report after the ECO reads the parasitics for each corner and holds the test ports, as the finish
# stage and sign-off do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}
source flow/summary.tcl
summary_report $reports/eco_after.txt
