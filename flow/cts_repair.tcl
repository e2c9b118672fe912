# Timing repair and reports after the clock tree

# setup, then hold with a margin for the flat timing of the top
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "Timing repair took [expr {[clock seconds] - $stage_start}] s"

# reports
source flow/clock_report.tcl
source flow/summary.tcl
clock_report $reports/cts_clock.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.txt
summary_report $reports/cts_summary.txt
