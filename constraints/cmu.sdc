# Cluster merge unit constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set clk_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# test controls
# Functional mode holds both low. Shift mode opens every clock gate, selects SI on the scan flops and
# takes both resets straight from their pins past the synchronizers.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Both SRAM masters have only a typical view, so they get twice the derate of the corner libraries.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# drivers and loads
# Timing views are written without the driver, because write_timing_model would count it into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# descriptor links
set descriptor_inputs [get_ports {north_valid[*] north_last[*] north_data[*] south_valid[*] south_last[*] south_data[*]}]
set descriptor_outputs [get_ports {north_ready[*] south_ready[*]}]
set_input_delay {*}$core_outside -max 400 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 400 $descriptor_outputs
set_output_delay {*}$core_outside -min 0 $descriptor_outputs

# result stream
set_input_delay {*}$core_outside -max 450 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_valid result_data[*]}]

# APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Chains 0 to 8 shift on clk and chain 9 on pclk, each with a quarter of its clock period outside.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max [expr {$clk_period / 4}] $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
# In functional mode the chain outputs show the last flop through its lockup latch and nothing
# outside samples them, so they get a token 10 ps outside there; shift mode keeps the quarter period.
set chain_output_delay [dict get [list func 10 shift [expr {$clk_period / 4}]] $mode]
set_output_delay {*}$core_outside -max $chain_output_delay $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max [expr {$pclk_period / 4}] [get_ports {scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$apb_outside -max [expr {$pclk_period / 4}] [get_ports {scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[9]}]

# resets
# rst_n and presetn are asynchronous at the pins and each clears its own synchronizer. The bound of one
# clk period keeps the assertion edge short, and hold is meaningless for a signal with no clock. Their
# delays count from the clock edge at the pin rather than from the registers' mean arrival, because
# -ignore_clock_latency removes only the capture clock's latency, not a reference pin's.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# Every crossing goes through a two-flop synchronizer, or carries request data that is held stable while
# the synchronized request settles. One clk period bounds the skew between the bits of a crossing bus.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The bridge holds the request's address, write flag and data while the request is high, and the core
# uses them only in the cycle after the request has passed its two-flop synchronizer. That cycle ends
# at least two clk periods after the request arrives, so two periods bound these paths.
set_max_delay 2000 -ignore_clock_latency -from [get_cells {request_address* request_write* request_wdata*}] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
