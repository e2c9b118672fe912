# Top pins: descriptor links over their tiles, result stream and APB east, clock and test west

# grid fixes of grid.tcl, after pdngen
remove_sliver_vias

# supply check
# The grid is complete here, and each rail must be one piece. A floating SRAM supply would otherwise show
# only at sign-off, after routing.
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Returns the tracks of a layer along one die edge, less those within reach of a supply strap of that
# layer, so that every pin can leave straight into the core.
proc free_tracks {layer_name edge} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
  }
  set clearance [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$edge in {north south}} {
          lappend blocked [list [$box xMin] [$box xMax]]
        } else {
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $low + 2 * $clearance || $track > $high - 2 * $clearance} continue
    set open 1
    foreach span $blocked {
      if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

proc place_on_edge {port layer_name edge track} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / $scale}]
  switch $edge {
    north {set location [list [expr {$track / $scale}] [expr {[$die yMax] / $scale}]]; set size [list $width 0.2]}
    south {set location [list [expr {$track / $scale}] [expr {[$die yMin] / $scale}]]; set size [list $width 0.2]}
    west {set location [list [expr {[$die xMin] / $scale}] [expr {$track / $scale}]]; set size [list 0.2 $width]}
    east {set location [list [expr {[$die xMax] / $scale}] [expr {$track / $scale}]]; set size [list 0.2 $width]}
  }
  place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary -placed_status
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# descriptor links
# Each port goes on the free M5 track nearest to the tile pin on its net, so the route from the die
# edge to the tile is a straight vertical wire.
# The tiles' chain pins join the south side under their tiles: from the west edge a chain output would
# need over 500 um of wire from the tile's lockup latch, which launches half a cycle late.
set tile_chain_ports {}
for {set cut 0} {$cut < 8} {incr cut} {
  lappend tile_chain_ports "scan_in\[$cut\]" "scan_out\[$cut\]"
}
foreach side {north south} {
  set free [free_tracks M5 $side]
  set taken {}
  set ports [port_names ${side}_*]
  if {$side eq "south"} {
    lappend ports {*}$tile_chain_ports
  }
  foreach port $ports {
    set target ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "cmu_tile"} {
        set box [$iterm getBBox]
        set target [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {$target eq ""} {
      error "$port reaches no tile pin"
    }
    set best ""
    foreach track $free {
      if {[dict exists $taken $track]} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    dict set taken $best 1
    place_on_edge $port M5 $side $best
  }
}

# Spreads ports in the given order over the free tracks of an edge between two heights.
proc spread {ports layer_name edge low high} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks {}
  foreach track [free_tracks $layer_name $edge] {
    if {$track >= $low * $scale && $track <= $high * $scale} {
      lappend tracks $track
    }
  }
  set count [llength $ports]
  set slots [llength $tracks]
  if {$count > $slots} {
    error "$count pins do not fit on the $slots free $layer_name tracks of the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    place_on_edge [lindex $ports $index] $layer_name $edge [lindex $tracks [expr {int(($index + 0.5) * $slots / $count)}]]
  }
}

# result stream and APB
# Results take the lower half of the east edge, next to the link channel, and APB the upper half.
set core_y0 [expr {[$core yMin] / double($scale)}]
set core_y1 [expr {[$core yMax] / double($scale)}]
set middle [expr {($core_y0 + $core_y1) / 2}]
spread [concat [port_names result_valid] [port_names result_ready] [port_names result_data*]] M6 east $core_y0 $middle
spread [concat [port_names pclk] [port_names presetn] [port_names apb_sel] [port_names apb_enable] \
  [port_names apb_write] [port_names apb_ready] [port_names apb_slverr] [port_names apb_addr*] \
  [port_names apb_wdata*] [port_names apb_rdata*]] M6 east $middle $core_y1

# clock, reset and test
# They sit level with the link channel, which carries the clock trunk and the scan enables east. Only
# the top's own chains (8 and 9) end here.
set link_top [expr {$core_y0 + $link_channel}]
spread [concat [port_names scan_in\[8\]] [port_names scan_in\[9\]] [port_names scan_en] [port_names rst_n] \
  [port_names clk] [port_names scan_mode] [port_names scan_out\[8\]] [port_names scan_out\[9\]]] M4 west $core_y0 $link_top
