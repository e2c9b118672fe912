# Bad input of the hand-off comparison: cmu_tile_shift.sdc as it comes out when scripts/handoff_sdc.tcl
# reads the kit's own SEQ libraries on the signed tile, put through scripts/handoff_sdc.py. Its clock
# reaches 266 of the 6985 registers, so the port reference sits at 251.1 ps instead of near 221.9 ps at
# SS. The liberty line of the header below does not hold for this file. scripts/handoff_compare.py must
# fail on the shift clock rows.
#
# cmu_tile constraints, shift mode (ps, fF)
#
# Written by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py. OpenROAD read the final database
# (build/cmu_tile/6_final.odb, sha256 d66e7954f8aae831) with its SS, TT and FF parasitics and the constraints
# constraints/cmu_tile.sdc (sha256 29f16f8680a3c8f5) with SIGNOFF_MODE=shift.
# write_sdc wrote them back, and the port commands were then grouped by bus and the derates written
# once. No file of the sign-off command and no environment variable is read here.
#
# The kit's SEQ libraries were read as the copies in liberty/ of this folder, whose clock gates keep
# their rising GCLK arc when scan_en is held high.
#
# Port budgets count from the clock arrival at one register a clock, the one nearest the mean arrival
# of the clock's registers at every corner (the project SDC's at_mean_arrival). Arrivals in ps, with
# that mean in brackets:
#   clk north_regrown[12]$_SDFF_PP0_/CLK of 266 registers: SS 251.1 (251.3)  TT 190.1 (190.0)  FF 155.6 (155.4)
#
# The netlist has its clock tree, so the clocks are propagated. Read the parasitics after this file,
# because OpenSTA does not time a load set after them until they are read again.

current_design cmu_tile
set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 clk
set_clock_uncertainty -hold 10 clk
set_propagated_clock [get_clocks clk]

# port budgets
set_input_delay 500 -clock clk -max -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports { \
    cfg_max_rounds[*] cfg_run rec_credit rst_n}]
set_input_delay 0 -clock clk -min -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports { \
    cfg_max_rounds[*] cfg_run north_data[*] north_last north_valid rec_credit rst_n scan_in south_data[*] \
    south_last south_valid}]
set_input_delay 420 -clock clk -max -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports { \
    north_data[*] north_last north_valid south_data[*] south_last south_valid}]
set_input_delay 5000 -clock clk -max -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports scan_in]
set_output_delay 420 -clock clk -max -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports { \
    north_ready south_ready}]
set_output_delay 0 -clock clk -min -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports { \
    north_ready rec_data[*] rec_valid scan_out south_ready stat_idle stat_root_error stat_rounds[*]}]
set_output_delay 500 -clock clk -max -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports { \
    rec_data[*] rec_valid stat_idle stat_root_error stat_rounds[*]}]
set_output_delay 2500 -clock clk -max -reference_pin [get_pins {north_regrown[12]$_SDFF_PP0_/CLK}] [get_ports scan_out]

# test controls
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_load -pin_load 5 [get_ports {north_ready rec_data[*] rec_valid scan_out south_ready stat_idle \
    stat_root_error stat_rounds[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {cfg_max_rounds[*] cfg_run clk north_data[*] \
    north_last north_valid rec_credit rst_n scan_en scan_in scan_mode south_data[*] south_last south_valid}]
