# Slew on the routed database: the driver of each pin over its slew limit is swapped to its SLVT twin,
# whose outline and pins are those of the cell, so every wire stays as routed. The ECO stage's repair
# works on the parasitics of the route before it, and the nets it routes again can come out longer: the
# tile of commit 536e1ec left its ECO stage with _27797_/C at 333.2 ps of slew at SS (limit 320 ps),
# at the end of a 43 um wire from an INVx1 whose net the stage had routed again.

read_db $::env(BUILD_DIR)/6_eco_routed.odb
set corners {ss tt ff}
source flow/common.tcl
source flow/vt_twin.tcl
source flow/summary.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}

# Returns the pins over their slew limit at any corner loaded, from the checker's own report.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "slew report line not understood: $line"
    }
  }
  return $pins
}

set setup_before [sta::worst_slack -max -scene ss]
set hold_before [sta::worst_slack -min -scene ff]
set swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  set swapped 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "Slew: $name is a port, left to the level above"
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [get_cells -of_objects $pin]
    } else {
      set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
        -filter "direction == output"]]
    }
    if {$driver eq ""} {
      puts "Slew: $name has no driving cell"
      continue
    }
    set master [get_property $driver ref_name]
    set twin [vt_twin $master]
    if {$twin eq "" || ![same_layout $master $twin]} {
      puts "Slew: $name, driver [get_full_name $driver] ($master) has no SLVT twin of the same layout"
      continue
    }
    replace_cell $driver [lindex [get_lib_cells */$twin] 0]
    puts "Slew: $name, driver [get_full_name $driver] swapped from $master to $twin"
    incr swapped
  }
  incr swaps $swapped
  if {$swapped == 0} break
}
set setup_after [sta::worst_slack -max -scene ss]
set hold_after [sta::worst_slack -min -scene ff]
puts [format "Slew stage: %d cells to SLVT; setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps" \
  $swaps $setup_before $setup_after $hold_before $hold_after]
# A faster driver shortens its paths; the stage may not turn a met hold or setup into a miss.
if {$hold_after < min(0.0, $hold_before) || $setup_after < min(0.0, $setup_before)} {
  error "the Vt swaps took timing below zero"
}
summary_report $reports/eco_slew.txt
write_db $build_dir/6_final.odb
