# Tile pins: descriptor links north and south, record link, configuration and status south, clock and test west

# Spreads the ports evenly along one die edge on the layer's tracks, in the order given, and keeps them
# off that layer's power straps so that the router can leave each pin straight into the core.
proc spread_pins {ports edge layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set scale [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
  }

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

  set clearance [expr {round(0.2 * $scale)}]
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

  set count [llength $ports]
  set slots [llength $free]
  if {$count > $slots} {
    error "$count pins do not fit on the $slots free $layer_name tracks of the $edge edge"
  }
  set width [expr {[$layer getWidth] / double($scale)}]
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $free [expr {int(($index + 0.5) * $slots / $count)}]]
    set along [expr {$track / double($scale)}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($scale)}]]; set size [list $width 0.2]}
      south {set location [list $along [expr {[$die yMin] / double($scale)}]]; set size [list $width 0.2]}
      west  {set location [list [expr {[$die xMin] / double($scale)}] $along]; set size [list 0.2 $width]}
      east  {set location [list [expr {[$die xMax] / double($scale)}] $along]; set size [list 0.2 $width]}
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# descriptor links, bits west to east across the full width
foreach side {north south} {
  set ports [concat [port_names ${side}_valid] [port_names ${side}_last] [port_names ${side}_ready] \
    [port_names ${side}_data*]]
  spread_pins $ports $side M5
}

# record link, configuration and status
spread_pins [concat [port_names rec_*] [port_names cfg_*] [port_names stat_*]] south M3

# clock, reset and scan, with the clock in the middle of the edge
spread_pins {scan_in scan_en rst_n clk scan_mode scan_out} west M4
