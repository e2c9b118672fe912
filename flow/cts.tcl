# Clock tree, then setup and hold repair against the built tree

read_db $::env(BUILD_DIR)/3_place.odb
source flow/common.tcl
set stage_start [clock seconds]
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# clock tree
# Dummy loads are left out because the tree builder finds no layout for the CKINVDC cell it picks (CTS-0118).
# The root nets get no double-spacing rule: with it the register tree's trunk found no M5 track between
# the straps and ran 200 um of M4 guides, 41 fF where the tree was balanced on 13 fF.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
puts "Clock tree took [expr {[clock seconds] - $stage_start}] s"
source flow/scan_order.tcl

# The port delays count from the mean arrival of the registers, so the SDC is read again now that the
# tree exists. The enable stays free for hold repair of the shift paths.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]

# delay on early gated branches
if {[info exists clock_gate_delays]} {
  source flow/clock_report.tcl
  estimate_parasitics -placement
  sta::worst_slack -max
  dict for {gate cell} $clock_gate_delays {
    set pin [get_pins $gate/CLK]
    set before [corner_arrival [sta::find_pin $gate/CLK] ss]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clkdelay -net_name clkdelay
    estimate_parasitics -placement
    sta::worst_slack -max
    puts [format "Clock gate %s: %s in front, CLK at SS %.1f ps (was %.1f ps)" $gate $cell \
      [corner_arrival [sta::find_pin $gate/CLK] ss] $before]
  }
}

# legalize the clock buffers, spread apart
set clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] eq "CLOCK" && [string match BUF* [[$inst getMaster] getName]]} {
    lappend clock_buffers [$inst getName]
  }
}
# A list of escaped names matches nothing in get_cells, so each instance is looked up by its name.
if {$clock_buffer_padding > 0} {
  set_placement_padding -instances [lmap name $clock_buffers { sta::find_instance $name }] \
    -left $clock_buffer_padding -right $clock_buffer_padding
}
puts "Clock buffers: [llength $clock_buffers], padded by $clock_buffer_padding sites"

