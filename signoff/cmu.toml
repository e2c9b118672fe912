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

[[allow]]
what = "latch"
names = ["u_core_lockup.u_latch", "u_apb_lockup.u_latch"]
reason = "lockup latches at the ends of the top's own clk and pclk chains, so that the next chain samples half a cycle later"

[[allow]]
what = "constant_output"
names = ["result_data[0]", "result_data[1]"]
reason = "reserved bits of the result word, always zero"

[[allow]]
what = "unread_input"
names = ["apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a writable field above bit 7, and unlisted bits are ignored when written"

# Crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge", "request", "core_reset_n"]
reason = "the four-phase handshake of the APB bridge, each level through a two-flop synchronizer in the other domain, and the core reset as the bridge sees it, so that an access during a core reset ends with an error"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.stable"]
reason = "asynchronous core reset, asserted at once and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_sync.stable"]
reason = "asynchronous APB reset, asserted at once and released through the pclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["response_error", "response_rdata"]
to = ["apb_rdata", "apb_slverr"]
reason = "the core holds the response while acknowledge is high, and the bridge takes it only after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_wdata", "request_write"]
reason = "the bridge holds the request while request is high, and the core takes it only after its synchronized request"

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
# VDD: 48 bumps, 576 feed points
# VSS: 32 bumps, 384 feed points
# u_desc_ram0.u_macro at (700.96, 43.14): VDD bump 23.6 um, VSS bump 19.5 um
# u_desc_ram1.u_macro at (700.96, 93.36): VDD bump 23.8 um, VSS bump 19.5 um
# u_desc_ram2.u_macro at (794.44, 43.14): VDD bump 23.0 um, VSS bump 24.1 um
# u_desc_ram3.u_macro at (794.44, 93.36): VDD bump 23.2 um, VSS bump 24.1 um
# u_parent_ram0.u_macro at (743.50, 43.14): VDD bump 23.0 um, VSS bump 23.2 um
# u_parent_ram1.u_macro at (743.50, 93.36): VDD bump 23.2 um, VSS bump 23.2 um
# u_parent_ram2.u_macro at (751.86, 43.14): VDD bump 23.8 um, VSS bump 18.6 um
# u_parent_ram3.u_macro at (751.86, 93.36): VDD bump 24.0 um, VSS bump 18.6 um
# worst SRAM centre to bump: 24.1 um
sources.VDD = [
  ["M9", 39.384, 14.200],
  ["M9", 39.384, 18.200],
  ["M9", 39.384, 22.200],
  ["M9", 39.384, 26.200],
  ["M9", 45.384, 14.200],
  ["M9", 45.384, 18.200],
  ["M9", 45.384, 22.200],
  ["M9", 45.384, 26.200],
  ["M9", 51.384, 14.200],
  ["M9", 51.384, 18.200],
  ["M9", 51.384, 22.200],
  ["M9", 51.384, 26.200],
  ["M9", 39.384, 64.200],
  ["M9", 39.384, 68.200],
  ["M9", 39.384, 72.200],
  ["M9", 39.384, 76.200],
  ["M9", 45.384, 64.200],
  ["M9", 45.384, 68.200],
  ["M9", 45.384, 72.200],
  ["M9", 45.384, 76.200],
  ["M9", 51.384, 64.200],
  ["M9", 51.384, 68.200],
  ["M9", 51.384, 72.200],
  ["M9", 51.384, 76.200],
  ["M9", 39.384, 114.200],
  ["M9", 39.384, 118.200],
  ["M9", 39.384, 122.200],
  ["M9", 39.384, 126.200],
  ["M9", 45.384, 114.200],
  ["M9", 45.384, 118.200],
  ["M9", 45.384, 122.200],
  ["M9", 45.384, 126.200],
  ["M9", 51.384, 114.200],
  ["M9", 51.384, 118.200],
  ["M9", 51.384, 122.200],
  ["M9", 51.384, 126.200],
  ["M9", 89.384, 14.200],
  ["M9", 89.384, 18.200],
  ["M9", 89.384, 22.200],
  ["M9", 89.384, 26.200],
  ["M9", 95.384, 14.200],
  ["M9", 95.384, 18.200],
  ["M9", 95.384, 22.200],
  ["M9", 95.384, 26.200],
  ["M9", 101.384, 14.200],
  ["M9", 101.384, 18.200],
  ["M9", 101.384, 22.200],
  ["M9", 101.384, 26.200],
  ["M9", 89.384, 64.200],
  ["M9", 89.384, 68.200],
  ["M9", 89.384, 72.200],
  ["M9", 89.384, 76.200],
  ["M9", 95.384, 64.200],
  ["M9", 95.384, 68.200],
  ["M9", 95.384, 72.200],
  ["M9", 95.384, 76.200],
  ["M9", 101.384, 64.200],
  ["M9", 101.384, 68.200],
  ["M9", 101.384, 72.200],
  ["M9", 101.384, 76.200],
  ["M9", 89.384, 114.200],
  ["M9", 89.384, 118.200],
  ["M9", 89.384, 122.200],
  ["M9", 89.384, 126.200],
  ["M9", 95.384, 114.200],
  ["M9", 95.384, 118.200],
  ["M9", 95.384, 122.200],
  ["M9", 95.384, 126.200],
  ["M9", 101.384, 114.200],
  ["M9", 101.384, 118.200],
  ["M9", 101.384, 122.200],
  ["M9", 101.384, 126.200],
  ["M9", 139.384, 14.200],
  ["M9", 139.384, 18.200],
  ["M9", 139.384, 22.200],
  ["M9", 139.384, 26.200],
  ["M9", 145.384, 14.200],
  ["M9", 145.384, 18.200],
  ["M9", 145.384, 22.200],
  ["M9", 145.384, 26.200],
  ["M9", 151.384, 14.200],
  ["M9", 151.384, 18.200],
  ["M9", 151.384, 22.200],
  ["M9", 151.384, 26.200],
  ["M9", 139.384, 64.200],
  ["M9", 139.384, 68.200],
  ["M9", 139.384, 72.200],
  ["M9", 139.384, 76.200],
  ["M9", 145.384, 64.200],
  ["M9", 145.384, 68.200],
  ["M9", 145.384, 72.200],
  ["M9", 145.384, 76.200],
  ["M9", 151.384, 64.200],
  ["M9", 151.384, 68.200],
  ["M9", 151.384, 72.200],
  ["M9", 151.384, 76.200],
  ["M9", 139.384, 114.200],
  ["M9", 139.384, 118.200],
  ["M9", 139.384, 122.200],
  ["M9", 139.384, 126.200],
  ["M9", 145.384, 114.200],
  ["M9", 145.384, 118.200],
  ["M9", 145.384, 122.200],
  ["M9", 145.384, 126.200],
  ["M9", 151.384, 114.200],
  ["M9", 151.384, 118.200],
  ["M9", 151.384, 122.200],
  ["M9", 151.384, 126.200],
  ["M9", 189.384, 14.200],
  ["M9", 189.384, 18.200],
  ["M9", 189.384, 22.200],
  ["M9", 189.384, 26.200],
  ["M9", 195.384, 14.200],
  ["M9", 195.384, 18.200],
  ["M9", 195.384, 22.200],
  ["M9", 195.384, 26.200],
  ["M9", 201.384, 14.200],
  ["M9", 201.384, 18.200],
  ["M9", 201.384, 22.200],
  ["M9", 201.384, 26.200],
  ["M9", 189.384, 64.200],
  ["M9", 189.384, 68.200],
  ["M9", 189.384, 72.200],
  ["M9", 189.384, 76.200],
  ["M9", 195.384, 64.200],
  ["M9", 195.384, 68.200],
  ["M9", 195.384, 72.200],
  ["M9", 195.384, 76.200],
  ["M9", 201.384, 64.200],
  ["M9", 201.384, 68.200],
  ["M9", 201.384, 72.200],
  ["M9", 201.384, 76.200],
  ["M9", 189.384, 114.200],
  ["M9", 189.384, 118.200],
  ["M9", 189.384, 122.200],
  ["M9", 189.384, 126.200],
  ["M9", 195.384, 114.200],
  ["M9", 195.384, 118.200],
  ["M9", 195.384, 122.200],
  ["M9", 195.384, 126.200],
  ["M9", 201.384, 114.200],
  ["M9", 201.384, 118.200],
  ["M9", 201.384, 122.200],
  ["M9", 201.384, 126.200],
  ["M9", 239.384, 14.200],
  ["M9", 239.384, 18.200],
  ["M9", 239.384, 22.200],
  ["M9", 239.384, 26.200],
  ["M9", 245.384, 14.200],
  ["M9", 245.384, 18.200],
  ["M9", 245.384, 22.200],
  ["M9", 245.384, 26.200],
  ["M9", 251.384, 14.200],
  ["M9", 251.384, 18.200],
  ["M9", 251.384, 22.200],
  ["M9", 251.384, 26.200],
  ["M9", 239.384, 64.200],
  ["M9", 239.384, 68.200],
  ["M9", 239.384, 72.200],
  ["M9", 239.384, 76.200],
  ["M9", 245.384, 64.200],
  ["M9", 245.384, 68.200],
  ["M9", 245.384, 72.200],
  ["M9", 245.384, 76.200],
  ["M9", 251.384, 64.200],
  ["M9", 251.384, 68.200],
  ["M9", 251.384, 72.200],
  ["M9", 251.384, 76.200],
  ["M9", 239.384, 114.200],
  ["M9", 239.384, 118.200],
  ["M9", 239.384, 122.200],
  ["M9", 239.384, 126.200],
  ["M9", 245.384, 114.200],
  ["M9", 245.384, 118.200],
  ["M9", 245.384, 122.200],
  ["M9", 245.384, 126.200],
  ["M9", 251.384, 114.200],
  ["M9", 251.384, 118.200],
  ["M9", 251.384, 122.200],
  ["M9", 251.384, 126.200],
  ["M9", 289.384, 14.200],
  ["M9", 289.384, 18.200],
  ["M9", 289.384, 22.200],
  ["M9", 289.384, 26.200],
  ["M9", 295.384, 14.200],
  ["M9", 295.384, 18.200],
  ["M9", 295.384, 22.200],
  ["M9", 295.384, 26.200],
  ["M9", 301.384, 14.200],
  ["M9", 301.384, 18.200],
  ["M9", 301.384, 22.200],
  ["M9", 301.384, 26.200],
  ["M9", 289.384, 64.200],
  ["M9", 289.384, 68.200],
  ["M9", 289.384, 72.200],
  ["M9", 289.384, 76.200],
  ["M9", 295.384, 64.200],
  ["M9", 295.384, 68.200],
  ["M9", 295.384, 72.200],
  ["M9", 295.384, 76.200],
  ["M9", 301.384, 64.200],
  ["M9", 301.384, 68.200],
  ["M9", 301.384, 72.200],
  ["M9", 301.384, 76.200],
  ["M9", 289.384, 114.200],
  ["M9", 289.384, 118.200],
  ["M9", 289.384, 122.200],
  ["M9", 289.384, 126.200],
  ["M9", 295.384, 114.200],
  ["M9", 295.384, 118.200],
  ["M9", 295.384, 122.200],
  ["M9", 295.384, 126.200],
  ["M9", 301.384, 114.200],
  ["M9", 301.384, 118.200],
  ["M9", 301.384, 122.200],
  ["M9", 301.384, 126.200],
  ["M9", 339.384, 14.200],
  ["M9", 339.384, 18.200],
  ["M9", 339.384, 22.200],
  ["M9", 339.384, 26.200],
  ["M9", 345.384, 14.200],
  ["M9", 345.384, 18.200],
  ["M9", 345.384, 22.200],
  ["M9", 345.384, 26.200],
  ["M9", 351.384, 14.200],
  ["M9", 351.384, 18.200],
  ["M9", 351.384, 22.200],
  ["M9", 351.384, 26.200],
  ["M9", 339.384, 64.200],
  ["M9", 339.384, 68.200],
  ["M9", 339.384, 72.200],
  ["M9", 339.384, 76.200],
  ["M9", 345.384, 64.200],
  ["M9", 345.384, 68.200],
  ["M9", 345.384, 72.200],
  ["M9", 345.384, 76.200],
  ["M9", 351.384, 64.200],
  ["M9", 351.384, 68.200],
  ["M9", 351.384, 72.200],
  ["M9", 351.384, 76.200],
  ["M9", 339.384, 114.200],
  ["M9", 339.384, 118.200],
  ["M9", 339.384, 122.200],
  ["M9", 339.384, 126.200],
  ["M9", 345.384, 114.200],
  ["M9", 345.384, 118.200],
  ["M9", 345.384, 122.200],
  ["M9", 345.384, 126.200],
  ["M9", 351.384, 114.200],
  ["M9", 351.384, 118.200],
  ["M9", 351.384, 122.200],
  ["M9", 351.384, 126.200],
  ["M9", 389.384, 14.200],
  ["M9", 389.384, 18.200],
  ["M9", 389.384, 22.200],
  ["M9", 389.384, 26.200],
  ["M9", 395.384, 14.200],
  ["M9", 395.384, 18.200],
  ["M9", 395.384, 22.200],
  ["M9", 395.384, 26.200],
  ["M9", 401.384, 14.200],
  ["M9", 401.384, 18.200],
  ["M9", 401.384, 22.200],
  ["M9", 401.384, 26.200],
  ["M9", 389.384, 64.200],
  ["M9", 389.384, 68.200],
  ["M9", 389.384, 72.200],
  ["M9", 389.384, 76.200],
  ["M9", 395.384, 64.200],
  ["M9", 395.384, 68.200],
  ["M9", 395.384, 72.200],
  ["M9", 395.384, 76.200],
  ["M9", 401.384, 64.200],
  ["M9", 401.384, 68.200],
  ["M9", 401.384, 72.200],
  ["M9", 401.384, 76.200],
  ["M9", 389.384, 114.200],
  ["M9", 389.384, 118.200],
  ["M9", 389.384, 122.200],
  ["M9", 389.384, 126.200],
  ["M9", 395.384, 114.200],
  ["M9", 395.384, 118.200],
  ["M9", 395.384, 122.200],
  ["M9", 395.384, 126.200],
  ["M9", 401.384, 114.200],
  ["M9", 401.384, 118.200],
  ["M9", 401.384, 122.200],
  ["M9", 401.384, 126.200],
  ["M9", 439.384, 14.200],
  ["M9", 439.384, 18.200],
  ["M9", 439.384, 22.200],
  ["M9", 439.384, 26.200],
  ["M9", 445.384, 14.200],
  ["M9", 445.384, 18.200],
  ["M9", 445.384, 22.200],
  ["M9", 445.384, 26.200],
  ["M9", 451.384, 14.200],
  ["M9", 451.384, 18.200],
  ["M9", 451.384, 22.200],
  ["M9", 451.384, 26.200],
  ["M9", 439.384, 64.200],
  ["M9", 439.384, 68.200],
  ["M9", 439.384, 72.200],
  ["M9", 439.384, 76.200],
  ["M9", 445.384, 64.200],
  ["M9", 445.384, 68.200],
  ["M9", 445.384, 72.200],
  ["M9", 445.384, 76.200],
  ["M9", 451.384, 64.200],
  ["M9", 451.384, 68.200],
  ["M9", 451.384, 72.200],
  ["M9", 451.384, 76.200],
  ["M9", 439.384, 114.200],
  ["M9", 439.384, 118.200],
  ["M9", 439.384, 122.200],
  ["M9", 439.384, 126.200],
  ["M9", 445.384, 114.200],
  ["M9", 445.384, 118.200],
  ["M9", 445.384, 122.200],
  ["M9", 445.384, 126.200],
  ["M9", 451.384, 114.200],
  ["M9", 451.384, 118.200],
  ["M9", 451.384, 122.200],
  ["M9", 451.384, 126.200],
  ["M9", 489.384, 14.200],
  ["M9", 489.384, 18.200],
  ["M9", 489.384, 22.200],
  ["M9", 489.384, 26.200],
  ["M9", 495.384, 14.200],
  ["M9", 495.384, 18.200],
  ["M9", 495.384, 22.200],
  ["M9", 495.384, 26.200],
  ["M9", 501.384, 14.200],
  ["M9", 501.384, 18.200],
  ["M9", 501.384, 22.200],
  ["M9", 501.384, 26.200],
  ["M9", 489.384, 64.200],
  ["M9", 489.384, 68.200],
  ["M9", 489.384, 72.200],
  ["M9", 489.384, 76.200],
  ["M9", 495.384, 64.200],
  ["M9", 495.384, 68.200],
  ["M9", 495.384, 72.200],
  ["M9", 495.384, 76.200],
  ["M9", 501.384, 64.200],
  ["M9", 501.384, 68.200],
  ["M9", 501.384, 72.200],
  ["M9", 501.384, 76.200],
  ["M9", 489.384, 114.200],
  ["M9", 489.384, 118.200],
  ["M9", 489.384, 122.200],
  ["M9", 489.384, 126.200],
  ["M9", 495.384, 114.200],
  ["M9", 495.384, 118.200],
  ["M9", 495.384, 122.200],
  ["M9", 495.384, 126.200],
  ["M9", 501.384, 114.200],
  ["M9", 501.384, 118.200],
  ["M9", 501.384, 122.200],
  ["M9", 501.384, 126.200],
  ["M9", 539.384, 14.200],
  ["M9", 539.384, 18.200],
  ["M9", 539.384, 22.200],
  ["M9", 539.384, 26.200],
  ["M9", 545.384, 14.200],
  ["M9", 545.384, 18.200],
  ["M9", 545.384, 22.200],
  ["M9", 545.384, 26.200],
  ["M9", 551.384, 14.200],
  ["M9", 551.384, 18.200],
  ["M9", 551.384, 22.200],
  ["M9", 551.384, 26.200],
  ["M9", 539.384, 64.200],
  ["M9", 539.384, 68.200],
  ["M9", 539.384, 72.200],
  ["M9", 539.384, 76.200],
  ["M9", 545.384, 64.200],
  ["M9", 545.384, 68.200],
  ["M9", 545.384, 72.200],
  ["M9", 545.384, 76.200],
  ["M9", 551.384, 64.200],
  ["M9", 551.384, 68.200],
  ["M9", 551.384, 72.200],
  ["M9", 551.384, 76.200],
  ["M9", 539.384, 114.200],
  ["M9", 539.384, 118.200],
  ["M9", 539.384, 122.200],
  ["M9", 539.384, 126.200],
  ["M9", 545.384, 114.200],
  ["M9", 545.384, 118.200],
  ["M9", 545.384, 122.200],
  ["M9", 545.384, 126.200],
  ["M9", 551.384, 114.200],
  ["M9", 551.384, 118.200],
  ["M9", 551.384, 122.200],
  ["M9", 551.384, 126.200],
  ["M9", 589.384, 14.200],
  ["M9", 589.384, 18.200],
  ["M9", 589.384, 22.200],
  ["M9", 589.384, 26.200],
  ["M9", 595.384, 14.200],
  ["M9", 595.384, 18.200],
  ["M9", 595.384, 22.200],
  ["M9", 595.384, 26.200],
  ["M9", 601.384, 14.200],
  ["M9", 601.384, 18.200],
  ["M9", 601.384, 22.200],
  ["M9", 601.384, 26.200],
  ["M9", 589.384, 64.200],
  ["M9", 589.384, 68.200],
  ["M9", 589.384, 72.200],
  ["M9", 589.384, 76.200],
  ["M9", 595.384, 64.200],
  ["M9", 595.384, 68.200],
  ["M9", 595.384, 72.200],
  ["M9", 595.384, 76.200],
  ["M9", 601.384, 64.200],
  ["M9", 601.384, 68.200],
  ["M9", 601.384, 72.200],
  ["M9", 601.384, 76.200],
  ["M9", 589.384, 114.200],
  ["M9", 589.384, 118.200],
  ["M9", 589.384, 122.200],
  ["M9", 589.384, 126.200],
  ["M9", 595.384, 114.200],
  ["M9", 595.384, 118.200],
  ["M9", 595.384, 122.200],
  ["M9", 595.384, 126.200],
  ["M9", 601.384, 114.200],
  ["M9", 601.384, 118.200],
  ["M9", 601.384, 122.200],
  ["M9", 601.384, 126.200],
  ["M9", 639.384, 14.200],
  ["M9", 639.384, 18.200],
  ["M9", 639.384, 22.200],
  ["M9", 639.384, 26.200],
  ["M9", 645.384, 14.200],
  ["M9", 645.384, 18.200],
  ["M9", 645.384, 22.200],
  ["M9", 645.384, 26.200],
  ["M9", 651.384, 14.200],
  ["M9", 651.384, 18.200],
  ["M9", 651.384, 22.200],
  ["M9", 651.384, 26.200],
  ["M9", 639.384, 64.200],
  ["M9", 639.384, 68.200],
  ["M9", 639.384, 72.200],
  ["M9", 639.384, 76.200],
  ["M9", 645.384, 64.200],
  ["M9", 645.384, 68.200],
  ["M9", 645.384, 72.200],
  ["M9", 645.384, 76.200],
  ["M9", 651.384, 64.200],
  ["M9", 651.384, 68.200],
  ["M9", 651.384, 72.200],
  ["M9", 651.384, 76.200],
  ["M9", 639.384, 114.200],
  ["M9", 639.384, 118.200],
  ["M9", 639.384, 122.200],
  ["M9", 639.384, 126.200],
  ["M9", 645.384, 114.200],
  ["M9", 645.384, 118.200],
  ["M9", 645.384, 122.200],
  ["M9", 645.384, 126.200],
  ["M9", 651.384, 114.200],
  ["M9", 651.384, 118.200],
  ["M9", 651.384, 122.200],
  ["M9", 651.384, 126.200],
  ["M9", 689.384, 14.200],
  ["M9", 689.384, 18.200],
  ["M9", 689.384, 22.200],
  ["M9", 689.384, 26.200],
  ["M9", 695.384, 14.200],
  ["M9", 695.384, 18.200],
  ["M9", 695.384, 22.200],
  ["M9", 695.384, 26.200],
  ["M9", 701.384, 14.200],
  ["M9", 701.384, 18.200],
  ["M9", 701.384, 22.200],
  ["M9", 701.384, 26.200],
  ["M9", 689.384, 64.200],
  ["M9", 689.384, 68.200],
  ["M9", 689.384, 72.200],
  ["M9", 689.384, 76.200],
  ["M9", 695.384, 64.200],
  ["M9", 695.384, 68.200],
  ["M9", 695.384, 72.200],
  ["M9", 695.384, 76.200],
  ["M9", 701.384, 64.200],
  ["M9", 701.384, 68.200],
  ["M9", 701.384, 72.200],
  ["M9", 701.384, 76.200],
  ["M9", 689.384, 114.200],
  ["M9", 689.384, 118.200],
  ["M9", 689.384, 122.200],
  ["M9", 689.384, 126.200],
  ["M9", 695.384, 114.200],
  ["M9", 695.384, 118.200],
  ["M9", 695.384, 122.200],
  ["M9", 695.384, 126.200],
  ["M9", 701.384, 114.200],
  ["M9", 701.384, 118.200],
  ["M9", 701.384, 122.200],
  ["M9", 701.384, 126.200],
  ["M9", 739.384, 14.200],
  ["M9", 739.384, 18.200],
  ["M9", 739.384, 22.200],
  ["M9", 739.384, 26.200],
  ["M9", 745.384, 14.200],
  ["M9", 745.384, 18.200],
  ["M9", 745.384, 22.200],
  ["M9", 745.384, 26.200],
  ["M9", 751.384, 14.200],
  ["M9", 751.384, 18.200],
  ["M9", 751.384, 22.200],
  ["M9", 751.384, 26.200],
  ["M9", 739.384, 64.200],
  ["M9", 739.384, 68.200],
  ["M9", 739.384, 72.200],
  ["M9", 739.384, 76.200],
  ["M9", 745.384, 64.200],
  ["M9", 745.384, 68.200],
  ["M9", 745.384, 72.200],
  ["M9", 745.384, 76.200],
  ["M9", 751.384, 64.200],
  ["M9", 751.384, 68.200],
  ["M9", 751.384, 72.200],
  ["M9", 751.384, 76.200],
  ["M9", 739.384, 114.200],
  ["M9", 739.384, 118.200],
  ["M9", 739.384, 122.200],
  ["M9", 739.384, 126.200],
  ["M9", 745.384, 114.200],
  ["M9", 745.384, 118.200],
  ["M9", 745.384, 122.200],
  ["M9", 745.384, 126.200],
  ["M9", 751.384, 114.200],
  ["M9", 751.384, 118.200],
  ["M9", 751.384, 122.200],
  ["M9", 751.384, 126.200],
  ["M9", 789.384, 14.200],
  ["M9", 789.384, 18.200],
  ["M9", 789.384, 22.200],
  ["M9", 789.384, 26.200],
  ["M9", 795.384, 14.200],
  ["M9", 795.384, 18.200],
  ["M9", 795.384, 22.200],
  ["M9", 795.384, 26.200],
  ["M9", 801.384, 14.200],
  ["M9", 801.384, 18.200],
  ["M9", 801.384, 22.200],
  ["M9", 801.384, 26.200],
  ["M9", 789.384, 64.200],
  ["M9", 789.384, 68.200],
  ["M9", 789.384, 72.200],
  ["M9", 789.384, 76.200],
  ["M9", 795.384, 64.200],
  ["M9", 795.384, 68.200],
  ["M9", 795.384, 72.200],
  ["M9", 795.384, 76.200],
  ["M9", 801.384, 64.200],
  ["M9", 801.384, 68.200],
  ["M9", 801.384, 72.200],
  ["M9", 801.384, 76.200],
  ["M9", 789.384, 114.200],
  ["M9", 789.384, 118.200],
  ["M9", 789.384, 122.200],
  ["M9", 789.384, 126.200],
  ["M9", 795.384, 114.200],
  ["M9", 795.384, 118.200],
  ["M9", 795.384, 122.200],
  ["M9", 795.384, 126.200],
  ["M9", 801.384, 114.200],
  ["M9", 801.384, 118.200],
  ["M9", 801.384, 122.200],
  ["M9", 801.384, 126.200],
]
sources.VSS = [
  ["M9", 14.384, 39.200],
  ["M9", 14.384, 43.200],
  ["M9", 14.384, 47.200],
  ["M9", 14.384, 51.200],
  ["M9", 20.384, 39.200],
  ["M9", 20.384, 43.200],
  ["M9", 20.384, 47.200],
  ["M9", 20.384, 51.200],
  ["M9", 26.384, 39.200],
  ["M9", 26.384, 43.200],
  ["M9", 26.384, 47.200],
  ["M9", 26.384, 51.200],
  ["M9", 14.384, 89.200],
  ["M9", 14.384, 93.200],
  ["M9", 14.384, 97.200],
  ["M9", 14.384, 101.200],
  ["M9", 20.384, 89.200],
  ["M9", 20.384, 93.200],
  ["M9", 20.384, 97.200],
  ["M9", 20.384, 101.200],
  ["M9", 26.384, 89.200],
  ["M9", 26.384, 93.200],
  ["M9", 26.384, 97.200],
  ["M9", 26.384, 101.200],
  ["M9", 64.384, 39.200],
  ["M9", 64.384, 43.200],
  ["M9", 64.384, 47.200],
  ["M9", 64.384, 51.200],
  ["M9", 70.384, 39.200],
  ["M9", 70.384, 43.200],
  ["M9", 70.384, 47.200],
  ["M9", 70.384, 51.200],
  ["M9", 76.384, 39.200],
  ["M9", 76.384, 43.200],
  ["M9", 76.384, 47.200],
  ["M9", 76.384, 51.200],
  ["M9", 64.384, 89.200],
  ["M9", 64.384, 93.200],
  ["M9", 64.384, 97.200],
  ["M9", 64.384, 101.200],
  ["M9", 70.384, 89.200],
  ["M9", 70.384, 93.200],
  ["M9", 70.384, 97.200],
  ["M9", 70.384, 101.200],
  ["M9", 76.384, 89.200],
  ["M9", 76.384, 93.200],
  ["M9", 76.384, 97.200],
  ["M9", 76.384, 101.200],
  ["M9", 114.384, 39.200],
  ["M9", 114.384, 43.200],
  ["M9", 114.384, 47.200],
  ["M9", 114.384, 51.200],
  ["M9", 120.384, 39.200],
  ["M9", 120.384, 43.200],
  ["M9", 120.384, 47.200],
  ["M9", 120.384, 51.200],
  ["M9", 126.384, 39.200],
  ["M9", 126.384, 43.200],
  ["M9", 126.384, 47.200],
  ["M9", 126.384, 51.200],
  ["M9", 114.384, 89.200],
  ["M9", 114.384, 93.200],
  ["M9", 114.384, 97.200],
  ["M9", 114.384, 101.200],
  ["M9", 120.384, 89.200],
  ["M9", 120.384, 93.200],
  ["M9", 120.384, 97.200],
  ["M9", 120.384, 101.200],
  ["M9", 126.384, 89.200],
  ["M9", 126.384, 93.200],
  ["M9", 126.384, 97.200],
  ["M9", 126.384, 101.200],
  ["M9", 164.384, 39.200],
  ["M9", 164.384, 43.200],
  ["M9", 164.384, 47.200],
  ["M9", 164.384, 51.200],
  ["M9", 170.384, 39.200],
  ["M9", 170.384, 43.200],
  ["M9", 170.384, 47.200],
  ["M9", 170.384, 51.200],
  ["M9", 176.384, 39.200],
  ["M9", 176.384, 43.200],
  ["M9", 176.384, 47.200],
  ["M9", 176.384, 51.200],
  ["M9", 164.384, 89.200],
  ["M9", 164.384, 93.200],
  ["M9", 164.384, 97.200],
  ["M9", 164.384, 101.200],
  ["M9", 170.384, 89.200],
  ["M9", 170.384, 93.200],
  ["M9", 170.384, 97.200],
  ["M9", 170.384, 101.200],
  ["M9", 176.384, 89.200],
  ["M9", 176.384, 93.200],
  ["M9", 176.384, 97.200],
  ["M9", 176.384, 101.200],
  ["M9", 214.384, 39.200],
  ["M9", 214.384, 43.200],
  ["M9", 214.384, 47.200],
  ["M9", 214.384, 51.200],
  ["M9", 220.384, 39.200],
  ["M9", 220.384, 43.200],
  ["M9", 220.384, 47.200],
  ["M9", 220.384, 51.200],
  ["M9", 226.384, 39.200],
  ["M9", 226.384, 43.200],
  ["M9", 226.384, 47.200],
  ["M9", 226.384, 51.200],
  ["M9", 214.384, 89.200],
  ["M9", 214.384, 93.200],
  ["M9", 214.384, 97.200],
  ["M9", 214.384, 101.200],
  ["M9", 220.384, 89.200],
  ["M9", 220.384, 93.200],
  ["M9", 220.384, 97.200],
  ["M9", 220.384, 101.200],
  ["M9", 226.384, 89.200],
  ["M9", 226.384, 93.200],
  ["M9", 226.384, 97.200],
  ["M9", 226.384, 101.200],
  ["M9", 264.384, 39.200],
  ["M9", 264.384, 43.200],
  ["M9", 264.384, 47.200],
  ["M9", 264.384, 51.200],
  ["M9", 270.384, 39.200],
  ["M9", 270.384, 43.200],
  ["M9", 270.384, 47.200],
  ["M9", 270.384, 51.200],
  ["M9", 276.384, 39.200],
  ["M9", 276.384, 43.200],
  ["M9", 276.384, 47.200],
  ["M9", 276.384, 51.200],
  ["M9", 264.384, 89.200],
  ["M9", 264.384, 93.200],
  ["M9", 264.384, 97.200],
  ["M9", 264.384, 101.200],
  ["M9", 270.384, 89.200],
  ["M9", 270.384, 93.200],
  ["M9", 270.384, 97.200],
  ["M9", 270.384, 101.200],
  ["M9", 276.384, 89.200],
  ["M9", 276.384, 93.200],
  ["M9", 276.384, 97.200],
  ["M9", 276.384, 101.200],
  ["M9", 314.384, 39.200],
  ["M9", 314.384, 43.200],
  ["M9", 314.384, 47.200],
  ["M9", 314.384, 51.200],
  ["M9", 320.384, 39.200],
  ["M9", 320.384, 43.200],
  ["M9", 320.384, 47.200],
  ["M9", 320.384, 51.200],
  ["M9", 326.384, 39.200],
  ["M9", 326.384, 43.200],
  ["M9", 326.384, 47.200],
  ["M9", 326.384, 51.200],
  ["M9", 314.384, 89.200],
  ["M9", 314.384, 93.200],
  ["M9", 314.384, 97.200],
  ["M9", 314.384, 101.200],
  ["M9", 320.384, 89.200],
  ["M9", 320.384, 93.200],
  ["M9", 320.384, 97.200],
  ["M9", 320.384, 101.200],
  ["M9", 326.384, 89.200],
  ["M9", 326.384, 93.200],
  ["M9", 326.384, 97.200],
  ["M9", 326.384, 101.200],
  ["M9", 364.384, 39.200],
  ["M9", 364.384, 43.200],
  ["M9", 364.384, 47.200],
  ["M9", 364.384, 51.200],
  ["M9", 370.384, 39.200],
  ["M9", 370.384, 43.200],
  ["M9", 370.384, 47.200],
  ["M9", 370.384, 51.200],
  ["M9", 376.384, 39.200],
  ["M9", 376.384, 43.200],
  ["M9", 376.384, 47.200],
  ["M9", 376.384, 51.200],
  ["M9", 364.384, 89.200],
  ["M9", 364.384, 93.200],
  ["M9", 364.384, 97.200],
  ["M9", 364.384, 101.200],
  ["M9", 370.384, 89.200],
  ["M9", 370.384, 93.200],
  ["M9", 370.384, 97.200],
  ["M9", 370.384, 101.200],
  ["M9", 376.384, 89.200],
  ["M9", 376.384, 93.200],
  ["M9", 376.384, 97.200],
  ["M9", 376.384, 101.200],
  ["M9", 414.384, 39.200],
  ["M9", 414.384, 43.200],
  ["M9", 414.384, 47.200],
  ["M9", 414.384, 51.200],
  ["M9", 420.384, 39.200],
  ["M9", 420.384, 43.200],
  ["M9", 420.384, 47.200],
  ["M9", 420.384, 51.200],
  ["M9", 426.384, 39.200],
  ["M9", 426.384, 43.200],
  ["M9", 426.384, 47.200],
  ["M9", 426.384, 51.200],
  ["M9", 414.384, 89.200],
  ["M9", 414.384, 93.200],
  ["M9", 414.384, 97.200],
  ["M9", 414.384, 101.200],
  ["M9", 420.384, 89.200],
  ["M9", 420.384, 93.200],
  ["M9", 420.384, 97.200],
  ["M9", 420.384, 101.200],
  ["M9", 426.384, 89.200],
  ["M9", 426.384, 93.200],
  ["M9", 426.384, 97.200],
  ["M9", 426.384, 101.200],
  ["M9", 464.384, 39.200],
  ["M9", 464.384, 43.200],
  ["M9", 464.384, 47.200],
  ["M9", 464.384, 51.200],
  ["M9", 470.384, 39.200],
  ["M9", 470.384, 43.200],
  ["M9", 470.384, 47.200],
  ["M9", 470.384, 51.200],
  ["M9", 476.384, 39.200],
  ["M9", 476.384, 43.200],
  ["M9", 476.384, 47.200],
  ["M9", 476.384, 51.200],
  ["M9", 464.384, 89.200],
  ["M9", 464.384, 93.200],
  ["M9", 464.384, 97.200],
  ["M9", 464.384, 101.200],
  ["M9", 470.384, 89.200],
  ["M9", 470.384, 93.200],
  ["M9", 470.384, 97.200],
  ["M9", 470.384, 101.200],
  ["M9", 476.384, 89.200],
  ["M9", 476.384, 93.200],
  ["M9", 476.384, 97.200],
  ["M9", 476.384, 101.200],
  ["M9", 514.384, 39.200],
  ["M9", 514.384, 43.200],
  ["M9", 514.384, 47.200],
  ["M9", 514.384, 51.200],
  ["M9", 520.384, 39.200],
  ["M9", 520.384, 43.200],
  ["M9", 520.384, 47.200],
  ["M9", 520.384, 51.200],
  ["M9", 526.384, 39.200],
  ["M9", 526.384, 43.200],
  ["M9", 526.384, 47.200],
  ["M9", 526.384, 51.200],
  ["M9", 514.384, 89.200],
  ["M9", 514.384, 93.200],
  ["M9", 514.384, 97.200],
  ["M9", 514.384, 101.200],
  ["M9", 520.384, 89.200],
  ["M9", 520.384, 93.200],
  ["M9", 520.384, 97.200],
  ["M9", 520.384, 101.200],
  ["M9", 526.384, 89.200],
  ["M9", 526.384, 93.200],
  ["M9", 526.384, 97.200],
  ["M9", 526.384, 101.200],
  ["M9", 564.384, 39.200],
  ["M9", 564.384, 43.200],
  ["M9", 564.384, 47.200],
  ["M9", 564.384, 51.200],
  ["M9", 570.384, 39.200],
  ["M9", 570.384, 43.200],
  ["M9", 570.384, 47.200],
  ["M9", 570.384, 51.200],
  ["M9", 576.384, 39.200],
  ["M9", 576.384, 43.200],
  ["M9", 576.384, 47.200],
  ["M9", 576.384, 51.200],
  ["M9", 564.384, 89.200],
  ["M9", 564.384, 93.200],
  ["M9", 564.384, 97.200],
  ["M9", 564.384, 101.200],
  ["M9", 570.384, 89.200],
  ["M9", 570.384, 93.200],
  ["M9", 570.384, 97.200],
  ["M9", 570.384, 101.200],
  ["M9", 576.384, 89.200],
  ["M9", 576.384, 93.200],
  ["M9", 576.384, 97.200],
  ["M9", 576.384, 101.200],
  ["M9", 614.384, 39.200],
  ["M9", 614.384, 43.200],
  ["M9", 614.384, 47.200],
  ["M9", 614.384, 51.200],
  ["M9", 620.384, 39.200],
  ["M9", 620.384, 43.200],
  ["M9", 620.384, 47.200],
  ["M9", 620.384, 51.200],
  ["M9", 626.384, 39.200],
  ["M9", 626.384, 43.200],
  ["M9", 626.384, 47.200],
  ["M9", 626.384, 51.200],
  ["M9", 614.384, 89.200],
  ["M9", 614.384, 93.200],
  ["M9", 614.384, 97.200],
  ["M9", 614.384, 101.200],
  ["M9", 620.384, 89.200],
  ["M9", 620.384, 93.200],
  ["M9", 620.384, 97.200],
  ["M9", 620.384, 101.200],
  ["M9", 626.384, 89.200],
  ["M9", 626.384, 93.200],
  ["M9", 626.384, 97.200],
  ["M9", 626.384, 101.200],
  ["M9", 664.384, 39.200],
  ["M9", 664.384, 43.200],
  ["M9", 664.384, 47.200],
  ["M9", 664.384, 51.200],
  ["M9", 670.384, 39.200],
  ["M9", 670.384, 43.200],
  ["M9", 670.384, 47.200],
  ["M9", 670.384, 51.200],
  ["M9", 676.384, 39.200],
  ["M9", 676.384, 43.200],
  ["M9", 676.384, 47.200],
  ["M9", 676.384, 51.200],
  ["M9", 664.384, 89.200],
  ["M9", 664.384, 93.200],
  ["M9", 664.384, 97.200],
  ["M9", 664.384, 101.200],
  ["M9", 670.384, 89.200],
  ["M9", 670.384, 93.200],
  ["M9", 670.384, 97.200],
  ["M9", 670.384, 101.200],
  ["M9", 676.384, 89.200],
  ["M9", 676.384, 93.200],
  ["M9", 676.384, 97.200],
  ["M9", 676.384, 101.200],
  ["M9", 714.384, 39.200],
  ["M9", 714.384, 43.200],
  ["M9", 714.384, 47.200],
  ["M9", 714.384, 51.200],
  ["M9", 720.384, 39.200],
  ["M9", 720.384, 43.200],
  ["M9", 720.384, 47.200],
  ["M9", 720.384, 51.200],
  ["M9", 726.384, 39.200],
  ["M9", 726.384, 43.200],
  ["M9", 726.384, 47.200],
  ["M9", 726.384, 51.200],
  ["M9", 714.384, 89.200],
  ["M9", 714.384, 93.200],
  ["M9", 714.384, 97.200],
  ["M9", 714.384, 101.200],
  ["M9", 720.384, 89.200],
  ["M9", 720.384, 93.200],
  ["M9", 720.384, 97.200],
  ["M9", 720.384, 101.200],
  ["M9", 726.384, 89.200],
  ["M9", 726.384, 93.200],
  ["M9", 726.384, 97.200],
  ["M9", 726.384, 101.200],
  ["M9", 764.384, 39.200],
  ["M9", 764.384, 43.200],
  ["M9", 764.384, 47.200],
  ["M9", 764.384, 51.200],
  ["M9", 770.384, 39.200],
  ["M9", 770.384, 43.200],
  ["M9", 770.384, 47.200],
  ["M9", 770.384, 51.200],
  ["M9", 776.384, 39.200],
  ["M9", 776.384, 43.200],
  ["M9", 776.384, 47.200],
  ["M9", 776.384, 51.200],
  ["M9", 764.384, 89.200],
  ["M9", 764.384, 93.200],
  ["M9", 764.384, 97.200],
  ["M9", 764.384, 101.200],
  ["M9", 770.384, 89.200],
  ["M9", 770.384, 93.200],
  ["M9", 770.384, 97.200],
  ["M9", 770.384, 101.200],
  ["M9", 776.384, 89.200],
  ["M9", 776.384, 93.200],
  ["M9", 776.384, 97.200],
  ["M9", 776.384, 101.200],
]
