# Top settings of the ECO stage (flow/cmu/eco.tcl), read by it alone

# Setup is repaired by Vt swaps alone, on the paths within this margin (ps) of failing at SS, for at
# most this many rounds. Run 10's routed top missed setup by 39.7 ps on 122 endpoints, and the stage's
# extraction and sign-off's gave the same figure.
set eco_vt_margin 10.0
set eco_vt_rounds 4

# Setup margin (ps) of the Vt swaps on paths into the tiles' inputs, whose timing views the flat timing
# found 66 ps optimistic on run 12 (flow/cmu/eco.tcl).
set eco_tile_input_margin 80.0

# Hold margin (ps): only endpoints that miss hold are repaired. Run 10's routed top holds at FF by
# 0.2 ps with the stage's own extraction and by 0.17 ps at sign-off, so the two agree. At 8 ps, on run
# 8, the shared stage asked for 269 hold buffers, most of them in the link channel, where its detailed
# route stalled at 289 markers. At 2 ps, on run 10, this stage put 11 hold buffers beside tile 4's link
# receiver, and the router then stopped on a pin there without access (DRT-1231), the same pin as the
# shared stage's first stop on run 10 with 26 hold buffers at 5 ps.
set eco_hold_margin 0

# Hold Vt swaps (ps): paths that hold at FF by less than this get a cell swapped to its slower twin.
set eco_hold_vt_margin 2.0

# A net whose wires go when the router finds no access to one of its pins has at most this many pins.
set eco_reroute_pins 64

# Slew, capacitance and hold repairs, whose new cells are routed. On run 10 the router stopped on pins
# without access (DRT-1231) on unchanged nets whenever any net was routed again, even with 2 new cells,
# so the stage keeps the routed wires as they are and leaves the slew and capacitance pins to sign-off's
# list.
set eco_wire_repairs 0
