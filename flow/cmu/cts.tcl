# Top clock tree: a balanced trunk of our own to the tile clock pins and the register zones, the tree
# builder's trees inside each zone, and the SRAMs on register leaves

read_db $::env(BUILD_DIR)/3_place.odb
source flow/common.tcl
set stage_start [clock seconds]
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]

source flow/clock_report.tcl

# Returns the mean rising arrival in ps of a list of pins at one corner.
proc mean_arrival {pins corner} {
  sta::worst_slack -max
  set total 0.0
  foreach pin $pins {
    set arrival [corner_arrival $pin $corner]
    if {$arrival eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

proc place_buffer {name x y {master ""}} {
  if {$master eq ""} {
    set master $::clock_trunk_buffer
  }
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc drive_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# Joins a net to a load pin further along the link channel, through repeaters at most
# clock_repeater_spacing apart.
proc branch {net from_x to_x load} {
  set stages [expr {int(ceil(abs($to_x - $from_x) / $::clock_repeater_spacing))}]
  for {set index 1} {$index < $stages} {incr index} {
    set name trunk_repeater_[incr ::clock_repeaters]
    set repeater [place_buffer clkbuf_$name [expr {$from_x + ($to_x - $from_x) * $index / $stages}] $::channel_y]
    [$repeater findITerm A] connect $net
    set net [drive_net clknet_$name $repeater]
  }
  $load connect $net
}

# macro clock pins
# Left on the clock net, the tiles and SRAMs would get a macro tree of their own, far from the registers'
# arrival. They come off now, and the SRAMs go back on register leaves once the trees are built.
set tile_pins {}
set ram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "cmu_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend ram_pins $iterm
  }
}
foreach iterm [concat $tile_pins $ram_pins] {
  $iterm disconnect
}

# trunk
# The tile clock pins lie in one row, so the trunk is a binary tree along the link channel with a tap
# under the west edge of each tile. Every branch of a level has the same length and load, which keeps
# the taps balanced at both corners. Rows exist only in the link channel, so every trunk buffer stands
# there.
set channel_y [expr {[[$block getCoreArea] yMin] / $scale + $link_channel / 2}]
set clock_repeaters 0
set taps {}
foreach iterm $tile_pins {
  set x [expr {[[$iterm getBBox] xMin] / $scale}]
  set tap [place_buffer clkbuf_trunk_tap_[[$iterm getInst] getName] $x $channel_y]
  $iterm connect [drive_net clknet_trunk_tap_[[$iterm getInst] getName] $tap]
  lappend taps [list $x [$tap findITerm A]]
}
set taps [lsort -real -index 0 $taps]
set branches $taps
set depth 0
while {[llength $branches] > 1} {
  incr depth
  set upper {}
  foreach {left right} $branches {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
    set node [place_buffer clkbuf_trunk_${depth}_[llength $upper] $x $channel_y]
    set net [drive_net clknet_trunk_${depth}_[llength $upper] $node]
    branch $net $x {*}$left
    branch $net $x {*}$right
    lappend upper [list $x [$node findITerm A]]
  }
  set branches $upper
}
lassign [lindex $branches 0] root_x root_input
set trunk_root [$root_input getInst]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / $scale}]
set port_y [expr {[$port_box yMin] / $scale}]
set feed [place_buffer clkbuf_trunk_feed [expr {$port_x + 1.0}] $port_y]
[$feed findITerm A] connect $clock_net
branch [drive_net clknet_trunk_feed $feed] $port_x $root_x $root_input

# register zones
# Registers under tile k, from its west edge to the next tile's, form zone k. Its root hangs on the
# tile's clock net behind tap k, so that the trunk's branches keep equal loads. The rest, east of the
# tile row, form the east zone on a branch from the trunk's root.
set tile_x [lmap entry $taps {lindex $entry 0}]
set row_end 0
foreach iterm $tile_pins {
  set row_end [expr {max($row_end, [[[$iterm getInst] getBBox] xMax] / $scale)}]
}
set zone_sinks {}
set zone_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $feed} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $scale}]
  set zone east
  if {$x < $row_end} {
    set zone 0
    while {$zone < [llength $tile_x] - 1 && $x >= [lindex $tile_x [expr {$zone + 1}]]} {
      incr zone
    }
  }
  dict lappend zone_sinks $zone $iterm
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$gated isInputSignal]} {
        dict lappend zone_registers $zone "[[$gated getInst] getName]/[[$gated getMTerm] getName]"
      }
    }
  } else {
    dict lappend zone_registers $zone "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

set zone_roots {}
dict for {zone sinks} $zone_sinks {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x / $scale}]
    set y [expr {$y + $sink_y / $scale}]
  }
  set x [expr {$zone eq "east" ? $x / [llength $sinks] : [lindex $tile_x $zone] + 1.0}]
  set y [expr {$zone eq "east" ? $y / [llength $sinks] : $channel_y}]
  set root [place_buffer clkbuf_zone_$zone $x $y $clock_root_buffer]
  set net [drive_net clknet_zone_$zone $root]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  if {$zone eq "east"} {
    # A buffer beside the trunk's root takes the east branch, so that both halves of the root net keep
    # the same wire.
    set east [place_buffer clkbuf_trunk_east [expr {$root_x + 1.0}] $channel_y]
    [$east findITerm A] connect [[$trunk_root findITerm Y] getNet]
    branch [drive_net clknet_trunk_east $east] $root_x $x [$root findITerm A]
  } else {
    [$root findITerm A] connect [[[[lindex $taps $zone 1] getInst] findITerm Y] getNet]
  }
  dict set zone_roots $zone $root
}

