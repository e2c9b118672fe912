# Final DEF, netlist and parasitics, and the timing and clock reports of the finished block

read_db $::env(BUILD_DIR)/6_final.odb
source flow/common.tcl
set ::clock_tree_built 1

write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v

# parasitics
# ASAP7 has one set of extraction rules, so the files of the three corners hold the same values. The
# typical one serves the TT timing view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  set spef $build_dir/6_final_$corner.spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics were extracted from the final database"
  }
}

# reports, in functional mode with scan_en held low as sign-off holds it
# The parasitics are read again after the SDC, because a load set after them is not timed until they are.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_[string toupper $corner].spef
}
read_sdc constraints/$level.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_[string toupper $corner].spef
}
source flow/clock_report.tcl
source flow/summary.tcl
clock_report $reports/final_clock.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt
summary_report $reports/final_summary.txt
