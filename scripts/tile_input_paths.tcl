# Worst setup (SS) or hold (FF) slack of the func mode through every input pin of every tile, in one
# of two sessions: "views" times the top's netlist with the tiles' timing views, as the top's own
# stages and sign-off do; "flat" loads the tiles' netlists and parasitics under their instances, as
# the flat timing check does. Prints one line a pin, "tile_input PIN SLACK_PS", for
# scripts/tile_input_compare.py, which sets the two sessions side by side.

set check_name tile_input_paths
set session [expr {[info exists ::env(SESSION)] ? $::env(SESSION) : "views"}]
set ::env(SIGNOFF_MODE) func
if {$session eq "flat"} {
  source scripts/flat_design.tcl
} elseif {$session eq "views"} {
  source scripts/views_design.tcl
  set_propagated_clock [all_clocks]
} else {
  puts "tile_input_paths: FAIL: unknown session $session"
  exit 1
}

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set tiles [get_cells -filter "ref_name == cmu_tile" *]
if {[llength $tiles] != 8} {
  check_fail "found [llength $tiles] cmu_tile instances, expected 8"
}
set pins 0
foreach tile $tiles {
  set name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    # the clock pin carries no data path; the views list the supply pins as inputs too
    if {[regexp {/(clk|VDD|VSS)$} $pin_name]} continue
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "tile_input $pin_name none"
      continue
    }
    puts [format "tile_input %s %.1f" $pin_name [get_property [lindex $paths 0] slack]]
    incr pins
  }
}
if {$pins == 0} {
  check_fail "no timed path through any tile input"
}
puts "tile_input_paths: $session $corner $pins pins"
