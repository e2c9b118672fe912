include = "signoff/cmu.limits.toml"
design = "designs/cmu.json"
patience = 6

[files]
synth = "build/cmu/1_synth.v"
odb = "build/cmu/6_final.odb"
gds = "build/cmu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmu.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "cmu_tile"
lef = "build/cmu_tile/cmu_tile.lef"
gds = "build/cmu_tile/6_final.gds"
lib = { slow = "build/cmu_tile/cmu_tile_SS.lib", typical = "build/cmu_tile/cmu_tile_TT.lib", fast = "build/cmu_tile/cmu_tile_FF.lib" }

# Scan chain flops and the chains' wiring are added by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Scan ports: nothing outside samples scan_out in functional mode; in shift
# mode every port gets the 10 ns clock's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
