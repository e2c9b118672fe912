# Tile settings of the ECO stage, read by it alone

# Input hold at FF is counted as sign-off counts it (flow/eco.tcl). Without it, 32 input endpoints of
# the tile of commit 9dc2d29 missed hold at FF by up to 4.6 ps at sign-off after passing in the stage.
set eco_port_hold 1

# Hold margin (ps) of the ECO stage's repair. The global-route stage repairs again after its incremental
# route until hold is within 1 ps of its own margin, and its estimate then matched the routed tile within
# 0.6 ps at FF (tile of commit 7fac3ff: -14.9 ps at global route, -14.3 ps routed). So the ECO stage
# mends only endpoints that routing took below 6 ps. At 13 ps it put in 712 hold buffers, and their
# route took 75 minutes.
set eco_hold_margin 6

# Setup margin (ps) of the ECO stage's repair. Any cell that the repair changes sends its nets back to
# the router, whose pass over the whole tile takes a quarter of an hour, so only paths that routing
# left within 5 ps of failing are repaired. The tile keeps that margin for flat timing of the unit.
set eco_setup_margin 5
