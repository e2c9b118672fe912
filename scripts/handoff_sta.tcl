# Worst setup and hold of one mode at one corner, from the hand-off folder and the kit's other libraries

set check_name handoff_sta
source scripts/sta_setup.tcl

set folder [setting HANDOFF_DIR ""]
set level [setting LEVEL cmu]
set mode [setting HANDOFF_MODE func]
set corner [setting HANDOFF_CORNER SS]
if {$corner ni {SS TT FF}} {
  check_fail "unknown corner $corner"
}
if {$level ni {cmu cmu_tile}} {
  check_fail "unknown level $level"
}

# inputs
set netlist $folder/$level.v
set spef $folder/${level}_$corner.spef
set sdc $folder/${level}_$mode.sdc
set inputs [list $netlist $spef $sdc]
foreach vt {LVT RVT SLVT} {
  lappend inputs $folder/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level eq "cmu"} {
  set tile_lib $folder/cmu_tile_$corner.lib
  lappend inputs $tile_lib
}
foreach file $inputs {
  if {![file isfile $file]} {
    check_fail "missing $file"
  }
}

# libraries
# The SEQ libraries are the folder's copies, whose clock gates keep their rising GCLK arc when scan_en is
# held high. Sign-off times the unit with the tiles' timing views, so the tile is a library cell here too
# and its netlist stays out.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
  read_liberty $folder/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level eq "cmu"} {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $tile_lib
}
set_cmd_units -time ps -capacitance fF

# design
read_verilog $netlist
link_design $level
if {$level eq "cmu"} {
  set tiles [get_cells -filter "ref_name == cmu_tile" *]
  if {[llength $tiles] != 8} {
    check_fail "found [llength $tiles] cmu_tile instances in $netlist, expected 8"
  }
}

# constraints and parasitics
# The SDC is read first, because a load set after the parasitics is not timed until they are read again.
# A warning means that an object was not found and a constraint went missing, so it fails the session.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
if {$failed} {
  check_fail "reading $sdc: $message"
}
if {[llength $warnings]} {
  puts [join $warnings \n]
  check_fail "[llength $warnings] warnings reading $sdc"
}
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_parasitic_annotation -report_unannotated

# Every endpoint must have a check. Sign-off's slacks cover them all, so one left out here would go
# unseen in the comparison.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end]
if {[llength $unconstrained]} {
  puts "Unconstrained endpoints, for example [lrange $unconstrained 0 4]"
  check_fail "[llength $unconstrained] unconstrained endpoints in $mode at $corner"
}

# summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach slack [list $setup $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    check_fail "no constrained path in $mode at $corner"
  }
}
puts [format "handoff_sta: %s %s %s setup %.3f ps hold %.3f ps" $level $mode $corner $setup $hold]
