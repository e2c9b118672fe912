# Scan chain by location: scan_in, the scan flops in a serpentine over bands of rows, then the lockup latch

set block [ord::get_db_block]
set row_height 270
set band_height [expr {4 * $row_height}]

set flops {}
set lockup ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
  } elseif {[string match DLL* $master] && [string match *u_scan_lockup* [$inst getName]]} {
    set lockup $inst
  }
}
if {$lockup eq ""} {
  error "no lockup latch u_scan_lockup in $level"
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# The RTL ties scan_in straight to the latch, and the flops go in between.
set latch_input [$lockup findITerm D]
set previous [$latch_input getNet]
$latch_input disconnect
foreach entry $flops {
  set flop [lindex $entry 2]
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $previous
  }
}
$latch_input connect $previous
puts "Scan chain: [llength $flops] flops from scan_in to [$lockup getName]"