# zone trees
# The tree builder works on the zone nets, the clock gates' outputs and pclk alone, so that it keeps the
# trunk as it is.
set tree_nets [lmap zone [dict keys $zone_roots] {string cat clknet_zone_$zone}]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load
puts "Clock tree took [expr {[clock seconds] - $stage_start}] s"

# The tree builder's wire repair also puts small buffers on the longest trunk runs, whose repeaters are
# already spaced for M6. Those buffers come out again, and their loads go back on the trunk net.
set removed 1
while {$removed} {
  set removed 0
  foreach net [$block getNets] {
    if {![string match clknet_trunk_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match wire* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      break
    }
  }
}

# trunk wires
# Every trunk net gets twice the spacing on M5 to M7, where it runs. The balance below and global route
# count its wire alone, and the router then set other wires beside it where it pleased: in run 8, the
# two level-2 trunk nets, equal at global route (32.8 and 33.4 fF), were routed with 21.9 and 45.2 fF on
# wires of the same length (172 um), and the east half of the tile row came about 60 ps after the west
# half at SS, which set the worst setup and hold paths of its sign-off. The width stays: with twice the
# width as well (run 9), detailed route stalled at 167 to 244 markers after 52 passes, most of them
# Rect Only on M5 (165 of 188), where a wide wire's joints are not rectangles.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clknet_trunk_* [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "Trunk nets with the wide rule: $trunk_nets"

# SRAMs
# Each SRAM clock pin gets a buffer of its own beside the nearest leaf of the ungated register tree, fed
# from that leaf's input, so that it is clocked with the registers that write and read it. Hung on the
# leaf itself, its 25 fF pin slowed the leaf's registers: in run 7 those beside the SRAMs came 35 to 75 ps
# after the rest of the east zone.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  # only leaves that reach the clk pin through buffers alone, because pclk's leaves stand among the
  # SRAMs too
  set upstream [$driver getInst]
  while {$upstream ne "" && [string match BUF* [[$upstream getMaster] getName]]} {
    set net [[$upstream findITerm A] getNet]
    set input [$net getFirstOutput]
    set upstream [expr {$input eq "NULL" ? "" : [$input getInst]}]
  }
  if {$upstream eq "" && $net eq $clock_net} {
    dict set leaves [[$driver getInst] getName] 1
  }
}
foreach iterm $ram_pins {
  set box [$iterm getBBox]
  set nearest ""
  foreach leaf [dict keys $leaves] {
    lassign [[$block findInst $leaf] getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set leaf [$block findInst $nearest]
  lassign [$leaf getLocation] x y
  set ram [[$iterm getInst] getName]
  set buffer [place_buffer clkbuf_ram_$ram [expr {$x / $scale}] [expr {$y / $scale}] [[$leaf getMaster] getName]]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  $iterm connect [drive_net clknet_ram_$ram $buffer]
  dict lappend zone_registers east "$ram/clk"
}
detailed_placement

# balance
# A tile's own tree takes about tile_clock_insertion from its pin to its flops, which its timing view
# does not carry. Each zone gets delay buffers at its root until its registers meet the tiles' flops at
# SS. Each round fills most of the gap, at the step that the zone's last buffers gave.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
# The balance estimates clock wires as M6, where global route puts the trunk. With the M5 estimate the
# east zone, behind 440 um of its own trunk branch, came out 40 ps early at global route.
set_wire_rc -clock -layer M6
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == cmu_tile"] -filter "lib_pin_name == clk"]
set zone_pins [dict map {zone names} $zone_registers {lmap name $names {get_pins $name}}]
set tile_insertion [dict get $tile_clock_insertion ss]

# Where a zone holds clock gates, the tree builder gives its ungated registers a subtree of their own
# (clknet_zone_K_regs), which came about 60 ps before the gated registers in run 7. Such a zone is
# balanced on its gated registers first, and its ungated subtree then gets delay buffers of its own.
proc upstream_nets {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $nets] < 40} {
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}
set subtree_roots {}
set subtree_pins {}
dict for {zone root} $zone_roots {
  set net [$block findNet clknet_zone_${zone}_regs]
  if {$net eq "NULL"} continue
  dict set subtree_roots $zone [[$net getFirstOutput] getInst]
  set gated {}
  set ungated {}
  foreach name [dict get $zone_registers $zone] {
    if {"clknet_zone_${zone}_regs" in [upstream_nets $name]} {
      lappend ungated [get_pins $name]
    } else {
      lappend gated [get_pins $name]
    }
  }
  dict set subtree_pins $zone $ungated
  dict set zone_pins $zone $gated
  puts "Clock zone $zone: [llength $gated] gated and [llength $ungated] ungated sinks"
}

# Gives each group's root delay buffers (named with the tag) at its input until the mean arrival of the
# group's sinks meets the tiles' flops at SS. Each round fills most of the gap, at the step that the
# group's last buffers gave. Returns the number of buffers.
proc balance {roots group_pins tag} {
  set kind [expr {$tag eq "" ? "all" : "ungated"}]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set steps [dict map {zone root} $roots {expr {15.0}}]
  set buffers 0
  for {set round 0} {$round <= $::max_clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set target [expr {[mean_arrival $::tile_clock_pins ss] + $::tile_insertion}]
    set early {}
    dict for {zone pins} $group_pins {
      set arrival [mean_arrival $pins ss]
      if {$round > 0 && [dict get $added $zone] > 0} {
        dict set steps $zone [expr {max(2.0, ($arrival - [dict get $arrivals $zone]) / [dict get $added $zone])}]
      }
      dict set arrivals $zone $arrival
      puts [format "Clock balance round %d: zone %-4s %s %6.1f ps, target %6.1f ps" $round $zone $kind $arrival $target]
      if {$arrival > $target + $::clock_balance_tolerance} {
        puts [format "Warning: clock zone %s (%s) arrives %.1f ps after the tiles' flops" $zone $kind \
          [expr {$arrival - $target}]]
      }
      if {$arrival < $target - $::clock_balance_tolerance} {
        dict set early $zone [expr {max(1, int(0.7 * ($target - $arrival) / [dict get $steps $zone]))}]
      }
    }
    if {![dict size $early]} break
    if {$round == $::max_clock_balance_rounds} {
      puts "Warning: clock zones [dict keys $early] ($kind) are still early after $round rounds"
      break
    }
    set added [dict map {zone root} $roots {expr {0}}]
    dict for {zone count} $early {
      set root [dict get $roots $zone]
      lassign [$root getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net [[[$root findITerm A] getNet] getName] -load_pins [get_pins [$root getName]/A] \
          -buffer_cell $::clock_delay_buffer -location [list [expr {$x / $scale}] [expr {$y / $scale}]] \
          -buffer_name clkbuf_zone_${zone}${tag}_delay -net_name clknet_zone_${zone}${tag}_delay
      }
      dict set added $zone $count
      incr buffers $count
    }
    detailed_placement
  }
  return $buffers
}
puts "Clock balance: [balance $zone_roots $zone_pins {}] delay buffers"
# ungated subtrees, against the same target
if {[dict size $subtree_roots]} {
  puts "Clock balance of the ungated subtrees: [balance $subtree_roots $subtree_pins _regs] delay buffers"
}

# core reset register's clock
# The core reset register launches the reset to every register of the top and to every tile, whose
# loads stand up to 400 um from it. On a leaf of zone 4 it was clocked among the zone's latest (run 11:
# 540.3 ps at SS; run 12 at global route: 578.2 ps), 80 to 90 ps after the registers on which its worst
# paths end, which cost those paths as much. It now takes its clock from the net of its own tree, up
# from its leaf, that reaches it earliest but not before the earliest register of clk, so that the
# spread of the registers' arrivals, which the unit's skew limit bounds, stays as it was. The trunk's
# nets are left alone. Its data input comes from the synchronizer beside it, and hold repair below
# takes the scan path from it to the next flop of its chain.
estimate_parasitics -placement
sta::worst_slack -max
set reset_clock [[$block findInst {core_reset_n$_DFF_P_}] findITerm CLK]
set reset_clock_pin [get_pins {core_reset_n$_DFF_P_/CLK}]
set earliest ""
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {$pin eq $reset_clock_pin || [regexp {^(ICG|cmu_tile)} [get_property $cell ref_name]]} continue
  set arrival [corner_arrival $pin ss]
  if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
    set earliest $arrival
  }
}
if {$earliest eq ""} {
  error "no register of clk has a clock arrival"
}
set reset_arrival [corner_arrival $reset_clock_pin ss]
set chosen ""
set net [$reset_clock getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set upstream [[[$driver getInst] findITerm A] getNet]
  if {[string match clknet_trunk_* [$upstream getName]]} break
  set upstream_driver [$upstream getFirstOutput]
  if {$upstream_driver eq "NULL"} break
  set arrival [corner_arrival [get_pins [[$upstream_driver getInst] getName]/[[$upstream_driver getMTerm] getName]] ss]
  if {$arrival eq "" || $arrival < $earliest} break
  set chosen $upstream
  set net $upstream
}
if {$chosen ne ""} {
  $reset_clock disconnect
  $reset_clock connect $chosen
  estimate_parasitics -placement
  sta::worst_slack -max
  puts [format "Core reset register: clocked from %s, %.1f ps at SS (was %.1f ps; earliest register %.1f ps)" \
    [$chosen getName] [corner_arrival $reset_clock_pin ss] $reset_arrival $earliest]
} else {
  puts [format "Core reset register: kept on its leaf, %.1f ps at SS (earliest register %.1f ps)" \
    $reset_arrival $earliest]
}

source flow/cts_repair.tcl

write_db $build_dir/4_cts.odb
