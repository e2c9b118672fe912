# Clock insertion and skew at each corner, from the clock port to every flop and latch

# Returns the rising arrival in ps of a clock pin at one corner, or "" where the clock reaches it there
# by no path.
proc corner_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner " [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

proc clock_report {file} {
  sta::worst_slack -max
  set latest {}
  set earliest {}
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    incr sinks
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} {
        dict set latest $corner $arrival
      }
      if {![dict exists $earliest $corner] || $arrival < [dict get $earliest $corner]} {
        dict set earliest $corner $arrival
      }
    }
    $paths finish
  }

  set report [open $file w]
  puts $report "clk sinks $sinks, late rising arrival at the clock pins, driver of the clk port included"
  foreach corner $::corners {
    set low [dict get $earliest $corner]
    set high [dict get $latest $corner]
    puts $report [format "%-3s insertion %6.1f to %6.1f ps  skew %5.1f ps" \
      [string toupper $corner] $low $high [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}
