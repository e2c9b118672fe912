# Top macros: the tile row, the SRAM columns and the bump lattice anchored to them

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($scale)}]
set core_y0 [expr {[$core yMin] / double($scale)}]
set core_x1 [expr {[$core xMax] / double($scale)}]

set tiles {}
set desc_rams {}
set parent_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    cmu_tile {lappend tiles [$inst getName]}
    fakeram_256x64 {lappend desc_rams [$inst getName]}
    fakeram7_256x32 {lappend parent_rams [$inst getName]}
  }
}
set tiles [lsort -dictionary $tiles]
set desc_rams [lsort -dictionary $desc_rams]
set parent_rams [lsort -dictionary $parent_rams]
if {[llength $tiles] != 8 || [llength $desc_rams] != 4 || [llength $parent_rams] != 4} {
  error "expected 8 tiles, 4 descriptor and 4 parent RAMs, found [llength $tiles], [llength $desc_rams], [llength $parent_rams]"
}

# tiles, west to east in cut order above the link channel
set tile_y [expr {$core_y0 + $link_channel}]
for {set cut 0} {$cut < 8} {incr cut} {
  place_macro -macro_name [lindex $tiles $cut] \
    -location [list [expr {$core_x0 + $tile_offset + $cut * $tile_pitch}] $tile_y] -orientation R0 -exact
}

# SRAM columns
# West to east: descriptor RAMs 0 and 1 (MY), logic, parent RAMs 0 and 1 (R0) back to back with parent
# RAMs 2 and 3 (MY), logic, descriptor RAMs 2 and 3 (R0). Every pin edge faces a logic column, and each
# logic column serves one epoch's banks.
proc on_sites {x} {
  return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}
set region_x [on_sites [expr {$core_x0 + $tile_offset + 7 * $tile_pitch + $tile_width + $tile_channel}]]
set seam_x [on_sites [expr {$region_x + $desc_ram_width + $logic_column + $parent_ram_width}]]
set column_x [list \
  $region_x \
  [expr {round(($seam_x - $parent_ram_width) * 1000) / 1000.0}] \
  $seam_x \
  [on_sites [expr {$core_x1 - $desc_ram_width}]]]
set column_orient {MY R0 MY R0}
set column_rams [list [lrange $desc_rams 0 1] [lrange $parent_rams 0 1] [lrange $parent_rams 2 3] [lrange $desc_rams 2 3]]

# The two SRAMs of a column stand about 50.22 um apart (186 rows), so both sit at the same place in the
# bump lattice. The pair is centred on the tile row. The west parent RAMs abut the seam exactly, off
# the site grid, which only the standard cells need.
set ram_step [expr {186 * $row_height}]
set stack_height [expr {$ram_step + $desc_ram_height}]
set stack_y [expr {$tile_y + floor(($tile_height - $stack_height) / 2 / $row_height) * $row_height}]
foreach x $column_x orient $column_orient rams $column_rams {
  foreach ram $rams y [list $stack_y [expr {$stack_y + $ram_step}]] {
    place_macro -macro_name $ram -location [list $x $y] -orientation $orient -exact
  }
}

# Moves a placed macro by dx and dy in database units. place_macro locks it, so it is unlocked for the move.
proc move_macro {inst dx dy} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

# The SRAM pins are 24 nm squares on M4. Where an M5 track runs through them, the router takes a via
# up from the pin, which the macro's M4 obstruction around it does not leave room for, and stops on those
# pins (DRT-0255, seen on the mirrored descriptor RAMs with a track 4 nm from the pins' centre). A column
# whose pins a track crosses, or passes within 6 nm of, moves west by whole sites until it is clear; the
# two parent columns abut at the seam and must be clear where they stand.
set m5_grid [$block findTrackGrid [[$block getTech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
proc pin_clearance {inst} {
  global m5_origin m5_step
  set clearance {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    # distance from the pin's edges to the nearest M5 track outside it, negative for a track inside
    set below [expr {$m5_origin + ([$box xMin] - $m5_origin) / $m5_step * $m5_step}]
    set above [expr {$below + $m5_step}]
    set margin [expr {min([$box xMin] - $below, $above - [$box xMax])}]
    if {$above <= [$box xMax]} {
      set margin -1
    }
    if {$clearance eq "" || $margin < $clearance} {
      set clearance $margin
    }
  }
  return $clearance
}
set min_clearance 6
set site_dbu [expr {round($site_width * $scale)}]
foreach x $column_x orient $column_orient rams $column_rams column {0 1 2 3} {
  set shift 0
  while {[pin_clearance [$block findInst [lindex $rams 0]]] < $min_clearance} {
    if {$column == 1 || $column == 2 || [incr shift] > 8} {
      error "the pins of [lindex $rams 0] lie on an M5 track and its column cannot move"
    }
    foreach ram $rams {
      move_macro [$block findInst $ram] -$site_dbu 0
    }
  }
  foreach ram $rams {
    puts [format "%s: pins %d nm from the nearest M5 track, moved west by %d sites" \
      $ram [pin_clearance [$block findInst $ram]] $shift]
  }
}

# The pins' centres also go onto the M4 tracks, which run 48 nm apart. Off them, the router warned on
# every SRAM pin (DRT-0418, DRT-0419) and one pin of u_desc_ram0 was left open after the first pass
# (DRT-0206). Each RAM moves down by less than one track pitch.
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
proc track_offset {iterm} {
  global m4_origin m4_step
  set box [$iterm getBBox]
  return [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step}]
}
foreach ram [concat $desc_rams $parent_rams] {
  set inst [$block findInst $ram]
  set offset [track_offset [$inst findITerm clk]]
  move_macro $inst 0 -$offset
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [track_offset $iterm] != 0} {
      error "pin [[$iterm getMTerm] getName] of $ram is off the M4 tracks"
    }
  }
  puts [format "%s: moved down by %d nm onto the M4 tracks" $ram $offset]
}

# halos and rows
# Rows are removed under each macro and its halo, and so are the short pieces left in the channels
# between tiles, because the tap cells cannot be placed in them.
set halo [expr {round($macro_halo * $scale)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# bump lattice
# grid.tcl and bumps.py read the origin from the block.
set bump_x [expr {$seam_x + $bump_column_offset}]
set bump_x [expr {$bump_x - floor($bump_x / $bump_pitch) * $bump_pitch}]
set bump_y [expr {$stack_y + $desc_ram_height / 2 - $bump_row_offset}]
set bump_y [expr {$bump_y - floor($bump_y / $bump_pitch) * $bump_pitch}]
foreach {name value} [list bump_x $bump_x bump_y $bump_y bump_pitch $bump_pitch bump_pad $bump_pad] {
  odb::dbDoubleProperty_create $block $name $value
}
puts [format "Bump lattice: VDD at (%.3f + %.0fi, %.3f + %.0fj), VSS shifted by %.1f" \
  $bump_x $bump_pitch $bump_y $bump_pitch [expr {$bump_pitch / 2}]]
