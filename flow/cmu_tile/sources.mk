# Tile sources
RTL_FILES := rtl/cmu_pkg.sv rtl/cmu_clock_gate.sv rtl/cmu_lockup.sv $(sort $(wildcard rtl/cmu_tile*.sv))
