# Top placement after global placement: the core reset's register stage. The top's scan stitch sources
# it first, because the chains are stitched by location.
#
# The core reset reaches every tile and most of the top's registers from one register, core_reset_n,
# and its synchronizer. Global placement put the three beside the APB bridge at the east end (run 7:
# x = 796 um), where the register was clocked 616 ps after the clock pin at SS, and the buffered reset
# then crossed 436 um of the link channel into the link receivers of tile 1, clocked at 446 ps: setup
# missed by 68.5 ps. They now stand in the middle of the link channel, under the die's centre, so that
# no load is further than about 400 um from them; detailed placement legalizes them with the rest.

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set reset_x [expr {([$die xMin] + [$die xMax]) / 2}]
# three rows under the channel's middle, where the clock trunk's buffers stand
set reset_y [expr {[$core yMin] + round(($link_channel / 2) / $row_height - 3) * round($row_height * $scale)}]
set offset 0
set reset_cells {core_reset_n$_DFF_P_ u_core_reset_sync.stable$_DFF_PN0_ u_core_reset_sync.meta$_DFF_PN0_}
foreach name $reset_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to place"
  }
  $inst setLocation [expr {$reset_x + $offset}] $reset_y
  $inst setPlacementStatus PLACED
  puts [format "Placed %s at %.3f %.3f" $name [expr {($reset_x + $offset) / double($scale)}] \
    [expr {$reset_y / double($scale)}]]
  incr offset [[$inst getMaster] getWidth]
}

# The synchronizer's constant pins (meta's D and both SETN) were tied by a TIEHI that stayed beside the
# APB reset synchronizer 400 um east, and saw 679 ps of slew at sign-off on run 8, whose ECO stage was
# not adopted. Each placed cell whose tied pins stand over 20 um from their tie cell gets its own.
set tie_count 0
foreach name $reset_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] tie_x tie_y
    if {abs($x - $tie_x) + abs($y - $tie_y) <= 20 * $scale} continue
    set master [[$driver getInst] getMaster]
    set key [$master getName]
    if {![info exists ties($name,$key)]} {
      set tie [odb::dbInst_create $block $master reset_tie_[incr tie_count]]
      $tie setLocation $x [expr {$y + round($row_height * $scale)}]
      $tie setPlacementStatus PLACED
      set ties($name,$key) [odb::dbNet_create $block reset_tie_net_$tie_count]
      foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} {
          $pin connect $ties($name,$key)
        }
      }
    }
    $iterm disconnect
    $iterm connect $ties($name,$key)
    puts "Tied $name/[[$iterm getMTerm] getName] to [[[$ties($name,$key) getFirstOutput] getInst] getName]"
  }
}
