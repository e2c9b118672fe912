# Merge tile constraints (ps, fF)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls
# Functional mode holds scan_en low so that the clock gates and scan flops work on their enables and D.
# Shift mode holds it high, which opens every clock gate and selects SI.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
# scan_mode has no load in the tile, because the tile has no reset synchronizer. It is held like
# scan_en so that both levels see the same test state.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Timing views are written without the driver, because write_timing_model would count it into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# descriptor links
# The growth blocks take 400 ps outside the unit, and the top's route from the unit's pins to the tile
# (under 20 um) takes 30 ps more.
set descriptor_inputs [get_ports {north_valid north_last north_data[*] south_valid south_last south_data[*]}]
set_input_delay {*}$outside -max 430 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 430 [get_ports {north_ready south_ready}]
set_output_delay {*}$outside -min 0 [get_ports {north_ready south_ready}]

# record link, configuration, status and reset
# These are registered at both ends, in the tile and in the top, so each side gets half the period.
# rst_n comes from the top's distribution register, so it is synchronous to clk here.
set registered_inputs [get_ports {rec_credit cfg_run cfg_max_rounds[*] cfg_windows[*] rst_n}]
set registered_outputs [get_ports {rec_valid rec_data[*] stat_idle stat_rounds[*] stat_root_error stat_windows[*]}]
set_input_delay {*}$outside -max 500 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max 500 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# scan chain
# The lockup latch launches scan_out on the falling edge, so only a quarter of the period is given outside.
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {$period / 4}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
