# Top settings of the ECO stage (flow/cmu/eco.tcl), read by it alone

# Setup is repaired by Vt swaps alone, on the paths within this margin (ps) of failing at SS, for at
# most this many rounds. Run 10's routed top missed setup by 39.7 ps on 122 endpoints, and the stage's
# extraction and sign-off's gave the same figure.
set eco_vt_margin 10.0
set eco_vt_rounds 4

# Setup margin (ps) of the Vt swaps on paths into the tiles' inputs, whose timing views the flat timing
# found 66 ps optimistic on run 12 (flow/cmu/eco.tcl).
set eco_tile_input_margin 80.0

# Hold margin (ps) of the hold buffers. At 8 ps, on run 8, the shared stage asked for 269 hold buffers,
# most of them in the link channel, where its detailed route stalled at 289 markers. At 4 ps on run 12's
# route, after the hold Vt swaps, this stage added 4 buffers, and the route of those nets and of the 34
# whose wires broke inside a pin ended with no marker: hold at FF +4.1 ps against +1.4 ps with swaps
# alone, setup +12.2 ps (runs/closure.rst).
set eco_hold_margin 4

# Hold Vt swaps (ps): paths that hold at FF by less than this get a cell swapped to its slower twin.
set eco_hold_vt_margin 2.0

# A net whose wires go when the router finds no access to one of its pins has at most this many pins.
set eco_reroute_pins 64

# Slew, capacitance and hold repairs, whose new cells are routed. On run 10 the router stopped on pins
# without access (DRT-1231) whenever any net was routed again; the wires that broke inside those pins
# are now taken off before the route (flow/eco_route.tcl).
set eco_wire_repairs 1
