# Last fixes on the routed block, against its extracted parasitics

# ECO_FROM names the database and parasitics to start from: the route, or the first round's result
set eco_from 5_route
if {[info exists ::env(ECO_FROM)]} {
  set eco_from $::env(ECO_FROM)
}
read_db $::env(BUILD_DIR)/$eco_from.odb

# The typical corner is loaded too, because sign-off judges the clock slew there.
set corners {ss tt ff}
source flow/common.tcl
# A level's settings for this stage alone, so that changing them reruns only this stage
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
# The test ports are freed so that their nets get slew repair too. Held constant, the top's scan_mode
# nets across the tile row kept slews of up to 527 ps at global route.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach corner $corners {
  read_spef -corner $corner $build_dir/$eco_from.spef
}
source flow/clock_report.tcl

# Input hold at FF as sign-off counts it, where a level asks for it (eco_port_hold). The SDC counts
# port delays from one register, chosen near the mean clock arrival over all the corners loaded here.
# Sign-off loads one corner at a time and counts at FF from the register nearest that corner's mean.
# On the tile's routed database the register chosen here arrives 20.7 ps after the FF mean, and
# input paths that passed hold here by 6.4 ps failed sign-off by up to 4.6 ps. The minimum input
# delays move earlier by that difference (here, at every corner).
if {[info exists eco_port_hold] && $eco_port_hold} {
  sta::worst_slack -max
  write_sdc -digits 6 $build_dir/eco_ports.sdc
  set stream [open $build_dir/eco_ports.sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set shifted 0
  set shifts {}
  foreach line $lines {
    if {![regexp {^set_input_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -min (?:-add_delay )?-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+)\}\]$} \
        $line -> value clock reference ports]} continue
    if {![dict exists $shifts $reference]} {
      set total 0.0
      set count 0
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [corner_arrival $pin ff]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
      }
      set shift [expr {max(0.0, [corner_arrival [get_pins $reference] ff] - $total / $count)}]
      puts [format "Input hold at FF: %s arrives %.1f ps after the mean of %d registers" $reference \
        $shift $count]
      dict set shifts $reference $shift
    }
    # write_sdc gives times in the libraries' unit, ps
    set_input_delay [expr {$value - [dict get $shifts $reference]}] -clock [get_clocks $clock] -min \
      -reference_pin [get_pins $reference] [get_ports $ports]
    incr shifted
  }
  puts "Input hold at FF: $shifted minimum input delays moved"
}

source flow/summary.tcl
summary_report $reports/eco_before.txt

# Returns a signature of every net: its pins with their cells' masters and places.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
set nets_before [net_signatures]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Fill is taken out so that new and resized cells can be placed, and only the nets they touch are
# routed again.
remove_fillers
global_route -start_incremental

# tie cells
# Each cell whose constant pins stand further than tie_reach (um) from their tie cell gets a tie
# cell of its own beside it. Run 8 put the core reset synchronizer under the die's centre, whose
# tied pins then shared a TIEHI with the APB reset synchronizer 400 um east and saw 601 ps of slew
# at global route; the resizer buffers no tie net.
set tie_reach 100.0
set scale [$block getDbUnitsPerMicron]
set tie_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
    lappend tie_nets $net
  }
}
set new_ties 0
foreach net $tie_nets {
  set tie [[$net getFirstOutput] getInst]
  lassign [$tie getLocation] tie_x tie_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {abs($x - $tie_x) + abs($y - $tie_y) > $tie_reach * $scale} {
      dict lappend far [$inst getName] $iterm
    }
  }
  dict for {name iterms} $far {
    set inst [$block findInst $name]
    set copy [odb::dbInst_create $block [$tie getMaster] eco_tie_[incr new_ties]]
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block eco_tie_net_$new_ties]
    foreach pin [$copy getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $copy_net
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts "Tie cell eco_tie_$new_ties for $name, [llength $iterms] pins"
  }
}
puts "Tie cells added: $new_ties"

