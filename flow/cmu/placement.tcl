# Top placement after global placement: the core reset's register stage. The top's scan stitch sources
# it first, because the chains are stitched by location.
#
# The core reset reaches every tile and most of the top's registers from one register, core_reset_n,
# and its synchronizer. Global placement put the three beside the APB bridge at the east end (run 7:
# x = 796 um), where the register was clocked 616 ps after the clock pin at SS, and the buffered reset
# then crossed 436 um of the link channel into the link receivers of tile 1, clocked at 446 ps: setup
# missed by 68.5 ps. They now stand in the link channel, core_reset_offset east of the die's centre;
# detailed placement legalizes them with the rest. Under the centre itself, the reset reached the
# emitter and the epoch control in the top's region 300 um east through logic with as little as 2 ps
# to spare, while the tiles' reset pins had 130 to 420 ps.

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set reset_x [expr {([$die xMin] + [$die xMax]) / 2 + round($core_reset_offset * $scale)}]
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

# Reset fan-out
# Timing-driven global placement buffers the reset register's output for the place where it put the
# register, at the east end. Left in place, that tree took the reset 400 um east from the die's centre
# and back again: in run 11 the reset reached the link receivers of tile 1 872 ps after the register's
# output at SS, through ten buffers across the link channel and a chain of four with 26 to 59 loads
# each, and missed setup by 68.7 ps. The placement stage's repair, given the net without buffers, strung
# its slew buffers in a chain as well (616 ps from the register to the union unit in a trial). So the
# buffers come out here, and each of the two reset nets (the register's output and the inverter's,
# which gives the tiles their polarity) gets a tree of its own: the loads are split at the median of
# their longer extent until a group has at most fanout_leaf_loads, each group gets a buffer at its
# centroid, and the buffers are grouped the same way, at most fanout_branches to a buffer, up to the net.
# On run 11's floorplan the placed top then met setup at SS with ideal clocks (+4.0 ps, TNS 0), where
# run 11 had placed it at -50.2 ps (TNS -3.28 ns), its worst paths the reset into tile 0.
# The buffers are taken out in the database, because remove_buffers took every buffer of the design out
# when it was given these 107 by name in this session.
set fanout_leaf_loads 24
set fanout_branches 4
set fanout_leaf_buffer BUFx6f_ASAP7_75t_L
set fanout_node_buffer BUFx12f_ASAP7_75t_L

proc fanout_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend loads $iterm
      continue
    }
    lappend buffers $inst
    lassign [fanout_loads [[$inst findITerm Y] getNet]] below_loads below_buffers
    lappend loads {*}$below_loads
    lappend buffers {*}$below_buffers
  }
  return [list $loads $buffers]
}

# Moves every load below the net's buffers onto the net and takes the buffers out.
proc unbuffer_net {net} {
  lassign [fanout_loads $net] loads buffers
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set outputs [lmap inst $buffers {[$inst findITerm Y] getNet}]
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach output $outputs {
    if {[llength [$output getITerms]] || [llength [$output getBTerms]]} {
      error "buffer output [$output getName] still has pins"
    }
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# {x y iterm} of a pin, at the centre of its shapes
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Splits {x y iterm} points at the median of their longer extent until each group has at most limit.
proc split_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]]
}

# Gives each group of points a buffer of the master at the place of the group's pin nearest its
# centroid, which lies where cells may stand; returns the buffers' inputs as points.
proc buffer_groups {groups master tag} {
  set block [ord::get_db_block]
  set inputs {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set ranked {}
    foreach point $group {
      set inst [[lindex $point 2] getInst]
      if {[[$inst getMaster] isBlock]} continue
      lappend ranked [list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] $inst]
    }
    set location [list [expr {round($x)}] [expr {round($y)}]]
    if {[llength $ranked]} {
      set location [[lindex [lsort -integer -index 0 $ranked] 0 1] getLocation]
    }
    set index [incr ::fanout_tree_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] fanout_${tag}_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block fanout_${tag}_net_$index]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [pin_point [$buffer findITerm A]]
  }
  return $inputs
}

# Builds the tree of a net over every load but those kept on the net itself.
proc build_fanout_tree {net tag {keep {}}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $keep} {
      lappend points [pin_point $iterm]
    }
  }
  set loads [llength $points]
  set first $::fanout_tree_buffers
  set points [buffer_groups [split_points $points $::fanout_leaf_loads] $::fanout_leaf_buffer $tag]
  set levels 1
  while {[llength $points] > $::fanout_branches} {
    set points [buffer_groups [split_points $points $::fanout_branches] $::fanout_node_buffer $tag]
    incr levels
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }
  puts [format "Fan-out tree %s: %d loads, %d buffers on %d levels, %d on the net" $tag $loads \
    [expr {$::fanout_tree_buffers - $first}] $levels [llength $points]]
}

set reset_register [$block findInst [lindex $reset_cells 0]]
set reset_net [[$reset_register findITerm QN] getNet]
puts "Reset fan-out: [unbuffer_net $reset_net] buffers taken out of [$reset_net getName]"
lassign [$reset_register getLocation] x y
set offset 0
set fanout_tree_buffers 0
set inverters {}
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match INV* [[$inst getMaster] getName]]} continue
  lappend inverters $iterm
  incr offset [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $offset}] $y
  $inst setPlacementStatus PLACED
  set output [[$inst findITerm Y] getNet]
  puts "Reset fan-out: [$inst getName] beside the register, [unbuffer_net $output] buffers taken out of [$output getName]"
  build_fanout_tree $output core_reset_n
}
build_fanout_tree $reset_net reset $inverters

# Other nets of at least fanout_tree_loads loads, the clock and the scan enable aside, get such a tree
# too. These are the clears of the union unit's valid and counted flags (1,024 flags each), whose
# placement buffers ran in a chain of four with 18 to 50 loads each (300 ps), and on which 58 of the
# 63 setup misses at run 12's global route ended, every one from the core reset register (-26.8 ps).
set fanout_tree_loads 1000
set fanout_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || $net eq $reset_net} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
  if {[$driver getInst] in [lmap iterm $inverters {$iterm getInst}]} continue
  if {[llength [lindex [fanout_loads $net] 0]] >= $fanout_tree_loads} {
    lappend fanout_nets $net
  }
}
foreach net $fanout_nets {
  set driver [[$net getFirstOutput] getInst]
  puts "Fan-out: [unbuffer_net $net] buffers taken out of [$net getName], driven by [$driver getName]"
  build_fanout_tree $net [$driver getName]
}
