# Top global route, with setup and hold repair on its parasitics

read_db $::env(BUILD_DIR)/4_cts.odb
source flow/common.tcl
set stage_start [clock seconds]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
unset_case_analysis [get_ports scan_en]
# In shift mode the reset synchronizers pass rst_n straight on (scan_mode), a path that the flow's SDC,
# holding scan_mode at 0, never showed to the repair: run 8 missed the 1 ns bound from rst_n to
# core_reset_n by 45.9 ps at sign-off in shift mode, through six BUFx3 of the placement's repair.
# scan_mode is freed here, as in the ECO stage, so that both ways are repaired.
unset_case_analysis [get_ports scan_mode]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The link channel is the only way east and west under the tile row, and its horizontal layers above
# the pin layer keep 15% of their tracks in reserve, as the tile's M6 does, instead of 25%. On the
# clock-tree database of commit 94fdd1c a first route without pin access took 83 channel nets round a
# tile with the reserve of 25% and 41 with 15%, with no edge over capacity in either.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# The link channel and the top's region offer M2 to the router first, where the long links, the reset
# fan-out and the clock taps lost up to 150 ps a wire. The resistance-aware layer assignment moves the
# critical nets onto M6 and M7 instead.
pin_access
global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
puts "Global route took [expr {[clock seconds] - $stage_start}] s"

# repair on global route parasitics
# Each round repairs slew, capacitance and long wires, then setup and hold, legalizes, and routes the
# whole block again, resistance-aware like the first route, and the last round repairs slew alone.
# The rounds of commit a198297 rerouted only the changed nets, in an incremental global route, which
# keeps no resistance-aware layers: on the top built on the views of the tile of commit a198297 the
# reset nets into the tiles fell back to the lower layers, the second round began at -227.2 ps at SS
# (core_reset_n to u_tile0/rst_n) and the stage ended at -101.0 ps, with 1,013.7 ps of slew on the
# reset path and 339.3 ps at granted_record[36]/D. A slew repair after those rounds had to run inside
# an incremental route of its own, since after one has ended the detailed placer does not know the new
# cells (DRT-9419). On the same clock-tree database these rounds gave -1.1 ps at SS, +9.5 ps of hold at
# FF and no slew or capacitance miss, with 695 fewer cells (runs/top_route.rst, trial C).
# Margins: run 8 repaired to the slew limit here and came out of detailed route with 16 pins between
# 330 and 450 ps against the limit of 320 ps at SS; run 10 repaired with a 10% slew margin and came out
# with 402.3 ps at granted_record[31]/D, the end of a 248 um wire from a buffer to that one flop,
# 324.6 ps at _47882_/A1 and 24.09 fF on an AOI21x1 (limit 23.04 fF). So the margins are 20% for slew
# and 10% for capacitance, and wires over 200 um get a buffer. Each new route moved setup at SS by 5 to
# 30 ps against the repaired estimate, so setup is repaired with grt_setup_margin: with none the rounds
# ended at -13.1 ps before the last one, with 20 ps at -3.8 ps.
set grt_setup_margin 20

# Nets routed round a tile
# Where the link channel is full, the router takes a few of its nets up the gap between two tiles,
# along the port strip and down the next gap. A later route of such a net, one that the repairs have
# changed, can stop the stage (GRT-0183, heap underflow during 3D maze routing): on the top placed at
# 0.85 with the root flag registers held (commit 94fdd1c) the first round's repair_design split a
# 127 um channel net that the first route had taken over tile 5, put buffers at (422.1, 107.2) and
# (517.3, 114.5) um, and the stage stopped on the net between them, whose way round the tile lies
# outside the box of its pins. With such signal nets alone held (commit ce47187), the second round
# stopped the same way on a two-pin clock net in the channel, g_link[6].u_link_rx.g_entry[6].entry_clk,
# whose guides do not enter a gap; with their cells held as well, all four rounds ran on that
# clock-tree database. So each round holds every net without a tile pin that has a guide
# inside a gap, and the cells on it: the nets are marked do-not-touch, and the cells do-not-touch and
# FIRM, so that neither the repairs nor the detailed placer change a pin of those nets. They are freed
# before the next route, which may take them along the channel again. Nets with a pin on a tile reach
# its edge pins through the gaps and are left alone. Held nets are not repaired, so the channel must
# leave few of them (flow/cmu/scan_stitch.tcl).
set block [ord::get_db_block]
set gaps {}
set tile_boxes {}
for {set cut 0} {$cut < 8} {incr cut} {
  lappend tile_boxes [[$block findInst u_tile$cut] getBBox]
}
for {set cut 0} {$cut < 7} {incr cut} {
  set west [lindex $tile_boxes $cut]
  set east [lindex $tile_boxes [expr {$cut + 1}]]
  lappend gaps [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
set held_nets {}
set held_insts {}
proc hold_gap_nets {} {
  global block gaps held_nets held_insts
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set on_tile 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_tile 1
        break
      }
    }
    if {$on_tile} continue
    set in_gap 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach gap $gaps {
        lassign $gap x0 y0 x1 y1
        # a guide wholly inside a gap's width, above the channel and below the strip
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 - 2000 && [$box yMax] > $y0 + 2000} {
          set in_gap 1
          break
        }
      }
      if {$in_gap} break
    }
    if {!$in_gap} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setDoNotTouch 1
      $inst setPlacementStatus FIRM
      lappend held_insts $inst
    }
  }
  puts "Nets routed through the gaps between tiles, held from repair: [llength $held_nets]\
    ($clock_nets clock nets), with [llength $held_insts] cells"
}
proc free_gap_nets {} {
  global held_nets held_insts
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
  set held_nets {}
  set held_insts {}
}

estimate_parasitics -global_routing
foreach round {1 2 3 4} {
  hold_gap_nets
  repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 200
  if {$round < 4} {
    repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
  }
  detailed_placement
  free_gap_nets
  global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt \
    -verbose
  estimate_parasitics -global_routing
  puts [format "Round %d: setup at SS %.1f ps, hold at FF %.1f ps" $round \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]
}
# Slew on the last route
# The last round's route put some nets lower than the estimate it repaired on: the top built on the
# global-route views of the tile's trial H (runs/closure.rst) ended with 18 pins over the slew limit, up
# to 673 ps, on runs of 100 um or more in M2 from BUFx3 drivers. Those nets are repaired on the final
# routes in an incremental route, which routes only them again (47 buffers, no pin left over and setup
# unchanged in that trial).
hold_gap_nets
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 200
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_slew.rpt
free_gap_nets
estimate_parasitics -global_routing

# The router's timing-driven passes warn of pins without a route (EST-0026) while it works. Every net
# that has to be routed must have its guides once it has ended.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no global route, among them [lrange $unrouted 0 4]"
}
check_placement -verbose
puts "Repair took [expr {[clock seconds] - $stage_start}] s"

# reports
source flow/clock_report.tcl
source flow/summary.tcl
clock_report $reports/grt_clock.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/grt_hold.txt
summary_report $reports/grt_summary.txt

write_db $build_dir/5_1_grt.odb
