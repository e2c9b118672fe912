include = "signoff/cmu_tile.limits.toml"
design = "designs/cmu_tile.json"
patience = 3

[files]
synth = "build/cmu_tile/1_synth.v"
odb = "build/cmu_tile/6_final.odb"
gds = "build/cmu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmu_tile.sdc"]

# Scan chain flops and the chain's wiring are added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["u_scan_lockup.u_latch"]
reason = "lockup latch at the end of the tile's scan chain, so the next chain on the same clock samples half a cycle later"

# Tile port budgets. Descriptor ports see the growth blocks' 400 ps plus 30 ps
# of the top's route; every other port is registered at both ends and gets
# half the cycle.
[[timing.port]]
name = "north_*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "south_*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# The lockup latch launches scan_out on the falling edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset synchronizer or test-controlled logic of its own; the port keeps every tile's test pins the same as the top's, which routes scan_mode along the tile row"
