# Platform, corners and level settings for every OpenROAD stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
# A trial overrides settings from a file outside the repository: FLOW_TRIAL=build/trials/NAME.tcl
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
  puts "Trial settings from $::env(FLOW_TRIAL)"
  source $::env(FLOW_TRIAL)
}
set_thread_count $threads

# technology and cells, unless a database brought them
if {[ord::get_db_tech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# SS for setup, FF for hold; a view of the block is written with one corner alone
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  if {[dict exists $extra_libs $corner]} {
    foreach lib [dict get $extra_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# synthesized netlist, unless a database brought the design
if {[ord::get_db_block] eq "NULL"} {
  read_verilog $build_dir/1_synth.v
  link_design $top_module
}

# Cells the resizer must not pick. DFFHQx4 has no scan twin, and the scan flops come only from the swap.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQ* */DFFASRHQN* */DHL* */DLL*}]

# wire estimates
source $platform/setRC.tcl

# Clock nets are estimated as M5, whose resistance is well below the platform's blended clock value.
set_wire_rc -clock -layer M5

# Cell padding for every legalization, in sites on each side, for pin access on M2
if {[ord::get_db_block] ne "NULL" && $dpl_padding > 0} {
  set_placement_padding -global -left $dpl_padding -right $dpl_padding
}
