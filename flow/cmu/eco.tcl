# Top ECO stage: last fixes on the routed top that keep its wiring
#
# The shared ECO stage (flow/eco.tcl) repairs with every move the resizer has and routes again every
# net whose cells changed master. On the top it did not converge twice: on run 8 it stalled at 289
# markers in the link channel around 269 new hold buffers, and on run 10 its 153 resized cells (134
# of them a faster Vt of the same cell) sent 399 nets back to the router, which stopped twice on pins
# without access (DRT-1231) beside moved cells, took the wires off two scan enable nets of the whole
# die and ended at 1,947 markers. Here the setup repair only swaps a cell for its twin of a faster Vt,
# whose layout and pins are the same, so the wires stay as routed. New cells, and cells sized to another
# footprint, come only from the slew, capacitance and hold repairs; their nets alone are routed again.

read_db $::env(BUILD_DIR)/5_route.odb

# The typical corner is loaded too, because sign-off judges the clock slew there.
set corners {ss tt ff}
source flow/common.tcl
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
# The test ports are freed so that the shift-mode paths (the reset bypass into core_reset_n) are
# repaired too; sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
source flow/summary.tcl
summary_report $reports/eco_before.txt
set block [ord::get_db_block]

# Vt swaps
# Each round takes the paths that miss setup at SS by less than a margin and swaps every combinational
# cell and buffer on them, registers and clock cells aside, to its SLVT twin. The twins share the cell's
# outline and pins; that is checked for every master pair before a swap. Paths are taken by their pins'
# names before any swap, since a swap invalidates the paths found before it. Returns the swaps.
source flow/vt_twin.tcl
set layout_checked {}
proc vt_swap_rounds {margin label args} {
  set swaps 0
  for {set round 1} {$round <= $::eco_vt_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack {*}$args]
    set path_pins {}
    foreach path_end $path_ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend path_pins [get_full_name $pin]
        }
      }
    }
    set swapped 0
    foreach name [lsort -unique $path_pins] {
      set cell [get_cells -of_objects [get_pins $name]]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(ICG|DFF|SDF|DLL|DHL|TIE)} $master]} continue
      set twin [vt_twin $master]
      if {$twin eq ""} continue
      if {![dict exists $::layout_checked $master]} {
        dict set ::layout_checked $master [same_layout $master $twin]
      }
      if {![dict get $::layout_checked $master]} {
        puts "Vt swap: $master and $twin differ in layout, [get_full_name $cell] kept"
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      incr swapped
    }
    incr swaps $swapped
    puts [format "Vt swap round %d (%s): %d paths within %.1f ps, %d cells swapped, setup WNS at SS %.1f ps" \
      $round $label [llength $path_ends] $margin $swapped [sta::worst_slack -max -scene ss]]
    if {$swapped == 0} break
  }
  return $swaps
}
set vt_swaps [vt_swap_rounds $eco_vt_margin "all endpoints"]

# The tiles' timing views time their inputs against a lighter load than the tile's wire behind the pin
# gives: on run 12, the top timed the path from cfg_max_rounds[2] into u_tile0 at +65.3 ps and the flat
# timing of both netlists at -0.9 ps. Paths into the tiles' inputs therefore get swaps within a margin
# of their own.
set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == cmu_tile" *] -filter "direction == input"]
incr vt_swaps [vt_swap_rounds $eco_tile_input_margin "tile inputs" -to $tile_inputs]
puts "Vt swaps: $vt_swaps cells to SLVT"

# Register Vt swaps
# A path still within the margin after those rounds has its logic at SLVT, and its launch and capture
# registers are the last cells on it whose twins keep the wiring. Each such register goes to its SLVT
# twin and is kept only where the worst setup at SS from and to it does not get worse and hold at FF
# from and to it keeps eco_hold_vt_margin (or does not get worse where it held by less), since the
# faster register shortens its hold paths. Without this step the final database of bd15462's flow
# missed setup at SS by 3.0 ps on four endpoints, from granted_record[41] into the union unit's queue.
proc register_slack {cell delay scene} {
  set worst 1e30
  foreach direction {-from -to} {
    foreach path_end [find_timing_paths -path_delay $delay -scene $scene $direction $cell] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
  }
  return $worst
}
proc register_swap_rounds {margin} {
  set swaps 0
  set tried {}
  for {set round 1} {$round <= $::eco_vt_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -scene ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    set names {}
    foreach path_end $path_ends {
      foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set cell [get_cells -quiet -of_objects [get_pins -quiet [get_full_name $point]]]
        if {$cell ne ""} {
          lappend names [get_full_name $cell]
        }
      }
    }
    set swapped 0
    foreach name [lsort -unique $names] {
      if {$name in $tried} continue
      lappend tried $name
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(DFF|SDF)} $master]} continue
      set twin [vt_twin $master]
      if {$twin eq ""} continue
      if {![dict exists $::layout_checked $master]} {
        dict set ::layout_checked $master [same_layout $master $twin]
      }
      if {![dict get $::layout_checked $master]} continue
      set setup_before [register_slack $cell max ss]
      set hold_floor [expr {min($::eco_hold_vt_margin, [register_slack $cell min ff])}]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      if {[register_slack $cell max ss] < $setup_before || [register_slack $cell min ff] < $hold_floor} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr swapped
    }
    incr swaps $swapped
    puts [format "Register Vt swap round %d: %d paths within %.1f ps, %d registers swapped, setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
      $round [llength $path_ends] $margin $swapped [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
    if {$swapped == 0} break
  }
  return $swaps
}
puts "Register Vt swaps: [register_swap_rounds $eco_vt_margin] registers to SLVT"

