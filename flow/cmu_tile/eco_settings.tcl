# Tile settings of the ECO stage, read by it alone

# Input hold at FF is counted as sign-off counts it (flow/eco.tcl). Without it, 32 input endpoints of
# the tile of commit 9dc2d29 missed hold at FF by up to 4.6 ps at sign-off after passing in the stage.
set eco_port_hold 1
