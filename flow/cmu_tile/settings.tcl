# Tile settings, by stage

# synthesis
set top_module cmu_tile
set synth_blackboxes {}
set extra_lefs {}
set extra_libs {}

# floorplan
set utilization 58
set aspect_ratio 1.5
set core_margin 1.08

# Tap cells and repair make the placed area larger than the area after the scan swap. The core is
# sized for the placed area, so this ratio comes from the trial placement, which placed 5,872 um2
# (58.1%) from 5,539 um2.
set placement_growth 1.05

set min_layer M2
set max_layer M6
set clock_min_layer M4
set power_pin_layer M6

# placement
set place_density 0.66
set setup_margin 0

# threads
set threads 6
