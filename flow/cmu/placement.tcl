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
foreach name {core_reset_n$_DFF_P_ u_core_reset_sync.stable$_DFF_PN0_ u_core_reset_sync.meta$_DFF_PN0_} {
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
