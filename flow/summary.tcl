# Stage summary: slack per corner, electrical misses, area, cell count and threshold voltage mix

proc summary_report {file} {
  set report [open $file w]
  foreach corner $::corners {
    puts $report [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      [string toupper $corner] \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }

  set block [ord::get_db_block]
  set flavors {L 0 R 0 SL 0}
  set instances 0
  set physical 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr physical
      continue
    }
    incr instances
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  puts $report [format "instances %d (taps and fill %d), cell area %.1f um2" $instances $physical $cell_area]
  dict for {flavor count} $flavors {
    puts $report [format "%-4s %6d instances  %5.1f%%" ${flavor}VT $count [expr {100.0 * $count / $instances}]]
  }
  close $report

  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts [exec cat $file]
}
