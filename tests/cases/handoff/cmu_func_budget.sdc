# Bad input of the hand-off comparison: cmu_func.sdc of run 12, from constraints/cmu.sdc as that run read
# it, with the result_ready input budget raised from 450 to 490 ps. scripts/handoff_compare.py must fail
# on the func setup slacks at TT and FF.
#
# cmu constraints, func mode (ps, fF)
#
# Written by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py. OpenROAD read the final database
# (build/cmu/6_final.odb, sha256 aa657647cddbf8d6) with its SS, TT and FF parasitics and the constraints
# constraints/cmu.sdc (sha256 15e3b0384d21d96a) with SIGNOFF_MODE=func.
# write_sdc wrote them back, and the port commands were then grouped by bus and the derates written
# once. No file of the sign-off command and no environment variable is read here.
#
# The kit's SEQ libraries were read as the copies in liberty/ of this folder, whose clock gates keep
# their rising GCLK arc when scan_en is held high.
#
# Port budgets count from the clock arrival at one register a clock, the one nearest the mean arrival
# of the clock's registers at every corner (the project SDC's at_mean_arrival). Arrivals in ps, with
# that mean in brackets:
#   clk u_union.slot[0][102]$_SDFFCE_PN0P_/CLK of 8622 registers: SS 482.3 (487.5)  TT 386.6 (385.0)  FF 333.8 (328.3)
#   pclk apb_rdata[9]$_SDFFE_PN0P_/CLK of 68 registers: SS 78.4 (78.6)  TT 57.7 (57.7)  FF 46.5 (46.2)
#
# The netlist has its clock tree, so the clocks are propagated. Read the parasitics after this file,
# because OpenSTA does not time a load set after them until they are read again.

current_design cmu
set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 clk
set_clock_uncertainty -hold 10 clk
set_propagated_clock [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 pclk
set_clock_uncertainty -hold 10 pclk
set_propagated_clock [get_clocks pclk]

# port budgets
set_input_delay 400 -clock clk -max -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports { \
    north_data[*] north_last[*] north_valid[*] south_data[*] south_last[*] south_valid[*]}]
set_input_delay 0 -clock clk -min -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports { \
    north_data[*] north_last[*] north_valid[*] result_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] south_data[*] south_last[*] south_valid[*]}]
set_input_delay 490 -clock clk -max -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports result_ready]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 250 -clock clk -max -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports { \
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay 5000 -clock pclk -max -reference_pin [get_pins {apb_rdata[9]$_SDFFE_PN0P_/CLK}] [get_ports { \
    apb_addr[*] apb_enable apb_sel apb_wdata[*] apb_write}]
set_input_delay 0 -clock pclk -min -reference_pin [get_pins {apb_rdata[9]$_SDFFE_PN0P_/CLK}] [get_ports { \
    apb_addr[*] apb_enable apb_sel apb_wdata[*] apb_write scan_in[9]}]
set_input_delay 0 -clock pclk [get_ports presetn]
set_input_delay 2500 -clock pclk -max -reference_pin [get_pins {apb_rdata[9]$_SDFFE_PN0P_/CLK}] [get_ports { \
    scan_in[9]}]
set_output_delay 400 -clock clk -max -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports { \
    north_ready[*] south_ready[*]}]
set_output_delay 0 -clock clk -min -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports { \
    north_ready[*] result_data[*] result_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] south_ready[*]}]
set_output_delay 450 -clock clk -max -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports { \
    result_data[*] result_valid}]
set_output_delay 10 -clock clk -max -reference_pin [get_pins {u_union.slot[0][102]$_SDFFCE_PN0P_/CLK}] [get_ports { \
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8]}]
set_output_delay 5000 -clock pclk -max -reference_pin [get_pins {apb_rdata[9]$_SDFFE_PN0P_/CLK}] [get_ports { \
    apb_rdata[*] apb_ready apb_slverr}]
set_output_delay 0 -clock pclk -min -reference_pin [get_pins {apb_rdata[9]$_SDFFE_PN0P_/CLK}] [get_ports { \
    apb_rdata[*] apb_ready apb_slverr scan_out[9]}]
set_output_delay 2500 -clock pclk -max -reference_pin [get_pins {apb_rdata[9]$_SDFFE_PN0P_/CLK}] [get_ports { \
    scan_out[9]}]

# resets and clock crossings
set_max_delay -ignore_clock_latency -from [get_cells {request_address[0]$_SDFFE_PN0P_ \
    request_address[10]$_SDFFE_PN0P_ request_address[11]$_SDFFE_PN0P_ request_address[1]$_SDFFE_PN0P_ \
    request_address[2]$_SDFFE_PN0P_ request_address[3]$_SDFFE_PN0P_ request_address[4]$_SDFFE_PN0P_ \
    request_address[5]$_SDFFE_PN0P_ request_address[6]$_SDFFE_PN0P_ request_address[7]$_SDFFE_PN0P_ \
    request_address[8]$_SDFFE_PN0P_ request_address[9]$_SDFFE_PN0P_ request_wdata[0]$_SDFFE_PN0P_ \
    request_wdata[1]$_SDFFE_PN0P_ request_wdata[2]$_SDFFE_PN0P_ request_wdata[3]$_SDFFE_PN0P_ \
    request_wdata[4]$_SDFFE_PN0P_ request_wdata[5]$_SDFFE_PN0P_ request_wdata[6]$_SDFFE_PN0P_ \
    request_wdata[7]$_SDFFE_PN0P_ request_write$_SDFFE_PN0P_}] -to [get_clocks clk] 2000
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
set_max_delay -ignore_clock_latency -from [get_ports {presetn rst_n}] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_ports {presetn rst_n}]

# test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.9 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]

# drivers and loads
set_load -pin_load 5 [get_ports {apb_rdata[*] apb_ready apb_slverr north_ready[*] result_data[*] result_valid \
    scan_out[*] south_ready[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {apb_addr[*] apb_enable apb_sel apb_wdata[*] \
    apb_write clk north_data[*] north_last[*] north_valid[*] pclk presetn result_ready rst_n scan_en \
    scan_in[*] scan_mode south_data[*] south_last[*] south_valid[*]}]
