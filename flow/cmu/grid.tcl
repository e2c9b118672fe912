# Top power grid: M9 and M8 from the bumps, M7 down to the tiles, M5 and M6 with M1 and M2 rails in the top's rows

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach name {bump_x bump_y bump_pitch bump_pad} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    error "no $name on the block: macros.tcl places the bump lattice"
  }
  set $name [$property getValue]
}
set core_x0 [expr {[[$block getCoreArea] xMin] / double($scale)}]

define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer

# rails and low straps
# These reach only the top's own rows and the SRAMs, because the tiles block M1 to M6.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 to the tiles
# Straps cross every M6 pin of the tiles. Each pair takes 1.1 um of every 10.8, so M7 keeps most of its
# tracks for the signals that cross the tiles.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 mesh
# M9 runs north to south only, so M8 carries each rail east and west to its bump columns. VSS has two
# bump rows to VDD's three, so it gets three straps of every five. With one of each, the east descriptor
# RAMs' VSS current crossed 18 um of M8 to the nearest VSS column, and they dropped 6.53 mV on VSS
# against 3.5 mV on VDD (run 12). On run 12's routed database with this grid, the drop was 5.52 mV on
# VSS and 5.17 mV on VDD; with two VSS straps of every three, 5.35 mV and 5.94 mV. The straps are at the
# layer's widest, 2 um, and 1 um apart, which the deck asks beside an edge of 1 um or more (M8.S.8).
add_pdn_stripe -grid top -layer M8 -nets {VSS VDD VSS VDD VSS} -width 2.0 -spacing 1.0 -pitch 15.0 -offset 1.0

# M9 under the bumps
# Each bump column gets a band of three 2 um straps across the 16 um pad, VDD along the VDD bump
# columns and VSS 25 um further east along the VSS columns. A pad sees only straps of its own rail.
# pdngen takes the offset to the strap's centre line. Each set of straps starts with the rail whose
# column comes first from the core's west edge, or the VSS column west of the first VDD column would
# get no strap.
set half_pitch [expr {$bump_pitch / 2}]
foreach shift {-6.0 0.0 6.0} {
  set offset [expr {fmod($bump_x - $core_x0 + $shift, $bump_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $bump_pitch}]
  }
  set first_rail POWER
  if {$offset >= $half_pitch} {
    set offset [expr {$offset - $half_pitch}]
    set first_rail GROUND
  }
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing [expr {$half_pitch - 2.0}] \
    -pitch $bump_pitch -offset $offset -starts_with $first_rail
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The default V8 arrays break the cut spacing in the GDS.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's own grid ends in M6 straps, which take V6 from the M7 straps above.
# The halo below the tiles is 1.89 um, one row less than the placement halo: at 2.16 um its edge fell on
# the VSS rail of the link channel's top row (y = 10.8 um), which then got no via stack from the M5
# straps, only from those in the channels between the tiles. Run 8's VSS drop of 13.6 mV (2.16%) was
# in that row, 70 um from the nearest such channel. The order is left, bottom, right, top.
define_pdn_grid -macro -cells cmu_tile -name tiles -voltage_domains CORE -halo {2.16 1.89 2.16 2.16}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 bars across the full width. The densest M5 straps of the unit cross them,
# because each SRAM draws 4 mW from one small footprint.
define_pdn_grid -macro -cells {fakeram_256x64 fakeram7_256x32} -name srams -voltage_domains CORE \
  -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.12 -pitch 0.96 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5

# The parent RAMs stand back to back, so each one's M6 straps span only about 5 um of its width, where
# one M7 strap of the top's 10.8 um pitch crosses, of one rail. M7 straps of their own give every SRAM
# both rails up to the M8 mesh.
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

# After pdngen: V7 arrays on slivers
# Where an SRAM grid's M7 strap ends 28 nm into an M8 strap, pdngen puts a V7 array 24 nm tall that
# reaches past the M8 edge (V7.AUX.1: V7 must be inside M7 and M8). Run 8 had six, above the lower
# SRAMs at y = 70.08 um. Such arrays are taken out; their straps keep their other vias. The pins script
# calls this first, since pdngen runs after this file.
proc remove_sliver_vias {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![regexp {^via[78]_} [$via getName]]} continue
        set side [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
        if {$side < 0.2 * $scale} {
          puts [format "Sliver via %s of %s at %.3f, %.3f taken out" [$via getName] $net_name \
            [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}]]
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "Sliver vias taken out: $removed"
}
