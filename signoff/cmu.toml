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

# Bump feed points, written by flow/cmu/bumps.py from the top's floorplan
[power]
# (VDD 32 bumps, VSS 30 bumps, twelve points on the M9 strap under each pad)
# worst SRAM centre to bump: 24.1 um
sources.VDD = [
  ["M9", 22.104, 12.580],
  ["M9", 22.104, 16.580],
  ["M9", 22.104, 20.580],
  ["M9", 22.104, 24.580],
  ["M9", 28.104, 12.580],
  ["M9", 28.104, 16.580],
  ["M9", 28.104, 20.580],
  ["M9", 28.104, 24.580],
  ["M9", 34.104, 12.580],
  ["M9", 34.104, 16.580],
  ["M9", 34.104, 20.580],
  ["M9", 34.104, 24.580],
  ["M9", 22.104, 62.580],
  ["M9", 22.104, 66.580],
  ["M9", 22.104, 70.580],
  ["M9", 22.104, 74.580],
  ["M9", 28.104, 62.580],
  ["M9", 28.104, 66.580],
  ["M9", 28.104, 70.580],
  ["M9", 28.104, 74.580],
  ["M9", 34.104, 62.580],
  ["M9", 34.104, 66.580],
  ["M9", 34.104, 70.580],
  ["M9", 34.104, 74.580],
  ["M9", 72.104, 12.580],
  ["M9", 72.104, 16.580],
  ["M9", 72.104, 20.580],
  ["M9", 72.104, 24.580],
  ["M9", 78.104, 12.580],
  ["M9", 78.104, 16.580],
  ["M9", 78.104, 20.580],
  ["M9", 78.104, 24.580],
  ["M9", 84.104, 12.580],
  ["M9", 84.104, 16.580],
  ["M9", 84.104, 20.580],
  ["M9", 84.104, 24.580],
  ["M9", 72.104, 62.580],
  ["M9", 72.104, 66.580],
  ["M9", 72.104, 70.580],
  ["M9", 72.104, 74.580],
  ["M9", 78.104, 62.580],
  ["M9", 78.104, 66.580],
  ["M9", 78.104, 70.580],
  ["M9", 78.104, 74.580],
  ["M9", 84.104, 62.580],
  ["M9", 84.104, 66.580],
  ["M9", 84.104, 70.580],
  ["M9", 84.104, 74.580],
  ["M9", 122.104, 12.580],
  ["M9", 122.104, 16.580],
  ["M9", 122.104, 20.580],
  ["M9", 122.104, 24.580],
  ["M9", 128.104, 12.580],
  ["M9", 128.104, 16.580],
  ["M9", 128.104, 20.580],
  ["M9", 128.104, 24.580],
  ["M9", 134.104, 12.580],
  ["M9", 134.104, 16.580],
  ["M9", 134.104, 20.580],
  ["M9", 134.104, 24.580],
  ["M9", 122.104, 62.580],
  ["M9", 122.104, 66.580],
  ["M9", 122.104, 70.580],
  ["M9", 122.104, 74.580],
  ["M9", 128.104, 62.580],
  ["M9", 128.104, 66.580],
  ["M9", 128.104, 70.580],
  ["M9", 128.104, 74.580],
  ["M9", 134.104, 62.580],
  ["M9", 134.104, 66.580],
  ["M9", 134.104, 70.580],
  ["M9", 134.104, 74.580],
  ["M9", 172.104, 12.580],
  ["M9", 172.104, 16.580],
  ["M9", 172.104, 20.580],
  ["M9", 172.104, 24.580],
  ["M9", 178.104, 12.580],
  ["M9", 178.104, 16.580],
  ["M9", 178.104, 20.580],
  ["M9", 178.104, 24.580],
  ["M9", 184.104, 12.580],
  ["M9", 184.104, 16.580],
  ["M9", 184.104, 20.580],
  ["M9", 184.104, 24.580],
  ["M9", 172.104, 62.580],
  ["M9", 172.104, 66.580],
  ["M9", 172.104, 70.580],
  ["M9", 172.104, 74.580],
  ["M9", 178.104, 62.580],
  ["M9", 178.104, 66.580],
  ["M9", 178.104, 70.580],
  ["M9", 178.104, 74.580],
  ["M9", 184.104, 62.580],
  ["M9", 184.104, 66.580],
  ["M9", 184.104, 70.580],
  ["M9", 184.104, 74.580],
  ["M9", 222.104, 12.580],
  ["M9", 222.104, 16.580],
  ["M9", 222.104, 20.580],
  ["M9", 222.104, 24.580],
  ["M9", 228.104, 12.580],
  ["M9", 228.104, 16.580],
  ["M9", 228.104, 20.580],
  ["M9", 228.104, 24.580],
  ["M9", 234.104, 12.580],
  ["M9", 234.104, 16.580],
  ["M9", 234.104, 20.580],
  ["M9", 234.104, 24.580],
  ["M9", 222.104, 62.580],
  ["M9", 222.104, 66.580],
  ["M9", 222.104, 70.580],
  ["M9", 222.104, 74.580],
  ["M9", 228.104, 62.580],
  ["M9", 228.104, 66.580],
  ["M9", 228.104, 70.580],
  ["M9", 228.104, 74.580],
  ["M9", 234.104, 62.580],
  ["M9", 234.104, 66.580],
  ["M9", 234.104, 70.580],
  ["M9", 234.104, 74.580],
  ["M9", 272.104, 12.580],
  ["M9", 272.104, 16.580],
  ["M9", 272.104, 20.580],
  ["M9", 272.104, 24.580],
  ["M9", 278.104, 12.580],
  ["M9", 278.104, 16.580],
  ["M9", 278.104, 20.580],
  ["M9", 278.104, 24.580],
  ["M9", 284.104, 12.580],
  ["M9", 284.104, 16.580],
  ["M9", 284.104, 20.580],
  ["M9", 284.104, 24.580],
  ["M9", 272.104, 62.580],
  ["M9", 272.104, 66.580],
  ["M9", 272.104, 70.580],
  ["M9", 272.104, 74.580],
  ["M9", 278.104, 62.580],
  ["M9", 278.104, 66.580],
  ["M9", 278.104, 70.580],
  ["M9", 278.104, 74.580],
  ["M9", 284.104, 62.580],
  ["M9", 284.104, 66.580],
  ["M9", 284.104, 70.580],
  ["M9", 284.104, 74.580],
  ["M9", 322.104, 12.580],
  ["M9", 322.104, 16.580],
  ["M9", 322.104, 20.580],
  ["M9", 322.104, 24.580],
  ["M9", 328.104, 12.580],
  ["M9", 328.104, 16.580],
  ["M9", 328.104, 20.580],
  ["M9", 328.104, 24.580],
  ["M9", 334.104, 12.580],
  ["M9", 334.104, 16.580],
  ["M9", 334.104, 20.580],
  ["M9", 334.104, 24.580],
  ["M9", 322.104, 62.580],
  ["M9", 322.104, 66.580],
  ["M9", 322.104, 70.580],
  ["M9", 322.104, 74.580],
  ["M9", 328.104, 62.580],
  ["M9", 328.104, 66.580],
  ["M9", 328.104, 70.580],
  ["M9", 328.104, 74.580],
  ["M9", 334.104, 62.580],
  ["M9", 334.104, 66.580],
  ["M9", 334.104, 70.580],
  ["M9", 334.104, 74.580],
  ["M9", 372.104, 12.580],
  ["M9", 372.104, 16.580],
  ["M9", 372.104, 20.580],
  ["M9", 372.104, 24.580],
  ["M9", 378.104, 12.580],
  ["M9", 378.104, 16.580],
  ["M9", 378.104, 20.580],
  ["M9", 378.104, 24.580],
  ["M9", 384.104, 12.580],
  ["M9", 384.104, 16.580],
  ["M9", 384.104, 20.580],
  ["M9", 384.104, 24.580],
  ["M9", 372.104, 62.580],
  ["M9", 372.104, 66.580],
  ["M9", 372.104, 70.580],
  ["M9", 372.104, 74.580],
  ["M9", 378.104, 62.580],
  ["M9", 378.104, 66.580],
  ["M9", 378.104, 70.580],
  ["M9", 378.104, 74.580],
  ["M9", 384.104, 62.580],
  ["M9", 384.104, 66.580],
  ["M9", 384.104, 70.580],
  ["M9", 384.104, 74.580],
  ["M9", 422.104, 12.580],
  ["M9", 422.104, 16.580],
  ["M9", 422.104, 20.580],
  ["M9", 422.104, 24.580],
  ["M9", 428.104, 12.580],
  ["M9", 428.104, 16.580],
  ["M9", 428.104, 20.580],
  ["M9", 428.104, 24.580],
  ["M9", 434.104, 12.580],
  ["M9", 434.104, 16.580],
  ["M9", 434.104, 20.580],
  ["M9", 434.104, 24.580],
  ["M9", 422.104, 62.580],
  ["M9", 422.104, 66.580],
  ["M9", 422.104, 70.580],
  ["M9", 422.104, 74.580],
  ["M9", 428.104, 62.580],
  ["M9", 428.104, 66.580],
  ["M9", 428.104, 70.580],
  ["M9", 428.104, 74.580],
  ["M9", 434.104, 62.580],
  ["M9", 434.104, 66.580],
  ["M9", 434.104, 70.580],
  ["M9", 434.104, 74.580],
  ["M9", 472.104, 12.580],
  ["M9", 472.104, 16.580],
  ["M9", 472.104, 20.580],
  ["M9", 472.104, 24.580],
  ["M9", 478.104, 12.580],
  ["M9", 478.104, 16.580],
  ["M9", 478.104, 20.580],
  ["M9", 478.104, 24.580],
  ["M9", 484.104, 12.580],
  ["M9", 484.104, 16.580],
  ["M9", 484.104, 20.580],
  ["M9", 484.104, 24.580],
  ["M9", 472.104, 62.580],
  ["M9", 472.104, 66.580],
  ["M9", 472.104, 70.580],
  ["M9", 472.104, 74.580],
  ["M9", 478.104, 62.580],
  ["M9", 478.104, 66.580],
  ["M9", 478.104, 70.580],
  ["M9", 478.104, 74.580],
  ["M9", 484.104, 62.580],
  ["M9", 484.104, 66.580],
  ["M9", 484.104, 70.580],
  ["M9", 484.104, 74.580],
  ["M9", 522.104, 12.580],
  ["M9", 522.104, 16.580],
  ["M9", 522.104, 20.580],
  ["M9", 522.104, 24.580],
  ["M9", 528.104, 12.580],
  ["M9", 528.104, 16.580],
  ["M9", 528.104, 20.580],
  ["M9", 528.104, 24.580],
  ["M9", 534.104, 12.580],
  ["M9", 534.104, 16.580],
  ["M9", 534.104, 20.580],
  ["M9", 534.104, 24.580],
  ["M9", 522.104, 62.580],
  ["M9", 522.104, 66.580],
  ["M9", 522.104, 70.580],
  ["M9", 522.104, 74.580],
  ["M9", 528.104, 62.580],
  ["M9", 528.104, 66.580],
  ["M9", 528.104, 70.580],
  ["M9", 528.104, 74.580],
  ["M9", 534.104, 62.580],
  ["M9", 534.104, 66.580],
  ["M9", 534.104, 70.580],
  ["M9", 534.104, 74.580],
  ["M9", 572.104, 12.580],
  ["M9", 572.104, 16.580],
  ["M9", 572.104, 20.580],
  ["M9", 572.104, 24.580],
  ["M9", 578.104, 12.580],
  ["M9", 578.104, 16.580],
  ["M9", 578.104, 20.580],
  ["M9", 578.104, 24.580],
  ["M9", 584.104, 12.580],
  ["M9", 584.104, 16.580],
  ["M9", 584.104, 20.580],
  ["M9", 584.104, 24.580],
  ["M9", 572.104, 62.580],
  ["M9", 572.104, 66.580],
  ["M9", 572.104, 70.580],
  ["M9", 572.104, 74.580],
  ["M9", 578.104, 62.580],
  ["M9", 578.104, 66.580],
  ["M9", 578.104, 70.580],
  ["M9", 578.104, 74.580],
  ["M9", 584.104, 62.580],
  ["M9", 584.104, 66.580],
  ["M9", 584.104, 70.580],
  ["M9", 584.104, 74.580],
  ["M9", 622.104, 12.580],
  ["M9", 622.104, 16.580],
  ["M9", 622.104, 20.580],
  ["M9", 622.104, 24.580],
  ["M9", 628.104, 12.580],
  ["M9", 628.104, 16.580],
  ["M9", 628.104, 20.580],
  ["M9", 628.104, 24.580],
  ["M9", 634.104, 12.580],
  ["M9", 634.104, 16.580],
  ["M9", 634.104, 20.580],
  ["M9", 634.104, 24.580],
  ["M9", 622.104, 62.580],
  ["M9", 622.104, 66.580],
  ["M9", 622.104, 70.580],
  ["M9", 622.104, 74.580],
  ["M9", 628.104, 62.580],
  ["M9", 628.104, 66.580],
  ["M9", 628.104, 70.580],
  ["M9", 628.104, 74.580],
  ["M9", 634.104, 62.580],
  ["M9", 634.104, 66.580],
  ["M9", 634.104, 70.580],
  ["M9", 634.104, 74.580],
  ["M9", 672.104, 12.580],
  ["M9", 672.104, 16.580],
  ["M9", 672.104, 20.580],
  ["M9", 672.104, 24.580],
  ["M9", 678.104, 12.580],
  ["M9", 678.104, 16.580],
  ["M9", 678.104, 20.580],
  ["M9", 678.104, 24.580],
  ["M9", 684.104, 12.580],
  ["M9", 684.104, 16.580],
  ["M9", 684.104, 20.580],
  ["M9", 684.104, 24.580],
  ["M9", 672.104, 62.580],
  ["M9", 672.104, 66.580],
  ["M9", 672.104, 70.580],
  ["M9", 672.104, 74.580],
  ["M9", 678.104, 62.580],
  ["M9", 678.104, 66.580],
  ["M9", 678.104, 70.580],
  ["M9", 678.104, 74.580],
  ["M9", 684.104, 62.580],
  ["M9", 684.104, 66.580],
  ["M9", 684.104, 70.580],
  ["M9", 684.104, 74.580],
  ["M9", 722.104, 12.580],
  ["M9", 722.104, 16.580],
  ["M9", 722.104, 20.580],
  ["M9", 722.104, 24.580],
  ["M9", 728.104, 12.580],
  ["M9", 728.104, 16.580],
  ["M9", 728.104, 20.580],
  ["M9", 728.104, 24.580],
  ["M9", 734.104, 12.580],
  ["M9", 734.104, 16.580],
  ["M9", 734.104, 20.580],
  ["M9", 734.104, 24.580],
  ["M9", 722.104, 62.580],
  ["M9", 722.104, 66.580],
  ["M9", 722.104, 70.580],
  ["M9", 722.104, 74.580],
  ["M9", 728.104, 62.580],
  ["M9", 728.104, 66.580],
  ["M9", 728.104, 70.580],
  ["M9", 728.104, 74.580],
  ["M9", 734.104, 62.580],
  ["M9", 734.104, 66.580],
  ["M9", 734.104, 70.580],
  ["M9", 734.104, 74.580],
  ["M9", 772.104, 12.580],
  ["M9", 772.104, 16.580],
  ["M9", 772.104, 20.580],
  ["M9", 772.104, 24.580],
  ["M9", 778.104, 12.580],
  ["M9", 778.104, 16.580],
  ["M9", 778.104, 20.580],
  ["M9", 778.104, 24.580],
  ["M9", 784.104, 12.580],
  ["M9", 784.104, 16.580],
  ["M9", 784.104, 20.580],
  ["M9", 784.104, 24.580],
  ["M9", 772.104, 62.580],
  ["M9", 772.104, 66.580],
  ["M9", 772.104, 70.580],
  ["M9", 772.104, 74.580],
  ["M9", 778.104, 62.580],
  ["M9", 778.104, 66.580],
  ["M9", 778.104, 70.580],
  ["M9", 778.104, 74.580],
  ["M9", 784.104, 62.580],
  ["M9", 784.104, 66.580],
  ["M9", 784.104, 70.580],
  ["M9", 784.104, 74.580],
]
sources.VSS = [
  ["M9", 47.104, 37.580],
  ["M9", 47.104, 41.580],
  ["M9", 47.104, 45.580],
  ["M9", 47.104, 49.580],
  ["M9", 53.104, 37.580],
  ["M9", 53.104, 41.580],
  ["M9", 53.104, 45.580],
  ["M9", 53.104, 49.580],
  ["M9", 59.104, 37.580],
  ["M9", 59.104, 41.580],
  ["M9", 59.104, 45.580],
  ["M9", 59.104, 49.580],
  ["M9", 47.104, 87.580],
  ["M9", 47.104, 91.580],
  ["M9", 47.104, 95.580],
  ["M9", 47.104, 99.580],
  ["M9", 53.104, 87.580],
  ["M9", 53.104, 91.580],
  ["M9", 53.104, 95.580],
  ["M9", 53.104, 99.580],
  ["M9", 59.104, 87.580],
  ["M9", 59.104, 91.580],
  ["M9", 59.104, 95.580],
  ["M9", 59.104, 99.580],
  ["M9", 97.104, 37.580],
  ["M9", 97.104, 41.580],
  ["M9", 97.104, 45.580],
  ["M9", 97.104, 49.580],
  ["M9", 103.104, 37.580],
  ["M9", 103.104, 41.580],
  ["M9", 103.104, 45.580],
  ["M9", 103.104, 49.580],
  ["M9", 109.104, 37.580],
  ["M9", 109.104, 41.580],
  ["M9", 109.104, 45.580],
  ["M9", 109.104, 49.580],
  ["M9", 97.104, 87.580],
  ["M9", 97.104, 91.580],
  ["M9", 97.104, 95.580],
  ["M9", 97.104, 99.580],
  ["M9", 103.104, 87.580],
  ["M9", 103.104, 91.580],
  ["M9", 103.104, 95.580],
  ["M9", 103.104, 99.580],
  ["M9", 109.104, 87.580],
  ["M9", 109.104, 91.580],
  ["M9", 109.104, 95.580],
  ["M9", 109.104, 99.580],
  ["M9", 147.104, 37.580],
  ["M9", 147.104, 41.580],
  ["M9", 147.104, 45.580],
  ["M9", 147.104, 49.580],
  ["M9", 153.104, 37.580],
  ["M9", 153.104, 41.580],
  ["M9", 153.104, 45.580],
  ["M9", 153.104, 49.580],
  ["M9", 159.104, 37.580],
  ["M9", 159.104, 41.580],
  ["M9", 159.104, 45.580],
  ["M9", 159.104, 49.580],
  ["M9", 147.104, 87.580],
  ["M9", 147.104, 91.580],
  ["M9", 147.104, 95.580],
  ["M9", 147.104, 99.580],
  ["M9", 153.104, 87.580],
  ["M9", 153.104, 91.580],
  ["M9", 153.104, 95.580],
  ["M9", 153.104, 99.580],
  ["M9", 159.104, 87.580],
  ["M9", 159.104, 91.580],
  ["M9", 159.104, 95.580],
  ["M9", 159.104, 99.580],
  ["M9", 197.104, 37.580],
  ["M9", 197.104, 41.580],
  ["M9", 197.104, 45.580],
  ["M9", 197.104, 49.580],
  ["M9", 203.104, 37.580],
  ["M9", 203.104, 41.580],
  ["M9", 203.104, 45.580],
  ["M9", 203.104, 49.580],
  ["M9", 209.104, 37.580],
  ["M9", 209.104, 41.580],
  ["M9", 209.104, 45.580],
  ["M9", 209.104, 49.580],
  ["M9", 197.104, 87.580],
  ["M9", 197.104, 91.580],
  ["M9", 197.104, 95.580],
  ["M9", 197.104, 99.580],
  ["M9", 203.104, 87.580],
  ["M9", 203.104, 91.580],
  ["M9", 203.104, 95.580],
  ["M9", 203.104, 99.580],
  ["M9", 209.104, 87.580],
  ["M9", 209.104, 91.580],
  ["M9", 209.104, 95.580],
  ["M9", 209.104, 99.580],
  ["M9", 247.104, 37.580],
  ["M9", 247.104, 41.580],
  ["M9", 247.104, 45.580],
  ["M9", 247.104, 49.580],
  ["M9", 253.104, 37.580],
  ["M9", 253.104, 41.580],
  ["M9", 253.104, 45.580],
  ["M9", 253.104, 49.580],
  ["M9", 259.104, 37.580],
  ["M9", 259.104, 41.580],
  ["M9", 259.104, 45.580],
  ["M9", 259.104, 49.580],
  ["M9", 247.104, 87.580],
  ["M9", 247.104, 91.580],
  ["M9", 247.104, 95.580],
  ["M9", 247.104, 99.580],
  ["M9", 253.104, 87.580],
  ["M9", 253.104, 91.580],
  ["M9", 253.104, 95.580],
  ["M9", 253.104, 99.580],
  ["M9", 259.104, 87.580],
  ["M9", 259.104, 91.580],
  ["M9", 259.104, 95.580],
  ["M9", 259.104, 99.580],
  ["M9", 297.104, 37.580],
  ["M9", 297.104, 41.580],
  ["M9", 297.104, 45.580],
  ["M9", 297.104, 49.580],
  ["M9", 303.104, 37.580],
  ["M9", 303.104, 41.580],
  ["M9", 303.104, 45.580],
  ["M9", 303.104, 49.580],
  ["M9", 309.104, 37.580],
  ["M9", 309.104, 41.580],
  ["M9", 309.104, 45.580],
  ["M9", 309.104, 49.580],
  ["M9", 297.104, 87.580],
  ["M9", 297.104, 91.580],
  ["M9", 297.104, 95.580],
  ["M9", 297.104, 99.580],
  ["M9", 303.104, 87.580],
  ["M9", 303.104, 91.580],
  ["M9", 303.104, 95.580],
  ["M9", 303.104, 99.580],
  ["M9", 309.104, 87.580],
  ["M9", 309.104, 91.580],
  ["M9", 309.104, 95.580],
  ["M9", 309.104, 99.580],
  ["M9", 347.104, 37.580],
  ["M9", 347.104, 41.580],
  ["M9", 347.104, 45.580],
  ["M9", 347.104, 49.580],
  ["M9", 353.104, 37.580],
  ["M9", 353.104, 41.580],
  ["M9", 353.104, 45.580],
  ["M9", 353.104, 49.580],
  ["M9", 359.104, 37.580],
  ["M9", 359.104, 41.580],
  ["M9", 359.104, 45.580],
  ["M9", 359.104, 49.580],
  ["M9", 347.104, 87.580],
  ["M9", 347.104, 91.580],
  ["M9", 347.104, 95.580],
  ["M9", 347.104, 99.580],
  ["M9", 353.104, 87.580],
  ["M9", 353.104, 91.580],
  ["M9", 353.104, 95.580],
  ["M9", 353.104, 99.580],
  ["M9", 359.104, 87.580],
  ["M9", 359.104, 91.580],
  ["M9", 359.104, 95.580],
  ["M9", 359.104, 99.580],
  ["M9", 397.104, 37.580],
  ["M9", 397.104, 41.580],
  ["M9", 397.104, 45.580],
  ["M9", 397.104, 49.580],
  ["M9", 403.104, 37.580],
  ["M9", 403.104, 41.580],
  ["M9", 403.104, 45.580],
  ["M9", 403.104, 49.580],
  ["M9", 409.104, 37.580],
  ["M9", 409.104, 41.580],
  ["M9", 409.104, 45.580],
  ["M9", 409.104, 49.580],
  ["M9", 397.104, 87.580],
  ["M9", 397.104, 91.580],
  ["M9", 397.104, 95.580],
  ["M9", 397.104, 99.580],
  ["M9", 403.104, 87.580],
  ["M9", 403.104, 91.580],
  ["M9", 403.104, 95.580],
  ["M9", 403.104, 99.580],
  ["M9", 409.104, 87.580],
  ["M9", 409.104, 91.580],
  ["M9", 409.104, 95.580],
  ["M9", 409.104, 99.580],
  ["M9", 447.104, 37.580],
  ["M9", 447.104, 41.580],
  ["M9", 447.104, 45.580],
  ["M9", 447.104, 49.580],
  ["M9", 453.104, 37.580],
  ["M9", 453.104, 41.580],
  ["M9", 453.104, 45.580],
  ["M9", 453.104, 49.580],
  ["M9", 459.104, 37.580],
  ["M9", 459.104, 41.580],
  ["M9", 459.104, 45.580],
  ["M9", 459.104, 49.580],
  ["M9", 447.104, 87.580],
  ["M9", 447.104, 91.580],
  ["M9", 447.104, 95.580],
  ["M9", 447.104, 99.580],
  ["M9", 453.104, 87.580],
  ["M9", 453.104, 91.580],
  ["M9", 453.104, 95.580],
  ["M9", 453.104, 99.580],
  ["M9", 459.104, 87.580],
  ["M9", 459.104, 91.580],
  ["M9", 459.104, 95.580],
  ["M9", 459.104, 99.580],
  ["M9", 497.104, 37.580],
  ["M9", 497.104, 41.580],
  ["M9", 497.104, 45.580],
  ["M9", 497.104, 49.580],
  ["M9", 503.104, 37.580],
  ["M9", 503.104, 41.580],
  ["M9", 503.104, 45.580],
  ["M9", 503.104, 49.580],
  ["M9", 509.104, 37.580],
  ["M9", 509.104, 41.580],
  ["M9", 509.104, 45.580],
  ["M9", 509.104, 49.580],
  ["M9", 497.104, 87.580],
  ["M9", 497.104, 91.580],
  ["M9", 497.104, 95.580],
  ["M9", 497.104, 99.580],
  ["M9", 503.104, 87.580],
  ["M9", 503.104, 91.580],
  ["M9", 503.104, 95.580],
  ["M9", 503.104, 99.580],
  ["M9", 509.104, 87.580],
  ["M9", 509.104, 91.580],
  ["M9", 509.104, 95.580],
  ["M9", 509.104, 99.580],
  ["M9", 547.104, 37.580],
  ["M9", 547.104, 41.580],
  ["M9", 547.104, 45.580],
  ["M9", 547.104, 49.580],
  ["M9", 553.104, 37.580],
  ["M9", 553.104, 41.580],
  ["M9", 553.104, 45.580],
  ["M9", 553.104, 49.580],
  ["M9", 559.104, 37.580],
  ["M9", 559.104, 41.580],
  ["M9", 559.104, 45.580],
  ["M9", 559.104, 49.580],
  ["M9", 547.104, 87.580],
  ["M9", 547.104, 91.580],
  ["M9", 547.104, 95.580],
  ["M9", 547.104, 99.580],
  ["M9", 553.104, 87.580],
  ["M9", 553.104, 91.580],
  ["M9", 553.104, 95.580],
  ["M9", 553.104, 99.580],
  ["M9", 559.104, 87.580],
  ["M9", 559.104, 91.580],
  ["M9", 559.104, 95.580],
  ["M9", 559.104, 99.580],
  ["M9", 597.104, 37.580],
  ["M9", 597.104, 41.580],
  ["M9", 597.104, 45.580],
  ["M9", 597.104, 49.580],
  ["M9", 603.104, 37.580],
  ["M9", 603.104, 41.580],
  ["M9", 603.104, 45.580],
  ["M9", 603.104, 49.580],
  ["M9", 609.104, 37.580],
  ["M9", 609.104, 41.580],
  ["M9", 609.104, 45.580],
  ["M9", 609.104, 49.580],
  ["M9", 597.104, 87.580],
  ["M9", 597.104, 91.580],
  ["M9", 597.104, 95.580],
  ["M9", 597.104, 99.580],
  ["M9", 603.104, 87.580],
  ["M9", 603.104, 91.580],
  ["M9", 603.104, 95.580],
  ["M9", 603.104, 99.580],
  ["M9", 609.104, 87.580],
  ["M9", 609.104, 91.580],
  ["M9", 609.104, 95.580],
  ["M9", 609.104, 99.580],
  ["M9", 647.104, 37.580],
  ["M9", 647.104, 41.580],
  ["M9", 647.104, 45.580],
  ["M9", 647.104, 49.580],
  ["M9", 653.104, 37.580],
  ["M9", 653.104, 41.580],
  ["M9", 653.104, 45.580],
  ["M9", 653.104, 49.580],
  ["M9", 659.104, 37.580],
  ["M9", 659.104, 41.580],
  ["M9", 659.104, 45.580],
  ["M9", 659.104, 49.580],
  ["M9", 647.104, 87.580],
  ["M9", 647.104, 91.580],
  ["M9", 647.104, 95.580],
  ["M9", 647.104, 99.580],
  ["M9", 653.104, 87.580],
  ["M9", 653.104, 91.580],
  ["M9", 653.104, 95.580],
  ["M9", 653.104, 99.580],
  ["M9", 659.104, 87.580],
  ["M9", 659.104, 91.580],
  ["M9", 659.104, 95.580],
  ["M9", 659.104, 99.580],
  ["M9", 697.104, 37.580],
  ["M9", 697.104, 41.580],
  ["M9", 697.104, 45.580],
  ["M9", 697.104, 49.580],
  ["M9", 703.104, 37.580],
  ["M9", 703.104, 41.580],
  ["M9", 703.104, 45.580],
  ["M9", 703.104, 49.580],
  ["M9", 709.104, 37.580],
  ["M9", 709.104, 41.580],
  ["M9", 709.104, 45.580],
  ["M9", 709.104, 49.580],
  ["M9", 697.104, 87.580],
  ["M9", 697.104, 91.580],
  ["M9", 697.104, 95.580],
  ["M9", 697.104, 99.580],
  ["M9", 703.104, 87.580],
  ["M9", 703.104, 91.580],
  ["M9", 703.104, 95.580],
  ["M9", 703.104, 99.580],
  ["M9", 709.104, 87.580],
  ["M9", 709.104, 91.580],
  ["M9", 709.104, 95.580],
  ["M9", 709.104, 99.580],
  ["M9", 747.104, 37.580],
  ["M9", 747.104, 41.580],
  ["M9", 747.104, 45.580],
  ["M9", 747.104, 49.580],
  ["M9", 753.104, 37.580],
  ["M9", 753.104, 41.580],
  ["M9", 753.104, 45.580],
  ["M9", 753.104, 49.580],
  ["M9", 759.104, 37.580],
  ["M9", 759.104, 41.580],
  ["M9", 759.104, 45.580],
  ["M9", 759.104, 49.580],
  ["M9", 747.104, 87.580],
  ["M9", 747.104, 91.580],
  ["M9", 747.104, 95.580],
  ["M9", 747.104, 99.580],
  ["M9", 753.104, 87.580],
  ["M9", 753.104, 91.580],
  ["M9", 753.104, 95.580],
  ["M9", 753.104, 99.580],
  ["M9", 759.104, 87.580],
  ["M9", 759.104, 91.580],
  ["M9", 759.104, 95.580],
  ["M9", 759.104, 99.580],
]
