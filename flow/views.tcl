# Abstract LEF or one corner's timing model of the block, from the final, the global-route or the
# placed database

set database [dict get {final 6_final.odb grt 5_1_grt.odb place 3_place.odb} $::env(VIEWS_FROM)]
read_db $::env(BUILD_DIR)/$database
set view $::env(VIEW)

if {$view eq "lef"} {
  source flow/$::env(LEVEL)/settings.tcl
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$top_module.lef
  exit
}

set corners $view
source flow/common.tcl
set timing_model_view 1
set model_name ${top_module}_[string toupper $view]

# The routed block is timed with its own parasitics. They are read again after the SDC, because a load
# set after them is not timed until they are.
if {$::env(VIEWS_FROM) eq "final"} {
  set spef $build_dir/6_final_[string toupper $view].spef
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc constraints/$level.sdc
  read_spef $spef
} elseif {$::env(VIEWS_FROM) eq "grt"} {
  # The global-route views carry the block's clock tree, which the placed views leave ideal, so that
  # the level above can be built and balanced against the tree's latency before this level is routed.
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc
  estimate_parasitics -global_routing
} else {
  read_sdc constraints/$level.sdc
  estimate_parasitics -placement
}
write_timing_model -library_name $model_name -cell_name $top_module $build_dir/$model_name.lib
