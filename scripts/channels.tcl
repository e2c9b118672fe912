# Channel widths between the tiles, and from the tile row to the top's region, in the placed top

set limit 12.0
set database build/cmu/3_place.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
if {![file exists $database]} {
  puts "channels: FAIL: missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# macros
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "cmu_tile" && ![string match fakeram* $master]} continue
  if {![$inst isPlaced]} {
    puts "channels: FAIL: [$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  set entry [list [$inst getName] \
    [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
    [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
  if {$master eq "cmu_tile"} {
    lappend tiles $entry
  } else {
    lappend rams $entry
  }
}
if {[llength $tiles] != 8 || [llength $rams] != 8} {
  puts "channels: FAIL: found [llength $tiles] tiles and [llength $rams] SRAMs, expected 8 of each"
  exit 1
}
set tiles [lsort -real -index 1 $tiles]
set rams [lsort -real -index 1 $rams]

# channels
set channels {}
for {set index 0} {$index < 7} {incr index} {
  set west [lindex $tiles $index]
  set east [lindex $tiles [expr {$index + 1}]]
  lappend channels [list "between tiles" [lindex $west 0] [lindex $east 0] \
    [expr {[lindex $east 1] - [lindex $west 3]}]]
}

# The top's region begins at its westmost SRAM column.
set last_tile [lindex $tiles end]
set first_ram [lindex $rams 0]
lappend channels [list "tile row to top region" [lindex $last_tile 0] [lindex $first_ram 0] \
  [expr {[lindex $first_ram 1] - [lindex $last_tile 3]}]]

# The link channel lies between the row and the south edge of the core.
set core_south [expr {[[$block getCoreArea] yMin] / $microns}]
set row_south [lindex [lsort -real -index 2 $tiles] 0 2]
lappend channels [list "link channel, south" "core edge" "tile row" [expr {$row_south - $core_south}]]

# report
set failed 0
puts [format "%-24s %-22s %-22s %9s  %s" channel from to "width um" result]
foreach channel $channels {
  lassign $channel kind from to width
  if {$width < 0} {
    set result overlap
    set failed 1
  } elseif {$width > $limit + 0.001} {
    set result "over $limit um"
    set failed 1
  } else {
    set result ok
  }
  puts [format "%-24s %-22s %-22s %9.2f  %s" $kind $from $to $width $result]
}
if {$failed} {
  puts "channels: FAIL"
  exit 1
}
puts "channels: PASS"
