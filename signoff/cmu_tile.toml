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
