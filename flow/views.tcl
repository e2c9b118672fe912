# Abstract LEF or one corner's timing model of the placed block

read_db $::env(BUILD_DIR)/3_place.odb
set view $::env(VIEW)

if {$view eq "lef"} {
  source flow/$::env(LEVEL)/settings.tcl
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$top_module.lef
  exit
}

set corners $view
source flow/common.tcl
set timing_model_view 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_[string toupper $view] -cell_name $top_module \
  $build_dir/${top_module}_[string toupper $view].lib
