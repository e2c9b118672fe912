# Setup and hold at one corner in func mode, with the top and its tiles loaded flat

set check_name flat_timing
set ::env(SIGNOFF_MODE) func
source scripts/flat_design.tcl

# worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# summary
set failed 0
puts ""
puts [format "%-6s %-6s %10s %12s  %s" check corner "WNS ps" "TNS ps" result]
foreach {check path} {setup max hold min} {
  set worst [worst_slack -$path]
  set total [total_negative_slack -$path]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    puts [format "%-6s %-6s %10s %12s  %s" $check $corner - - "no constrained path"]
    set failed 1
    continue
  }
  set result ok
  if {$worst < 0} {
    set result negative
    set failed 1
  }
  puts [format "%-6s %-6s %10.1f %12.1f  %s" $check $corner $worst $total $result]
}
if {$failed} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: PASS"
