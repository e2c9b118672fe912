# Detailed route of the ECO stage, in a process of its own (flow/eco.tcl runs it), then fill, the
# final database and the report after the ECO. ECO_ROUTE_PINS names a file of pins, one a line, on
# which an earlier attempt stopped without an access point: their nets' wires are taken off, and
# their guides from the routed database stay. ECO_REROUTED is the count of nets that the repair
# touched; with none, nothing is routed.
#
# The first part defines the procedures that find the breaks of routed wires inside pins and take
# those nets' wires off. The top's ECO stage sources this file for them alone, with
# eco_route_procs_only set.

# Returns {iterm point layer} for each point inside a pin's shape where exactly two pieces of its
# net's wire on the pin's layer meet in line, with no via.
proc pin_breaks {block} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue

    # segment ends and via points of the wire, by layer
    set ends {}
    set vias {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
          || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne "" && $point ne $last} {
          dict lappend ends "$layer $last" $point
          dict lappend ends "$layer $point" $last
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict set vias "[[$via getBottomLayer] getName] $last" 1
        dict set vias "[[$via getTopLayer] getName] $last" 1
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
    }

    # a break: exactly two pieces end at the point, in line, and no via sits on it
    set breaks {}
    dict for {key others} $ends {
      if {[llength $others] != 2 || [dict exists $vias $key]} continue
      lassign $key layer x y
      lassign [lindex $others 0] x1 y1
      lassign [lindex $others 1] x2 y2
      if {($y1 == $y && $y2 == $y && ($x1 - $x) * ($x2 - $x) < 0) || ($x1 == $x && $x2 == $x && ($y1 - $y) * ($y2 - $y) < 0)} {
        lappend breaks [list $layer $x $y]
      }
    }
    if {[llength $breaks] == 0} continue

    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      # Row cells stand in R0, MX, MY or R180, so the pin shapes are mirrored by hand.
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} continue
      set master [$inst getMaster]
      set origin [$inst getBBox]
      set left [$origin xMin]
      set bottom [$origin yMin]
      set width [$master getWidth]
      set height [$master getHeight]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set pin_layer [$box getTechLayer]
          if {$pin_layer eq "NULL" || [$pin_layer getType] ne "ROUTING"} continue
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
          if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
          }
          if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
          }
          set x_low [expr {$left + $x_low}]
          set x_high [expr {$left + $x_high}]
          set y_low [expr {$bottom + $y_low}]
          set y_high [expr {$bottom + $y_high}]
          foreach break $breaks {
            lassign $break layer x y
            if {$layer ne [$pin_layer getName]} continue
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
              lappend found [list $iterm [list $x $y] $layer]
            }
          }
        }
      }
    }
  }
  return $found
}


# The detailed router cuts its wires on the edges of its workers. Where an edge crosses a pin, a wire
# running along the pin's M2 keeps a break there, and a worker of a later route with the same edges
# (the ECO route's third pass repeats the first route's) takes the pin in from the loose end while
# every access point lies beyond the edge, and stops with DRT-1231. The wires of each such net are
# taken off, so that the router draws the net again from its guides. Joining the two pieces in the
# wire instead left 2 of 22 nets open on the tile of commit eef2b33. Returns the nets taken off.
proc reroute_pin_breaks {block} {
  set nets {}
  foreach item [pin_breaks $block] {
    set net [[lindex $item 0] getNet]
    if {[$net getName] in $nets} continue
    lappend nets [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

if {[info exists ::eco_route_procs_only]} {
  return
}

read_db $::env(BUILD_DIR)/6_eco_placed.odb
set corners {ss tt ff}
source flow/common.tcl
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
set stage_start [clock seconds]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]

set stream [open $::env(ECO_ROUTE_PINS)]
set pins [split [string trim [read $stream]] "\n"]
close $stream
foreach pin $pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "an earlier ECO route stopped on $pin, which is not a connected pin"
  }
  set net [$iterm getNet]
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] of $pin has no route guides"
  }
  puts "Wires of [$net getName] taken off, for $pin"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every net that the router has to draw needs guides: those of the nets that the repair touched come
# from the ECO stage's incremental global route, the others from the routed database.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets to route have no guides, among them [lrange $unguided 0 4]"
}

# pin breaks
# The routed wires are cut on the edges of the first route's workers, and some cuts lie inside long
# M2 pins (20 on the tile of commit 7fac3ff, all of SDFHx1). The ECO route's third pass has the same
# edges, and on that tile it stopped there with DRT-1231 on two D pins. Those nets are routed again.
if {$::env(ECO_REROUTED) > 0} {
  set broken [reroute_pin_breaks $block]
  puts "Pin breaks: wires of [llength $broken] nets taken off"
  set_thread_count [lindex $route_threads 0]
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter [expr {$route_iterations - 1}]
}
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "ECO route took [expr {[clock seconds] - $stage_start}] s"

# Extraction drops the router's patches, so the database is written first. A copy outside make's
# targets survives a failure in the reports below, since make deletes the target of a failed stage.
write_db $build_dir/6_eco_routed.odb
file copy -force $build_dir/6_eco_routed.odb $build_dir/6_final.odb

# The report after the ECO reads the parasitics for each corner and holds the test ports, as the finish
# stage and sign-off do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco.spef
}
source flow/summary.tcl
summary_report $reports/eco_after.txt
