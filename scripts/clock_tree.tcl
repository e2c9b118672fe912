# Clock insertion delay and skew at one corner and mode, flat across the tiles

set check_name clock_tree
source scripts/flat_design.tcl

# OpenSTA passes no edge through an ICG whose SE is held at 1, which leaves the gated flops
# unclocked in shift. The path through the gate is the same either way, so scan_en is freed.
if {[setting SIGNOFF_MODE func] eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Only the top is held to the limits. The tile's own share (at SS) is reported.
if {$level eq "cmu"} {
  set insertion_limit 600.0
  set skew_limit 100.0
  set judged 1
} else {
  set insertion_limit 285.0
  set skew_limit 65.0
  set judged 0
}

# sinks: flops, latches and SRAM clock pins, not the clock gates
set failed 0
set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latest -1e30
  set earliest 1e30
  set sinks 0
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unclocked
      continue
    }
    incr sinks
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$sinks == 0} {
    puts "clock_tree: clock $clock_name reaches no sink"
    set failed 1
    continue
  }
  if {$unclocked > 0} {
    puts "clock_tree: $unclocked sinks of $clock_name have no clock arrival"
    set failed 1
  }
  set skew [expr {$latest - $earliest}]
  set result ok
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set result [expr {$judged ? "over" : "over budget, reported only"}]
    if {$judged} {
      set failed 1
    }
  }
  lappend rows [list $clock_name $sinks $earliest $latest $skew $result]
  puts "clock_tree: $clock_name latest [format %.1f $latest] ps at $latest_pin"
  puts "clock_tree: $clock_name earliest [format %.1f $earliest] ps at $earliest_pin"
}

# report
puts ""
puts "$level, [setting SIGNOFF_MODE func] mode, $corner: insertion limit $insertion_limit ps, skew limit $skew_limit ps"
puts [format "%-8s %8s %12s %12s %9s  %s" clock sinks "earliest ps" "latest ps" "skew ps" result]
foreach row $rows {
  puts [format "%-8s %8d %12.1f %12.1f %9.1f  %s" {*}$row]
}
if {$failed} {
  puts "clock_tree: FAIL"
  exit 1
}
puts "clock_tree: PASS"
