# Vt twins: a cell's SLVT twin, and whether two masters share outline and pin shapes, so that a swap
# between them keeps every wire as routed.

# Returns the SLVT twin of an LVT or RVT master, or "" if there is none.
proc vt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(?:L|R)$} $master -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# 1 if the two masters have the same outline and the same pins with the same shapes
proc same_layout {master_a master_b} {
  set db [ord::get_db]
  set a [$db findMaster $master_a]
  set b [$db findMaster $master_b]
  if {$a eq "NULL" || $b eq "NULL"} {
    return 0
  }
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return 1
}
