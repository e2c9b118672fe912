# Top global placement, with the root flag registers held in the east logic column, and scan chains

read_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/common.tcl
set stage_start [clock seconds]
read_sdc constraints/$level.sdc

# The enable is left free in the flow, so that repair buffers its net to every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Root flag registers
# The union unit's two flag arrays, valid (root_used) and counted, are 2 x 1,024 registers with their
# set decoders and read multiplexers. Left to itself, global placement laid them out on the RTL of
# c9339e4 as a band along the south edge from x = 560 to 760 um, half of it in the link channel under
# tile 7, and the channel's east end, which the record links already three quarters fill, overflowed:
# the global route ended its extra iterations with 13,933 edges over capacity, most of them there or on
# nets sent straight over tile 7 (runs/top_placement.rst). The registers therefore stand on a grid in
# the logic column east of the parent RAMs, next to the emitter that scans them, each valid register
# beside its counted twin, and stay there through global placement, which places their logic around
# them. Legalization moves them afterwards like any other cell.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no macro $name"
  }
  return [$inst getBBox]
}
set halo [expr {round($macro_halo * $scale)}]
set column_x0 [expr {[[macro_box u_parent_ram2.u_macro] xMax] + $halo}]
set column_x1 [expr {[[macro_box u_desc_ram2.u_macro] xMin] - $halo}]
set column_y0 [[macro_box u_desc_ram2.u_macro] yMin]
set column_y1 [[macro_box u_desc_ram3.u_macro] yMax]
set flags {}
foreach inst [$block getInsts] {
  if {[regexp {^root_used\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set flags $index valid $inst
  } elseif {[regexp {^u_union\.u_flags\.counted\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set flags $index counted $inst
  }
}
set flag_count [dict size $flags]
if {$flag_count == 0} {
  error "no root flag registers found"
}
# pairs eight across and the rest down the column
set across 8
set down [expr {($flag_count + $across - 1) / $across}]
set row [expr {round($row_height * $scale)}]
set core_y [[$block getCoreArea] yMin]
dict for {index pair} $flags {
  if {[dict size $pair] != 2} {
    error "root flag $index lacks its valid or counted register"
  }
  set x [expr {$column_x0 + ($column_x1 - $column_x0) * ($index % $across) / double($across)}]
  set y [expr {$column_y0 + ($column_y1 - $column_y0) * ($index / $across) / double($down)}]
  set y [expr {$core_y + round(($y - $core_y) / double($row)) * $row}]
  foreach {kind offset} {valid 0.25 counted 0.75} {
    set inst [dict get $pair $kind]
    $inst setLocation [expr {round($x + ($column_x1 - $column_x0) * $offset / $across)}] $y
    $inst setPlacementStatus FIRM
  }
}
puts "Root flag registers held in the east logic column: [expr {2 * $flag_count}]"

global_placement -timing_driven -density $place_density -pad_left $gpl_padding -pad_right $gpl_padding
dict for {index pair} $flags {
  dict for {kind inst} $pair {
    $inst setPlacementStatus PLACED
  }
}
source flow/cmu/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/gpl_summary.txt
report_tns -digits 1 >> $reports/gpl_summary.txt
report_design_area >> $reports/gpl_summary.txt
puts "Global placement took [expr {[clock seconds] - $stage_start}] s"

write_db $build_dir/3_1_gpl.odb