# Hold Vt swaps
# The stage adds no hold buffers (eco_wire_repairs), so a hold miss at FF is mended the other way round:
# a combinational cell on the path goes to its slower twin of the same layout (SLVT to LVT, LVT to RVT),
# nearest the endpoint first, and is kept only where setup at SS through it still has eco_vt_margin.
# Run 12's routed top held at FF by -0.3 ps on one link receiver's register, and by at most 3.5 ps on
# the next four.
proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get {SL L L R} $flavor]
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}
proc setup_slack_through {pin} {
  set path_ends [find_timing_paths -path_delay max -through $pin -scene ss]
  if {![llength $path_ends]} {
    return 1e30
  }
  return [get_property [lindex $path_ends 0] slack]
}
set hold_swaps 0
for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $eco_hold_vt_margin -sort_by_slack]
  # The output pins of each path, nearest the endpoint first, by name, since a swap invalidates the
  # paths found before it.
  set path_pins {}
  foreach path_end $path_ends {
    set pins {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set pins [linsert $pins 0 [get_full_name $pin]]
      }
    }
    lappend path_pins $pins
  }
  set swapped 0
  foreach pins $path_pins {
    foreach name $pins {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      if {$cell eq "" || [string match clkbuf* [get_full_name $cell]]} continue
      set master [get_property $cell ref_name]
      if {[regexp {^(ICG|DFF|SDF|DLL|DHL|TIE)} $master]} continue
      set twin [slower_twin $master]
      if {$twin eq ""} continue
      if {![dict exists $layout_checked $master,$twin]} {
        dict set layout_checked $master,$twin [same_layout $master $twin]
      }
      if {![dict get $layout_checked $master,$twin]} continue
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      if {[setup_slack_through $pin] < $eco_vt_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr swapped
      break
    }
  }
  incr hold_swaps $swapped
  puts [format "Hold Vt swap round %d: %d paths within %.1f ps, %d cells swapped, hold WNS at FF %.1f ps, setup WNS at SS %.1f ps" \
    $round [llength $path_ends] $eco_hold_vt_margin $swapped [sta::worst_slack -min -scene ff] \
    [sta::worst_slack -max -scene ss]]
  if {$swapped == 0} break
}
puts "Hold Vt swaps: $hold_swaps cells to a slower twin"

# Net signatures: every pin of the net with its master's layout and its place. A Vt twin keeps its
# net's signature, so only nets whose pins moved or changed shape are routed again.
proc layout_key {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [layout_key [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set nets_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [layout_key [[$inst getMaster] getName]]
}

# slew, capacitance and hold
# Sizing and buffering are allowed here where a level asks for them (eco_wire_repairs); each change is a
# cell with a new layout and is routed below. No setup repair follows, since its moves would move and
# reroute far more nets than these.
if {$eco_wire_repairs} {
  repair_design
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -skip_gate_cloning
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [layout_key [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
puts "Cells new or of a new layout: [llength $changed]"

if {[llength $changed] > 0} {
  # Fill goes so that the changed cells can be placed; cells that kept their layout are locked, so
  # that only the changed ones move.
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {$inst in $changed} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  puts "[llength $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # pin breaks
  # The first route cut its wires on its workers' edges, 34 times inside a pin on run 12 (19 of them
  # scan enable pins of SDFHx1), and the ECO route's third pass has the same edges. Those nets are
  # routed again (flow/eco_route.tcl).
  set ::eco_route_procs_only 1
  source flow/eco_route.tcl
  unset ::eco_route_procs_only
  set broken [reroute_pin_breaks $block]
  puts "Pin breaks: wires of [llength $broken] nets taken off"

  # The router can stop on a pin that has no access point (DRT-1231) on a net that kept its wires: on
  # run 10 it stopped so on the scan enable pin of a link receiver flop in every try, with 26, 11 and
  # 2 new cells, at such cuts. The wires of such a net go too, and the route is run again, at most
  # five times, but only for a net of at most eco_reroute_pins pins: the shared stage took the wires
  # off two scan enable nets across the die there and ended at 1,947 markers. The pins are read from the stage's
  # log, because OpenROAD's tee leaves the report redirection broken.
  set_thread_count [lindex $route_threads 0]
  set stage_log $build_dir/logs/eco.log
  set attempt 0
  set handled {}
  while 1 {
    set failed [catch {
      detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter [expr {$route_iterations - 1}]
    } message]
    if {!$failed} break
    set pins {}
    set stream [open $stage_log]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $handled} {
        lappend pins $pin
      }
    }
    close $stream
    if {[llength $pins] == 0 || [incr attempt] > 5} {
      error "the ECO's detailed route stopped: $message"
    }
    foreach pin $pins {
      lappend handled $pin
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the ECO's detailed route stopped on $pin, which is not a connected pin"
      }
      set net [$iterm getNet]
      set count [llength [$net getITerms]]
      if {$count > $eco_reroute_pins} {
        error "the ECO's detailed route stopped on $pin, whose net [$net getName] has $count pins"
      }
      puts "Route again with the wires of [$net getName] ($count pins) taken off, for $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
puts "ECO took [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/6_eco_routed.odb

# The report after the ECO reads the parasitics for each corner, as the finish stage and sign-off do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_sdc constraints/$level.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}
summary_report $reports/eco_after.txt
