# Top scan chains by location, one for each clock: scan_in, the clock's own flops, then its lockup latch

source flow/cmu/placement.tcl

set block [ord::get_db_block]

# Returns the port that a clock net comes from, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# lockup latches
set lockups {}
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]] && [string match *lockup* [$inst getName]]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq "" || [dict exists $lockups $clock]} {
      error "lockup latch [$inst getName] has no clock of its own"
    }
    dict set lockups $clock $inst
  }
}

# flops by clock
# A chain runs east along the south half of the link channel, combs the top's region in columns of 40
# sites and comes back west along the north half. It ends next to its lockup latch by the west scan
# pins, because a long last hop would not fit the func-mode budget of scan_out.
set region_x 0
set channel_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmu_tile"} continue
  set box [$inst getBBox]
  set region_x [expr {max($region_x, [$box xMax])}]
  set channel_top [expr {min($channel_top, [$box yMin])}]
}
set channel_middle [expr {([[$block getCoreArea] yMin] + $channel_top) / 2}]
set column_width [expr {40 * 54}]

# In the channel the chain takes the flops of each gated clock together, in steps of 10 um along it, and
# by place inside a step. A hop between two of a link receiver's entries, each of which has a clock gate
# and a small tree of its own, needs hold buffers in shift mode at FF: on the placement of commit
# 94fdd1c the clock tree stage put 1,629 of its hold buffer chains in front of receiver entries' scan
# inputs, and 68 of their nets crossed the channel at x = 480 um beside link 6's receiver, where the
# global route then had no room for the channel's own nets (runs/top_placement.rst).
set step [expr {10 * round([$block getDbUnitsPerMicron])}]
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_root $clock_net]
  if {![dict exists $lockups $clock]} {
    error "scan flop [$inst getName] on clock '$clock' has no lockup latch"
  }
  if {![dict exists $domains [$clock_net getName]]} {
    dict set domains [$clock_net getName] [dict size $domains]
  }
  set domain [dict get $domains [$clock_net getName]]
  lassign [$inst getLocation] x y
  if {$x < $region_x && $y < $channel_middle} {
    set key [list 0 [expr {($x / $step) * 100000 + $domain}] $x]
  } elseif {$x < $region_x} {
    set key [list 2 [expr {-($x / $step) * 100000 + $domain}] [expr {-$x}]]
  } else {
    set column [expr {$x / $column_width}]
    set key [list 1 $column [expr {$column % 2 ? -$y : $y}]]
  }
  dict lappend flops $clock [list {*}$key $inst]
}

# stitching
# The RTL ties each scan_in straight to its latch, and the flops go in between.
dict for {clock lockup} $lockups {
  set chain {}
  if {[dict exists $flops $clock]} {
    set chain [dict get $flops $clock]
    foreach index {2 1 0} {
      set chain [lsort -integer -index $index $chain]
    }
  }
  set latch_input [$lockup findITerm D]
  set previous [$latch_input getNet]
  $latch_input disconnect
  foreach entry $chain {
    set flop [lindex $entry 3]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  $latch_input connect $previous
  puts "Scan chain on $clock: [llength $chain] flops to [$lockup getName]"

  # The pclk latch moves next to its last flop, because at the west pins it would stretch pclk's tree
  # over the whole die. scan_out[9] has a quarter of the 10 ns period outside, which covers the way back.
  if {$clock eq "pclk" && [llength $chain] > 0} {
    $lockup setLocation {*}[[lindex $chain end 3] getLocation]
  }
}

# test mode net
# scan_mode is held by case analysis, so buffer_ports and repair_design both leave its net alone, and it
# would cross all eight tiles from the west pin unbuffered. It gets its port buffer and repeaters here,
# with the case lifted for the repair.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
set scale [expr {double([$block getDbUnitsPerMicron])}]
set pin_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
set buffer_location [list [expr {[$pin_box xMax] / $scale + 1.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $scale}]]
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_L -location $buffer_location \
  -buffer_name scan_mode_port -net_name scan_mode_buffered
set port_buffer [get_cells scan_mode_port*]
rsz::repair_net_cmd [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]] 0 0 0
set_case_analysis 0 [get_ports scan_mode]
