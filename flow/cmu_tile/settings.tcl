# Tile settings, by stage

# synthesis
set top_module cmu_tile
set synth_blackboxes {}
set extra_lefs {}
set extra_libs {}

# floorplan
set utilization 58
set aspect_ratio 1.5
set core_margin 1.08

# Tap cells and repair make the placed area larger than the area after the scan swap. The core is
# sized for the placed area, so this ratio comes from the trial placement, which placed 5,872 um2
# (58.1%) from 5,539 um2.
set placement_growth 1.05

# The outline stays the one frozen with the RTL, a 72.36 x 108.54 um core (7,854 um2), around which the
# top's floorplan and channels are drawn. Sized from the cell area of the stop RTL it grew a step to
# 72.576 x 109.080 um, and the die to 8,313.6 um2 against the specification's 8,300.
set core_width 72.36
set core_height 108.54
set core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]

set min_layer M2
set max_layer M6
set clock_min_layer M4
set power_pin_layer M6
# M5 straps of each rail, um apart. The rails between them are 18 nm wide, so most of a cell's drop is
# along its rail to the nearest strap. At 2.7 um the drop at the clock tree stage halved, but the
# doubled via stacks down to the rails took M3 and M4 tracks from the clock nets, which after global
# route reached 361 ps at SS with 93 ps of skew, against 291 ps and 72 ps at 5.4 um.
set grid_m5_pitch 5.4

# placement
set place_density 0.72
# cell padding in sites on each side, in global placement and in every legalization
set gpl_padding 1
set dpl_padding 1
set setup_margin 0

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 40
# sites kept free on each side of a clock buffer, so that the buffers of the tree's upper levels, which
# stand together near its root, do not share their rail segments with each other and other cells
set clock_buffer_padding 4
# clock buffers moved along their rows onto the nearest free pair of M5 straps, at most this far (um)
set clock_buffer_align 1
set clock_buffer_align_reach 5.4
# The network's prepare gate has the deepest gated tree (109 registers), and the tree builder clocks it
# earliest to make up for it, by too much: its registers came at 206.5 to 215.8 ps at SS at the tree
# stage and from 210.9 ps in the finished tile of commit c424fa4, the earliest of all. A BUFx2 in front
# of its clock pin moves them 24 ps later, into the others' range.
set clock_gate_delays {u_network.u_prepare_gate.u_icg BUFx2_ASAP7_75t_L}
# Loads are hung ahead of the tree builder's delay buffers where those make the latest registers later.
# On the placed tile of commit 1001bd4 this took the latest register from 268.4 to 260.8 ps at SS at
# the tree stage, and from 277.0 to 268.0 ps at global route.
set clock_delay_trim 1
# Hold margin of the clock-tree and global-route repairs; the ECO stage has its own. With 5 ps the
# tile of commit 0437177 met hold at FF by 1.4 ps alone, and by -1.0 ps inside tile 3 in the flat
# timing of the top (u_tile3/north_add[1]), where its clock comes from the top's trunk; so the tile
# keeps 8 ps (runs/tile_route.rst).
set hold_margin 8

# global route
# Resistance-aware layer assignment. The registers of one site, scan or group gate stand in a column up
# to 83 um tall. The plain assignment took the vertical nets of those gates' trees on detours over M4,
# M6 and M3: clknet_0_u_south.g_site[11].site_clk grew from 7.8 fF at the tree stage to 16.7 fF, and
# that gate's registers from 259.6 to 302.2 ps at SS. With the option the net keeps to M5 (8.1 fF), and
# on the same clock tree database global route read 211.4 to 275.3 ps, against 215.6 to 302.2 ps.
set grt_resistance_aware 1
# repair rounds on global-route parasitics, each followed by an incremental route
set grt_repair_rounds 3

# routing
# M2 and M3 get less of the global route's capacity, to move wires off the layers where detailed route
# leaves most of its markers (end-of-line keep-outs on M2 next to the cell pins).
set routing_adjustments {M2 0.65 M3 0.5 M4 0.2 M5 0.2 M6 0.15}
set route_threads 10
# detailed route passes in all, 64 being the router's own limit
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# threads
set threads 8
