# Top settings, by stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# tile views
# The tile's back end rewrites its views in place, so a run can take a fixed copy instead (TILE_VIEWS
# on make's command line).
set tile_dir build/cmu_tile
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_dir $::env(TILE_VIEWS)
}

# synthesis
set top_module cmu
set synth_blackboxes {cmu_tile fakeram_256x64 fakeram7_256x32}
set extra_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_256x32.lef $tile_dir/cmu_tile.lef]
set extra_libs [dict create \
  ss [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib $tile_dir/cmu_tile_SS.lib] \
  tt [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib $tile_dir/cmu_tile_TT.lib] \
  ff [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib $tile_dir/cmu_tile_FF.lib]]

# floorplan
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set tile_channel 12.0
set link_channel_rows 44

# Rows north of the tile row take the input buffers of the north descriptor ports, because the tiles
# leave no room under those pins. The first 8 rows lie in the tiles' halo.
set port_strip_rows 16

# The logic columns hold the union unit at about 58%. Their width moves the parent RAMs' seam, whose pins
# must stay clear of the M5 tracks, so it changes only in steps of 0.432 um (whole sites and tracks).
set logic_column 36.048
set macro_halo 2.16
set min_row_width 14.0

# The outline follows the tile abstract and the two SRAM masters: one row of eight tiles, and east of it
# a channel and the top's region of four SRAM columns with two logic columns between them. Only the
# OpenROAD stages need it, and synthesis runs before the tile abstract exists.
if {[info commands initialize_floorplan] ne ""} {
  proc lef_size {file macro} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "MACRO $macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)\\s*;" $text -> width height]} {
      error "no SIZE of $macro in $file"
    }
    return [list $width $height]
  }
  lassign [lef_size $tile_dir/cmu_tile.lef cmu_tile] tile_width tile_height
  lassign [lef_size $platform_dir/lef/fakeram_256x64.lef fakeram_256x64] desc_ram_width desc_ram_height
  lassign [lef_size $platform_dir/lef/fakeram7_256x32.lef fakeram7_256x32] parent_ram_width parent_ram_height

  # A tile's M5 pins are 24 nm wide, so the router reaches them only when they lie on the top's M5 tracks
  # (48 nm pitch from the die origin). The tiles therefore stand on a pitch of whole sites and whole
  # tracks (0.432 um), and the first 0.216 um in from the core edge, where 1.296 um is a whole number of
  # both.
  set tile_grid 0.432
  set tile_offset 0.216
  set tile_pitch [expr {floor(($tile_width + $tile_channel) / $tile_grid) * $tile_grid}]
  set region_width [expr {2 * $desc_ram_width + 2 * $parent_ram_width + 2 * $logic_column}]
  set core_width [expr {$tile_offset + 7 * $tile_pitch + $tile_width + $tile_channel + $region_width}]
  set core_width [expr {ceil($core_width / $site_width) * $site_width}]
  set link_channel [expr {$link_channel_rows * $row_height}]
  set core_height [expr {ceil(($link_channel + $tile_height) / $row_height + $port_strip_rows) * $row_height}]
  set core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  set die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]
}

# bumps
# VDD and VSS each sit on a 50 um lattice, the VSS lattice shifted 25 um both ways, and every pad lies
# wholly on the die. The VDD lattice is anchored 3.5 um east of the parent RAM seam and 22.94 um below
# the lower SRAM centres. With the 36 um logic columns that phase puts a bump of each rail within 24.4 um
# of every SRAM centre, where the previous phase left the east descriptor RAMs 30.2 um from VSS.
set bump_pitch 50.0
set bump_pad 16.0
set bump_column_offset 3.5
set bump_row_offset 22.94

# routing
set min_layer M2
set max_layer M7
# The router keeps this range for clock nets that drive no register, which puts the trunk's long runs
# along the link channel on M6.
set clock_min_layer M5
set power_pin_layer M9
set routing_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set route_threads 10
# detailed route passes in all, 64 being the router's own limit
set route_iterations 64

# placement
# At 0.60 the top's region could not hold the union unit, and global placement spread its registers
# into the link channel up to 200 um west of the region (x = 492 um, under tile 5), where its internal
# paths and the resets into the epoch control missed by up to 128 ps. At 0.70 that unit stayed within
# 90 um of the region. The union unit of the rate rework is larger, and at 0.70 its registers reached
# x = 350 um, so that its paths missed on wire alone by 116 to 556 ps. At 0.80 they stay east of
# x = 550 um and placement meets setup at SS, where logic columns of 44.688 um at 0.70 left -25 ps.
# But at 0.80 the global route did not converge (flow/cmu/global_place.tcl). In global placement trials
# with the root flag registers held in the east logic column, the router's first pass, with no extra
# iterations, left 2,747 edges over capacity east of x = 550 um at 0.85 against 4,096 at 0.80 (and
# 18,632 at 0.80 without the held registers), and the worst slack after global placement was -660.5 ps
# against -781.0 ps.
set place_density 0.85
# cell padding in sites on each side, in global placement and in every legalization
set gpl_padding 0
set dpl_padding 0
set setup_margin 0
# The core reset register stands this far east of the die's centre (flow/cmu/placement.tcl). On the
# RTL of 660ce59 at 0.70, 100 um took its worst path from +15.8 to +28.2 ps, and the tiles' reset pins
# kept at least 282 ps.
set core_reset_offset 100.0

# clock tree
# The trunk's buffers are SLVT, which takes 5 to 6 ps off each of its seven stages. They are a few dozen
# instances against the SLVT cap of a quarter. The tile's own tree takes 217 to 277 ps at SS from its
# clk pin to its flops (flat, with the routed tile's parasitics). The zones are balanced 17 ps short of
# the middle of that span past the tile pins, because their gated branches come up to 35 ps after
# their mean and would otherwise set the insertion delay.
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 40
set clock_repeater_spacing 160.0
set tile_clock_insertion {ss 230 ff 137}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_balance_tolerance 8.0
set max_clock_balance_rounds 8
set hold_margin 10

# threads
# A run repeats exactly only at the same thread count, and the top's placement trials ran at four.
set threads 4