# clock slew
# The drivers of clock pins over 55 ps at the typical corner, where sign-off limits clock slew, move up
# one size. This comes before the timing repair, which then sees the new clock arrivals. Sized after it,
# the drivers took their flops' hold and setup below zero again once routed.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scene tt $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    error "no typical slew for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}
set clock_slew_limit 55.0
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set slow_drivers {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  if {[typical_slew $pin] <= $clock_slew_limit} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict set slow_drivers [get_full_name $driver] $driver
}
# A leaf buffer whose loads stand further than clock_leaf_reach (um) from it is not sized up: those loads
# go to copies of it beside them, fed from its input, so that they keep their arrival and lose the long
# wire. On the tile, a leaf at (32, 40) um also drove three flops 31 to 43 um north, whose slew the
# larger driver of commit 9dc2d29 made no better (71.8 ps at TT). Distances are taken between pins. The
# far loads are grouped so that each group lies within clock_leaf_reach of its first load, and each
# group gets its own copy at its centre: one copy at the centre of all of them (the trial of commit
# cd69ba1) stood 52 um from a flop 52 um south of the other three and left it at 78.5 ps at TT. Only
# leaves are split, whose loads are all register or clock-gate pins; a driver of buffers or of a
# macro (a trunk tap at the top) is sized up instead.
set clock_leaf_reach 20.0
set leaf_copies 0
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no shape for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}
dict for {name driver} $slow_drivers {
  set master [get_property $driver ref_name]
  set inst [sta::sta_to_db_inst $driver]
  set loads {}
  set leaf [string match BUF* $master]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_master [[$iterm getInst] getMaster]
    if {[$load_master isBlock] || [regexp {^(BUF|INV|HB)} [$load_master getName]]} {
      set leaf 0
    }
    lappend loads $iterm
  }
  if {$leaf} {
    lassign [pin_xy [$inst findITerm Y]] driver_x driver_y
    set groups {}
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_leaf_reach * $scale} continue
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_leaf_reach * $scale} {
          lset groups $index [concat [lindex $groups $index] [list [list $x $y $iterm]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y $iterm]]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
      }
      set copy [odb::dbInst_create $block [$inst getMaster] eco_clkbuf_[incr leaf_copies]]
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block eco_clknet_$leaf_copies]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts "Clock driver $name: [llength $group] far loads moved to eco_clkbuf_$leaf_copies"
    }
    if {[llength $groups]} continue
  }
  set index [lsearch $clock_sizes $master]
  if {$index < 0 || $index == [llength $clock_sizes] - 1} {
    puts "Clock driver $name ($master) has no larger size"
    continue
  }
  replace_cell $driver [lindex $clock_sizes [expr {$index + 1}]]
  puts "Clock driver $name sized up to [lindex $clock_sizes [expr {$index + 1}]]"
}

# slew, setup and hold
# The margins cover the change in parasitics once the repaired nets are routed again. A hold margin of
# 15 ps asked for 1,915 buffers on the tile, most of them on scan paths, against 155 at 8 ps. A level
# gives its own as eco_hold_margin; the default is 5 ps over the margin of its earlier stages.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin [expr {$hold_margin + 5}]
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 10
}
# The lockup latches may take a larger size here. The tile's drives scan_out through 15.8 fF of wire
# and missed setup by 3.7 ps at sign-off as DLLx1, which the resizer was not allowed to size.
unset_dont_use [get_lib_cells {*/DLLx2_* */DLLx3_*}]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# legalization
# Cells that the repair left as they were are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed go, so that the router draws them again.
set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "$rerouted nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed route
# The route runs in a process of its own (flow/eco_route.tcl), from the database written here. It can
# stop on a pin that has no access point (DRT-1231), on a net that kept its wires; the next attempt
# takes that net's wires off too and starts again in a new process, at most six attempts. A restart
# in the same process, as this stage did up to commit eb39996, began from the markers that the stopped
# route held in the router's own state (822 on the tile with an 8 ps hold margin, whose database
# wires had not changed) and ended that tile's ECO at 1,618 markers. The pins are read from each
# attempt's log, because OpenROAD's tee leaves the report redirection that the summary uses broken.
write_db $build_dir/6_eco_placed.odb
set pin_file $build_dir/eco_route_pins.txt
set handled {}
set attempt 0
while 1 {
  incr attempt
  set stream [open $pin_file w]
  puts -nonewline $stream [join $handled "\n"]
  close $stream
  set route_log $build_dir/logs/eco_route_$attempt.log
  puts "ECO route attempt $attempt, [llength $handled] more nets taken off, log $route_log"
  set failed [catch {
    exec env ECO_REROUTED=$rerouted ECO_ROUTE_PINS=$pin_file openroad -no_splash -exit flow/eco_route.tcl \
      >& $route_log
  } message]
  if {!$failed} break
  set pins {}
  set stream [open $route_log]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && $pin ni $handled} {
      lappend pins $pin
    }
  }
  close $stream
  if {[llength $pins] == 0 || $attempt >= 6} {
    puts [exec tail -30 $route_log]
    error "the ECO's detailed route stopped in attempt $attempt: $message"
  }
  foreach pin $pins {
    puts "Attempt $attempt stopped on $pin"
    lappend handled $pin
  }
}
puts [exec tail -40 $route_log]
puts "ECO took [expr {[clock seconds] - $stage_start}] s in $attempt route attempts"
