# Scan chain in clock tree order, so that a shift path sees skew only where the chain moves to the next leaf

set block [ord::get_db_block]
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# flops by the leaf buffer that clocks them
set leaves {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}

# Leaves go in a serpentine over bands of the tile, and the flops of one leaf in a serpentine over rows.
set ordered_leaves {}
dict for {leaf flops} $leaves {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set band [expr {$y / $band_height}]
  lappend ordered_leaves [list $band [expr {$band % 2 ? -$x : $x}] $leaf]
}
set ordered_leaves [lsort -integer -index 0 [lsort -integer -index 1 $ordered_leaves]]

set chain {}
foreach entry $ordered_leaves {
  set rows {}
  foreach flop [dict get $leaves [lindex $entry 2]] {
    lassign [$flop getLocation] x y
    set row [expr {$y / $row_height}]
    lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lappend chain [lindex $row 2]
  }
}

# chain ends: the net from scan_in, through its port buffer, and the lockup latch
set head [[$block findBTerm scan_in] getNet]
while {![llength [lsearch -all -inline -regexp [lmap iterm [net_loads $head] {[$iterm getMTerm] getName}] {^SI$}]]} {
  set buffer [[lindex [net_loads $head] 0] getInst]
  set head [[$buffer findITerm Y] getNet]
}
set lockup ""
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]] && [string match *u_scan_lockup* [$inst getName]]} {
    set lockup $inst
  }
}

# restitch
foreach flop $chain {
  [$flop findITerm SI] disconnect
}
[$lockup findITerm D] disconnect
set previous $head
foreach flop $chain {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
[$lockup findITerm D] connect $previous

# Buffers that only fed a scan input under the old order are left without a load, and are removed.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ![llength [net_loads $output]] && ![llength [$output getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Scan chain: [llength $chain] flops over [dict size $leaves] clock leaves, $removed idle buffers removed"