# Each clock buffer moves along its row to the nearest pair of M5 straps, whose via stacks reach its
# rails there. Its current, the largest of any cell's, then takes no run of the 18 nm rails. Rows share
# their rails with the rows above and below, so a pair that a buffer in the same or a next row already
# took is passed over for the next nearest.
if {$clock_buffer_align} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set core [$block getCoreArea]
  set strap_x {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set strap_x [lsort -integer -unique $strap_x]
  set pairs {}
  for {set index 0} {$index + 1 < [llength $strap_x]} {incr index 2} {
    lappend pairs [expr {([lindex $strap_x $index] + [lindex $strap_x [expr {$index + 1}]]) / 2}]
  }
  set moved 0
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set taken {}
  foreach name $clock_buffers {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set centre [expr {$x + $width / 2}]
    set row [expr {round(($y - [$core yMin]) / double($row_height))}]
    set nearest ""
    foreach pair [lsort -command [list apply {{centre a b} {
        expr {abs($a - $centre) < abs($b - $centre) ? -1 : 1}}} $centre] $pairs] {
      if {![dict exists $taken $pair,[expr {$row - 1}]] && ![dict exists $taken $pair,$row] &&
          ![dict exists $taken $pair,[expr {$row + 1}]]} {
        set nearest $pair
        break
      }
    }
    if {$nearest eq "" || abs($nearest - $centre) > $clock_buffer_align_reach * $scale} continue
    dict set taken $nearest,$row 1
    set new_x [expr {[$core xMin] + round(($nearest - $width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set new_x [expr {min(max($new_x, [$core xMin]), [$core xMax] - $width)}]
    if {$new_x != $x} {
      $inst setLocation $new_x $y
      incr moved
    }
  }
  puts "Clock buffers moved onto M5 strap pairs: $moved of [llength $clock_buffers], [llength $pairs] pairs"
}
estimate_parasitics -placement
detailed_placement

# delay buffers past the balance point
# The tree builder's delay buffers overshoot. On the stop RTL the latest registers sat behind them, 20 ps
# after the latest register it had left without delay. So the loads on the latest register's path are
# hung on the input net of a delay buffer there, lowest buffer first, and of each buffer all its loads
# are tried before the one load alone. A move stays only if the latest register then comes earlier and
# none before the earliest, because the load it adds to the input net delays the other branches on it.
# The trim runs on the aligned and legalized buffers: run before them it left 268.7 ps at the tree
# stage, against 260.8 ps after them.
if {[info exists clock_delay_trim] && $clock_delay_trim} {
  source flow/clock_report.tcl
  estimate_parasitics -placement
  set block [ord::get_db_block]

  proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
  }

  proc clock_input {inst} {
    foreach name {A CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
  }

  proc clock_output {inst} {
    foreach name {Y GCLK} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
  }

  proc ss_arrival {inst pin} {
    return [corner_arrival [sta::find_pin [$inst getName]/$pin] ss]
  }

  proc subtree_earliest {inst arrivals} {
    set earliest ""
    set pending [list $inst]
    while {[llength $pending]} {
      set pending [lassign $pending node]
      set output [clock_output $node]
      if {$output eq ""} {
        if {![dict exists $arrivals [$node getName]]} continue
        set arrival [dict get $arrivals [$node getName]]
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend pending [$iterm getInst] }
      }
    }
    return $earliest
  }

  proc register_arrivals {sinks} {
    sta::worst_slack -max
    set arrivals {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      dict set arrivals [$inst getName] [ss_arrival $inst CLK]
    }
    return $arrivals
  }

  proc arrival_range {arrivals} {
    set values [dict values $arrivals]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  set sinks {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    lappend sinks $iterm
  }

  set arrivals [register_arrivals $sinks]
  lassign [arrival_range $arrivals] floor latest
  puts [format "Clock delay trim: registers at %.1f to %.1f ps at SS" $floor $latest]
  set moves 0
  for {set step 0} {$step < 60} {incr step} {
    # candidates on the latest register's path
    set name [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
    set child [$block findInst $name]
    set candidates {}
    while {[set driver [driver_of [clock_input $child]]] ne ""} {
      if {[string match delaybuf_* [$driver getName]]} {
        set all_loads {}
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} { lappend all_loads $iterm }
        }
        lappend candidates [list $driver $all_loads]
        if {[llength $all_loads] > 1} {
          lappend candidates [list $driver [list [clock_input $child]]]
        }
      }
      set child $driver
    }
    if {![llength $candidates]} {
      puts "  latest register $name has no delay buffer on its path"
      break
    }

    set kept 0
    foreach candidate $candidates {
      lassign $candidate buffer loads
      sta::worst_slack -max
      set delay [expr {[ss_arrival $buffer Y] - [ss_arrival $buffer A]}]
      set output_net [[$buffer findITerm Y] getNet]
      set input_net [[$buffer findITerm A] getNet]
      set all_loads 0
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} { incr all_loads }
      }
      set earliest_moved ""
      foreach load $loads {
        set earliest [subtree_earliest [$load getInst] $arrivals]
        if {$earliest eq ""} continue
        if {$earliest_moved eq "" || $earliest < $earliest_moved} { set earliest_moved $earliest }
      }
      set what [expr {[llength $loads] > 1 ? "[llength $loads] loads" : [[[lindex $loads 0] getInst] getName]}]
      if {$earliest_moved eq "" || $earliest_moved - $delay < $floor} {
        puts "  $what off [$buffer getName] would clock a register before the earliest"
        continue
      }
      foreach load $loads {
        $load disconnect
        $load connect $input_net
      }
      estimate_parasitics -placement
      set new_arrivals [register_arrivals $sinks]
      lassign [arrival_range $new_arrivals] new_earliest new_latest
      if {$new_latest < $latest && $new_earliest >= $floor} {
        puts [format "  %s off %s (%.1f ps): latest %.1f ps, earliest %.1f ps" $what [$buffer getName] \
          $delay $new_latest $new_earliest]
        set arrivals $new_arrivals
        set latest $new_latest
        incr moves [llength $loads]
        set kept 1
        if {[llength $loads] == $all_loads} {
          puts "  [$buffer getName] removed"
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output_net
        }
        break
      }
      foreach load $loads {
        $load disconnect
        $load connect $output_net
      }
      estimate_parasitics -placement
      puts [format "  %s off %s: latest %.1f ps (%s), earliest %.1f ps; undone" $what [$buffer getName] \
        $new_latest [lindex [lsort -real -stride 2 -index 1 -decreasing $new_arrivals] 0] $new_earliest]
    }
    if {!$kept} break
  }

  # delay buffers left without loads
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} continue
    puts "  [$inst getName] removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  puts [format "Clock delay trim: %d loads moved, registers at %.1f to %.1f ps at SS" $moves \
    {*}[arrival_range [register_arrivals $sinks]]]

  # port delays again from the trimmed tree
  read_sdc constraints/$level.sdc
  unset_case_analysis [get_ports scan_en]
}

source flow/cts_repair.tcl

write_db $build_dir/4_cts.odb
