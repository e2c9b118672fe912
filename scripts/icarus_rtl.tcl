# RTL elaborated into one flat Verilog file for Icarus

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Icarus cannot parse some of the RTL (named struct patterns, member selects in functions), so
# Yosys elaborates it. Processes stay processes, which keeps the RTL's own X behaviour, and the
# SRAMs and kit cells stay instances for their models.
set rtl_dir $::env(RTL_DIR)
set files [list $rtl_dir/cmu_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv $rtl_dir/macros/*.sv]] {
  if {$file ni $files} {
    lappend files $file
  }
}
read_slang --top cmu --ignore-assertions \
  --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_256x32 {*}$files
hierarchy -check -top cmu
yosys proc
# Icarus has no model of Yosys's bitwise multiplexer, which read_slang makes of masked part-select
# writes: lower it to gates (a mask bit that is X then gives X, as the multiplexer does).
bwmuxmap
opt_clean

write_verilog -noattr $::env(OUTPUT)
