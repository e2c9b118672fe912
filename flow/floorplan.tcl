# Floorplan: scan flops, outline, pins, macros, taps and power grid

source flow/common.tcl
set stage_start [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name with SE on scan_en.
# SI stays open until the chain is stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops swapped: $swapped"

read_sdc constraints/$level.sdc

# outline
# A level either gives its die and core, or the core holds the placed area at the target utilization
# in the settings' aspect ratio.
if {![info exists die_area]} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set site_width 0.054
  set row_height 0.27
  set target_area [expr {$cell_area * $placement_growth / ($utilization / 100.0)}]
  set core_width [expr {ceil(sqrt($target_area / $aspect_ratio) / (4 * $site_width)) * 4 * $site_width}]
  set core_height [expr {ceil($core_width * $aspect_ratio / (2 * $row_height)) * 2 * $row_height}]
  set die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
  set core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  puts [format "Cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]
}
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl

# macros
if {[file exists flow/$level/macros.tcl]} {
  source flow/$level/macros.tcl
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

# power grid
source flow/$level/grid.tcl
pdngen

# pins, placed after the grid so that they can keep clear of its straps
source flow/$level/pins.tcl

# reports
report_design_area > $reports/floorplan_area.txt
puts "Floorplan took [expr {[clock seconds] - $stage_start}] s"
write_db $build_dir/2_floorplan.odb
