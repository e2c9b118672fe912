# Synthesis of one level with Yosys

yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

# libraries
set lib_dir $platform/lib/NLDM
set slow_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend slow_libs $seq_lib

# DFFHQx4 has no scan twin, and the scan swap after the floorplan wants every flop as DFFHQN.
# DFFASRHQN stays free for the reset synchronizers, the only flops with an asynchronous reset.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib $slow_libs {
  read_liberty -lib $lib
}
if {[dict exists $extra_libs ss]} {
  foreach lib [dict get $extra_libs ss] {
    read_liberty -lib $lib
  }
}

# design
set slang_args [list --top $top_module --ignore-assertions -D SYNTHESIS]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# generic synthesis
synth -flatten -top $top_module -run :fine
opt -full
synth -top $top_module -run fine:check
opt -purge

# Registers take the names of the signals they drive, so that timing reports point into the RTL.
yosys rename -wire

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic, mapped for delay at the clock period in ps
setundef -zero
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D 1000 {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# checks and reports
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
