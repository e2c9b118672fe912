# Shared by the project's sta scripts: failure, settings from the environment, and the cell libraries
# of one corner. The caller sets check_name.

proc check_fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The kit's cells of the three Vt flavours at the corner and, with srams, the SRAMs' typical views,
# which serve both corners.
proc read_cell_libraries {corner srams} {
  # The kit's SIMPLE libraries have timing groups on output pins, which sta warns about and ignores.
  suppress_msg 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  if {$srams} {
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
  }
  set_cmd_units -time ps -capacitance fF
}
