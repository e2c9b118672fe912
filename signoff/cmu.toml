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
# u_desc_ram0.u_macro at (700.75, 43.13): VDD bump 23.8 um, VSS bump 18.6 um
# u_desc_ram1.u_macro at (700.75, 93.34): VDD bump 24.0 um, VSS bump 18.6 um
# u_desc_ram2.u_macro at (806.53, 43.13): VDD bump 22.9 um, VSS bump 24.4 um
# u_desc_ram3.u_macro at (806.53, 93.34): VDD bump 23.1 um, VSS bump 24.4 um
# u_parent_ram0.u_macro at (749.55, 43.13): VDD bump 24.2 um, VSS bump 17.4 um
# u_parent_ram1.u_macro at (749.55, 93.34): VDD bump 24.4 um, VSS bump 17.4 um
# u_parent_ram2.u_macro at (757.91, 43.13): VDD bump 22.9 um, VSS bump 24.4 um
# u_parent_ram3.u_macro at (757.91, 93.34): VDD bump 23.1 um, VSS bump 24.4 um
# worst SRAM centre to bump: 24.4 um
sources.VDD = [
  ["M9", 51.232, 14.200],
  ["M9", 51.232, 18.200],
  ["M9", 51.232, 22.200],
  ["M9", 51.232, 26.200],
  ["M9", 57.232, 14.200],
  ["M9", 57.232, 18.200],
  ["M9", 57.232, 22.200],
  ["M9", 57.232, 26.200],
  ["M9", 63.232, 14.200],
  ["M9", 63.232, 18.200],
  ["M9", 63.232, 22.200],
  ["M9", 63.232, 26.200],
  ["M9", 51.232, 64.200],
  ["M9", 51.232, 68.200],
  ["M9", 51.232, 72.200],
  ["M9", 51.232, 76.200],
  ["M9", 57.232, 64.200],
  ["M9", 57.232, 68.200],
  ["M9", 57.232, 72.200],
  ["M9", 57.232, 76.200],
  ["M9", 63.232, 64.200],
  ["M9", 63.232, 68.200],
  ["M9", 63.232, 72.200],
  ["M9", 63.232, 76.200],
  ["M9", 51.232, 114.200],
  ["M9", 51.232, 118.200],
  ["M9", 51.232, 122.200],
  ["M9", 51.232, 126.200],
  ["M9", 57.232, 114.200],
  ["M9", 57.232, 118.200],
  ["M9", 57.232, 122.200],
  ["M9", 57.232, 126.200],
  ["M9", 63.232, 114.200],
  ["M9", 63.232, 118.200],
  ["M9", 63.232, 122.200],
  ["M9", 63.232, 126.200],
  ["M9", 101.232, 14.200],
  ["M9", 101.232, 18.200],
  ["M9", 101.232, 22.200],
  ["M9", 101.232, 26.200],
  ["M9", 107.232, 14.200],
  ["M9", 107.232, 18.200],
  ["M9", 107.232, 22.200],
  ["M9", 107.232, 26.200],
  ["M9", 113.232, 14.200],
  ["M9", 113.232, 18.200],
  ["M9", 113.232, 22.200],
  ["M9", 113.232, 26.200],
  ["M9", 101.232, 64.200],
  ["M9", 101.232, 68.200],
  ["M9", 101.232, 72.200],
  ["M9", 101.232, 76.200],
  ["M9", 107.232, 64.200],
  ["M9", 107.232, 68.200],
  ["M9", 107.232, 72.200],
  ["M9", 107.232, 76.200],
  ["M9", 113.232, 64.200],
  ["M9", 113.232, 68.200],
  ["M9", 113.232, 72.200],
  ["M9", 113.232, 76.200],
  ["M9", 101.232, 114.200],
  ["M9", 101.232, 118.200],
  ["M9", 101.232, 122.200],
  ["M9", 101.232, 126.200],
  ["M9", 107.232, 114.200],
  ["M9", 107.232, 118.200],
  ["M9", 107.232, 122.200],
  ["M9", 107.232, 126.200],
  ["M9", 113.232, 114.200],
  ["M9", 113.232, 118.200],
  ["M9", 113.232, 122.200],
  ["M9", 113.232, 126.200],
  ["M9", 151.232, 14.200],
  ["M9", 151.232, 18.200],
  ["M9", 151.232, 22.200],
  ["M9", 151.232, 26.200],
  ["M9", 157.232, 14.200],
  ["M9", 157.232, 18.200],
  ["M9", 157.232, 22.200],
  ["M9", 157.232, 26.200],
  ["M9", 163.232, 14.200],
  ["M9", 163.232, 18.200],
  ["M9", 163.232, 22.200],
  ["M9", 163.232, 26.200],
  ["M9", 151.232, 64.200],
  ["M9", 151.232, 68.200],
  ["M9", 151.232, 72.200],
  ["M9", 151.232, 76.200],
  ["M9", 157.232, 64.200],
  ["M9", 157.232, 68.200],
  ["M9", 157.232, 72.200],
  ["M9", 157.232, 76.200],
  ["M9", 163.232, 64.200],
  ["M9", 163.232, 68.200],
  ["M9", 163.232, 72.200],
  ["M9", 163.232, 76.200],
  ["M9", 151.232, 114.200],
  ["M9", 151.232, 118.200],
  ["M9", 151.232, 122.200],
  ["M9", 151.232, 126.200],
  ["M9", 157.232, 114.200],
  ["M9", 157.232, 118.200],
  ["M9", 157.232, 122.200],
  ["M9", 157.232, 126.200],
  ["M9", 163.232, 114.200],
  ["M9", 163.232, 118.200],
  ["M9", 163.232, 122.200],
  ["M9", 163.232, 126.200],
  ["M9", 201.232, 14.200],
  ["M9", 201.232, 18.200],
  ["M9", 201.232, 22.200],
  ["M9", 201.232, 26.200],
  ["M9", 207.232, 14.200],
  ["M9", 207.232, 18.200],
  ["M9", 207.232, 22.200],
  ["M9", 207.232, 26.200],
  ["M9", 213.232, 14.200],
  ["M9", 213.232, 18.200],
  ["M9", 213.232, 22.200],
  ["M9", 213.232, 26.200],
  ["M9", 201.232, 64.200],
  ["M9", 201.232, 68.200],
  ["M9", 201.232, 72.200],
  ["M9", 201.232, 76.200],
  ["M9", 207.232, 64.200],
  ["M9", 207.232, 68.200],
  ["M9", 207.232, 72.200],
  ["M9", 207.232, 76.200],
  ["M9", 213.232, 64.200],
  ["M9", 213.232, 68.200],
  ["M9", 213.232, 72.200],
  ["M9", 213.232, 76.200],
  ["M9", 201.232, 114.200],
  ["M9", 201.232, 118.200],
  ["M9", 201.232, 122.200],
  ["M9", 201.232, 126.200],
  ["M9", 207.232, 114.200],
  ["M9", 207.232, 118.200],
  ["M9", 207.232, 122.200],
  ["M9", 207.232, 126.200],
  ["M9", 213.232, 114.200],
  ["M9", 213.232, 118.200],
  ["M9", 213.232, 122.200],
  ["M9", 213.232, 126.200],
  ["M9", 251.232, 14.200],
  ["M9", 251.232, 18.200],
  ["M9", 251.232, 22.200],
  ["M9", 251.232, 26.200],
  ["M9", 257.232, 14.200],
  ["M9", 257.232, 18.200],
  ["M9", 257.232, 22.200],
  ["M9", 257.232, 26.200],
  ["M9", 263.232, 14.200],
  ["M9", 263.232, 18.200],
  ["M9", 263.232, 22.200],
  ["M9", 263.232, 26.200],
  ["M9", 251.232, 64.200],
  ["M9", 251.232, 68.200],
  ["M9", 251.232, 72.200],
  ["M9", 251.232, 76.200],
  ["M9", 257.232, 64.200],
  ["M9", 257.232, 68.200],
  ["M9", 257.232, 72.200],
  ["M9", 257.232, 76.200],
  ["M9", 263.232, 64.200],
  ["M9", 263.232, 68.200],
  ["M9", 263.232, 72.200],
  ["M9", 263.232, 76.200],
  ["M9", 251.232, 114.200],
  ["M9", 251.232, 118.200],
  ["M9", 251.232, 122.200],
  ["M9", 251.232, 126.200],
  ["M9", 257.232, 114.200],
  ["M9", 257.232, 118.200],
  ["M9", 257.232, 122.200],
  ["M9", 257.232, 126.200],
  ["M9", 263.232, 114.200],
  ["M9", 263.232, 118.200],
  ["M9", 263.232, 122.200],
  ["M9", 263.232, 126.200],
  ["M9", 301.232, 14.200],
  ["M9", 301.232, 18.200],
  ["M9", 301.232, 22.200],
  ["M9", 301.232, 26.200],
  ["M9", 307.232, 14.200],
  ["M9", 307.232, 18.200],
  ["M9", 307.232, 22.200],
  ["M9", 307.232, 26.200],
  ["M9", 313.232, 14.200],
  ["M9", 313.232, 18.200],
  ["M9", 313.232, 22.200],
  ["M9", 313.232, 26.200],
  ["M9", 301.232, 64.200],
  ["M9", 301.232, 68.200],
  ["M9", 301.232, 72.200],
  ["M9", 301.232, 76.200],
  ["M9", 307.232, 64.200],
  ["M9", 307.232, 68.200],
  ["M9", 307.232, 72.200],
  ["M9", 307.232, 76.200],
  ["M9", 313.232, 64.200],
  ["M9", 313.232, 68.200],
  ["M9", 313.232, 72.200],
  ["M9", 313.232, 76.200],
  ["M9", 301.232, 114.200],
  ["M9", 301.232, 118.200],
  ["M9", 301.232, 122.200],
  ["M9", 301.232, 126.200],
  ["M9", 307.232, 114.200],
  ["M9", 307.232, 118.200],
  ["M9", 307.232, 122.200],
  ["M9", 307.232, 126.200],
  ["M9", 313.232, 114.200],
  ["M9", 313.232, 118.200],
  ["M9", 313.232, 122.200],
  ["M9", 313.232, 126.200],
  ["M9", 351.232, 14.200],
  ["M9", 351.232, 18.200],
  ["M9", 351.232, 22.200],
  ["M9", 351.232, 26.200],
  ["M9", 357.232, 14.200],
  ["M9", 357.232, 18.200],
  ["M9", 357.232, 22.200],
  ["M9", 357.232, 26.200],
  ["M9", 363.232, 14.200],
  ["M9", 363.232, 18.200],
  ["M9", 363.232, 22.200],
  ["M9", 363.232, 26.200],
  ["M9", 351.232, 64.200],
  ["M9", 351.232, 68.200],
  ["M9", 351.232, 72.200],
  ["M9", 351.232, 76.200],
  ["M9", 357.232, 64.200],
  ["M9", 357.232, 68.200],
  ["M9", 357.232, 72.200],
  ["M9", 357.232, 76.200],
  ["M9", 363.232, 64.200],
  ["M9", 363.232, 68.200],
  ["M9", 363.232, 72.200],
  ["M9", 363.232, 76.200],
  ["M9", 351.232, 114.200],
  ["M9", 351.232, 118.200],
  ["M9", 351.232, 122.200],
  ["M9", 351.232, 126.200],
  ["M9", 357.232, 114.200],
  ["M9", 357.232, 118.200],
  ["M9", 357.232, 122.200],
  ["M9", 357.232, 126.200],
  ["M9", 363.232, 114.200],
  ["M9", 363.232, 118.200],
  ["M9", 363.232, 122.200],
  ["M9", 363.232, 126.200],
  ["M9", 401.232, 14.200],
  ["M9", 401.232, 18.200],
  ["M9", 401.232, 22.200],
  ["M9", 401.232, 26.200],
  ["M9", 407.232, 14.200],
  ["M9", 407.232, 18.200],
  ["M9", 407.232, 22.200],
  ["M9", 407.232, 26.200],
  ["M9", 413.232, 14.200],
  ["M9", 413.232, 18.200],
  ["M9", 413.232, 22.200],
  ["M9", 413.232, 26.200],
  ["M9", 401.232, 64.200],
  ["M9", 401.232, 68.200],
  ["M9", 401.232, 72.200],
  ["M9", 401.232, 76.200],
  ["M9", 407.232, 64.200],
  ["M9", 407.232, 68.200],
  ["M9", 407.232, 72.200],
  ["M9", 407.232, 76.200],
  ["M9", 413.232, 64.200],
  ["M9", 413.232, 68.200],
  ["M9", 413.232, 72.200],
  ["M9", 413.232, 76.200],
  ["M9", 401.232, 114.200],
  ["M9", 401.232, 118.200],
  ["M9", 401.232, 122.200],
  ["M9", 401.232, 126.200],
  ["M9", 407.232, 114.200],
  ["M9", 407.232, 118.200],
  ["M9", 407.232, 122.200],
  ["M9", 407.232, 126.200],
  ["M9", 413.232, 114.200],
  ["M9", 413.232, 118.200],
  ["M9", 413.232, 122.200],
  ["M9", 413.232, 126.200],
  ["M9", 451.232, 14.200],
  ["M9", 451.232, 18.200],
  ["M9", 451.232, 22.200],
  ["M9", 451.232, 26.200],
  ["M9", 457.232, 14.200],
  ["M9", 457.232, 18.200],
  ["M9", 457.232, 22.200],
  ["M9", 457.232, 26.200],
  ["M9", 463.232, 14.200],
  ["M9", 463.232, 18.200],
  ["M9", 463.232, 22.200],
  ["M9", 463.232, 26.200],
  ["M9", 451.232, 64.200],
  ["M9", 451.232, 68.200],
  ["M9", 451.232, 72.200],
  ["M9", 451.232, 76.200],
  ["M9", 457.232, 64.200],
  ["M9", 457.232, 68.200],
  ["M9", 457.232, 72.200],
  ["M9", 457.232, 76.200],
  ["M9", 463.232, 64.200],
  ["M9", 463.232, 68.200],
  ["M9", 463.232, 72.200],
  ["M9", 463.232, 76.200],
  ["M9", 451.232, 114.200],
  ["M9", 451.232, 118.200],
  ["M9", 451.232, 122.200],
  ["M9", 451.232, 126.200],
  ["M9", 457.232, 114.200],
  ["M9", 457.232, 118.200],
  ["M9", 457.232, 122.200],
  ["M9", 457.232, 126.200],
  ["M9", 463.232, 114.200],
  ["M9", 463.232, 118.200],
  ["M9", 463.232, 122.200],
  ["M9", 463.232, 126.200],
  ["M9", 501.232, 14.200],
  ["M9", 501.232, 18.200],
  ["M9", 501.232, 22.200],
  ["M9", 501.232, 26.200],
  ["M9", 507.232, 14.200],
  ["M9", 507.232, 18.200],
  ["M9", 507.232, 22.200],
  ["M9", 507.232, 26.200],
  ["M9", 513.232, 14.200],
  ["M9", 513.232, 18.200],
  ["M9", 513.232, 22.200],
  ["M9", 513.232, 26.200],
  ["M9", 501.232, 64.200],
  ["M9", 501.232, 68.200],
  ["M9", 501.232, 72.200],
  ["M9", 501.232, 76.200],
  ["M9", 507.232, 64.200],
  ["M9", 507.232, 68.200],
  ["M9", 507.232, 72.200],
  ["M9", 507.232, 76.200],
  ["M9", 513.232, 64.200],
  ["M9", 513.232, 68.200],
  ["M9", 513.232, 72.200],
  ["M9", 513.232, 76.200],
  ["M9", 501.232, 114.200],
  ["M9", 501.232, 118.200],
  ["M9", 501.232, 122.200],
  ["M9", 501.232, 126.200],
  ["M9", 507.232, 114.200],
  ["M9", 507.232, 118.200],
  ["M9", 507.232, 122.200],
  ["M9", 507.232, 126.200],
  ["M9", 513.232, 114.200],
  ["M9", 513.232, 118.200],
  ["M9", 513.232, 122.200],
  ["M9", 513.232, 126.200],
  ["M9", 551.232, 14.200],
  ["M9", 551.232, 18.200],
  ["M9", 551.232, 22.200],
  ["M9", 551.232, 26.200],
  ["M9", 557.232, 14.200],
  ["M9", 557.232, 18.200],
  ["M9", 557.232, 22.200],
  ["M9", 557.232, 26.200],
  ["M9", 563.232, 14.200],
  ["M9", 563.232, 18.200],
  ["M9", 563.232, 22.200],
  ["M9", 563.232, 26.200],
  ["M9", 551.232, 64.200],
  ["M9", 551.232, 68.200],
  ["M9", 551.232, 72.200],
  ["M9", 551.232, 76.200],
  ["M9", 557.232, 64.200],
  ["M9", 557.232, 68.200],
  ["M9", 557.232, 72.200],
  ["M9", 557.232, 76.200],
  ["M9", 563.232, 64.200],
  ["M9", 563.232, 68.200],
  ["M9", 563.232, 72.200],
  ["M9", 563.232, 76.200],
  ["M9", 551.232, 114.200],
  ["M9", 551.232, 118.200],
  ["M9", 551.232, 122.200],
  ["M9", 551.232, 126.200],
  ["M9", 557.232, 114.200],
  ["M9", 557.232, 118.200],
  ["M9", 557.232, 122.200],
  ["M9", 557.232, 126.200],
  ["M9", 563.232, 114.200],
  ["M9", 563.232, 118.200],
  ["M9", 563.232, 122.200],
  ["M9", 563.232, 126.200],
  ["M9", 601.232, 14.200],
  ["M9", 601.232, 18.200],
  ["M9", 601.232, 22.200],
  ["M9", 601.232, 26.200],
  ["M9", 607.232, 14.200],
  ["M9", 607.232, 18.200],
  ["M9", 607.232, 22.200],
  ["M9", 607.232, 26.200],
  ["M9", 613.232, 14.200],
  ["M9", 613.232, 18.200],
  ["M9", 613.232, 22.200],
  ["M9", 613.232, 26.200],
  ["M9", 601.232, 64.200],
  ["M9", 601.232, 68.200],
  ["M9", 601.232, 72.200],
  ["M9", 601.232, 76.200],
  ["M9", 607.232, 64.200],
  ["M9", 607.232, 68.200],
  ["M9", 607.232, 72.200],
  ["M9", 607.232, 76.200],
  ["M9", 613.232, 64.200],
  ["M9", 613.232, 68.200],
  ["M9", 613.232, 72.200],
  ["M9", 613.232, 76.200],
  ["M9", 601.232, 114.200],
  ["M9", 601.232, 118.200],
  ["M9", 601.232, 122.200],
  ["M9", 601.232, 126.200],
  ["M9", 607.232, 114.200],
  ["M9", 607.232, 118.200],
  ["M9", 607.232, 122.200],
  ["M9", 607.232, 126.200],
  ["M9", 613.232, 114.200],
  ["M9", 613.232, 118.200],
  ["M9", 613.232, 122.200],
  ["M9", 613.232, 126.200],
  ["M9", 651.232, 14.200],
  ["M9", 651.232, 18.200],
  ["M9", 651.232, 22.200],
  ["M9", 651.232, 26.200],
  ["M9", 657.232, 14.200],
  ["M9", 657.232, 18.200],
  ["M9", 657.232, 22.200],
  ["M9", 657.232, 26.200],
  ["M9", 663.232, 14.200],
  ["M9", 663.232, 18.200],
  ["M9", 663.232, 22.200],
  ["M9", 663.232, 26.200],
  ["M9", 651.232, 64.200],
  ["M9", 651.232, 68.200],
  ["M9", 651.232, 72.200],
  ["M9", 651.232, 76.200],
  ["M9", 657.232, 64.200],
  ["M9", 657.232, 68.200],
  ["M9", 657.232, 72.200],
  ["M9", 657.232, 76.200],
  ["M9", 663.232, 64.200],
  ["M9", 663.232, 68.200],
  ["M9", 663.232, 72.200],
  ["M9", 663.232, 76.200],
  ["M9", 651.232, 114.200],
  ["M9", 651.232, 118.200],
  ["M9", 651.232, 122.200],
  ["M9", 651.232, 126.200],
  ["M9", 657.232, 114.200],
  ["M9", 657.232, 118.200],
  ["M9", 657.232, 122.200],
  ["M9", 657.232, 126.200],
  ["M9", 663.232, 114.200],
  ["M9", 663.232, 118.200],
  ["M9", 663.232, 122.200],
  ["M9", 663.232, 126.200],
  ["M9", 701.232, 14.200],
  ["M9", 701.232, 18.200],
  ["M9", 701.232, 22.200],
  ["M9", 701.232, 26.200],
  ["M9", 707.232, 14.200],
  ["M9", 707.232, 18.200],
  ["M9", 707.232, 22.200],
  ["M9", 707.232, 26.200],
  ["M9", 713.232, 14.200],
  ["M9", 713.232, 18.200],
  ["M9", 713.232, 22.200],
  ["M9", 713.232, 26.200],
  ["M9", 701.232, 64.200],
  ["M9", 701.232, 68.200],
  ["M9", 701.232, 72.200],
  ["M9", 701.232, 76.200],
  ["M9", 707.232, 64.200],
  ["M9", 707.232, 68.200],
  ["M9", 707.232, 72.200],
  ["M9", 707.232, 76.200],
  ["M9", 713.232, 64.200],
  ["M9", 713.232, 68.200],
  ["M9", 713.232, 72.200],
  ["M9", 713.232, 76.200],
  ["M9", 701.232, 114.200],
  ["M9", 701.232, 118.200],
  ["M9", 701.232, 122.200],
  ["M9", 701.232, 126.200],
  ["M9", 707.232, 114.200],
  ["M9", 707.232, 118.200],
  ["M9", 707.232, 122.200],
  ["M9", 707.232, 126.200],
  ["M9", 713.232, 114.200],
  ["M9", 713.232, 118.200],
  ["M9", 713.232, 122.200],
  ["M9", 713.232, 126.200],
  ["M9", 751.232, 14.200],
  ["M9", 751.232, 18.200],
  ["M9", 751.232, 22.200],
  ["M9", 751.232, 26.200],
  ["M9", 757.232, 14.200],
  ["M9", 757.232, 18.200],
  ["M9", 757.232, 22.200],
  ["M9", 757.232, 26.200],
  ["M9", 763.232, 14.200],
  ["M9", 763.232, 18.200],
  ["M9", 763.232, 22.200],
  ["M9", 763.232, 26.200],
  ["M9", 751.232, 64.200],
  ["M9", 751.232, 68.200],
  ["M9", 751.232, 72.200],
  ["M9", 751.232, 76.200],
  ["M9", 757.232, 64.200],
  ["M9", 757.232, 68.200],
  ["M9", 757.232, 72.200],
  ["M9", 757.232, 76.200],
  ["M9", 763.232, 64.200],
  ["M9", 763.232, 68.200],
  ["M9", 763.232, 72.200],
  ["M9", 763.232, 76.200],
  ["M9", 751.232, 114.200],
  ["M9", 751.232, 118.200],
  ["M9", 751.232, 122.200],
  ["M9", 751.232, 126.200],
  ["M9", 757.232, 114.200],
  ["M9", 757.232, 118.200],
  ["M9", 757.232, 122.200],
  ["M9", 757.232, 126.200],
  ["M9", 763.232, 114.200],
  ["M9", 763.232, 118.200],
  ["M9", 763.232, 122.200],
  ["M9", 763.232, 126.200],
  ["M9", 801.232, 14.200],
  ["M9", 801.232, 18.200],
  ["M9", 801.232, 22.200],
  ["M9", 801.232, 26.200],
  ["M9", 807.232, 14.200],
  ["M9", 807.232, 18.200],
  ["M9", 807.232, 22.200],
  ["M9", 807.232, 26.200],
  ["M9", 813.232, 14.200],
  ["M9", 813.232, 18.200],
  ["M9", 813.232, 22.200],
  ["M9", 813.232, 26.200],
  ["M9", 801.232, 64.200],
  ["M9", 801.232, 68.200],
  ["M9", 801.232, 72.200],
  ["M9", 801.232, 76.200],
  ["M9", 807.232, 64.200],
  ["M9", 807.232, 68.200],
  ["M9", 807.232, 72.200],
  ["M9", 807.232, 76.200],
  ["M9", 813.232, 64.200],
  ["M9", 813.232, 68.200],
  ["M9", 813.232, 72.200],
  ["M9", 813.232, 76.200],
  ["M9", 801.232, 114.200],
  ["M9", 801.232, 118.200],
  ["M9", 801.232, 122.200],
  ["M9", 801.232, 126.200],
  ["M9", 807.232, 114.200],
  ["M9", 807.232, 118.200],
  ["M9", 807.232, 122.200],
  ["M9", 807.232, 126.200],
  ["M9", 813.232, 114.200],
  ["M9", 813.232, 118.200],
  ["M9", 813.232, 122.200],
  ["M9", 813.232, 126.200],
]
sources.VSS = [
  ["M9", 26.232, 39.200],
  ["M9", 26.232, 43.200],
  ["M9", 26.232, 47.200],
  ["M9", 26.232, 51.200],
  ["M9", 32.232, 39.200],
  ["M9", 32.232, 43.200],
  ["M9", 32.232, 47.200],
  ["M9", 32.232, 51.200],
  ["M9", 38.232, 39.200],
  ["M9", 38.232, 43.200],
  ["M9", 38.232, 47.200],
  ["M9", 38.232, 51.200],
  ["M9", 26.232, 89.200],
  ["M9", 26.232, 93.200],
  ["M9", 26.232, 97.200],
  ["M9", 26.232, 101.200],
  ["M9", 32.232, 89.200],
  ["M9", 32.232, 93.200],
  ["M9", 32.232, 97.200],
  ["M9", 32.232, 101.200],
  ["M9", 38.232, 89.200],
  ["M9", 38.232, 93.200],
  ["M9", 38.232, 97.200],
  ["M9", 38.232, 101.200],
  ["M9", 76.232, 39.200],
  ["M9", 76.232, 43.200],
  ["M9", 76.232, 47.200],
  ["M9", 76.232, 51.200],
  ["M9", 82.232, 39.200],
  ["M9", 82.232, 43.200],
  ["M9", 82.232, 47.200],
  ["M9", 82.232, 51.200],
  ["M9", 88.232, 39.200],
  ["M9", 88.232, 43.200],
  ["M9", 88.232, 47.200],
  ["M9", 88.232, 51.200],
  ["M9", 76.232, 89.200],
  ["M9", 76.232, 93.200],
  ["M9", 76.232, 97.200],
  ["M9", 76.232, 101.200],
  ["M9", 82.232, 89.200],
  ["M9", 82.232, 93.200],
  ["M9", 82.232, 97.200],
  ["M9", 82.232, 101.200],
  ["M9", 88.232, 89.200],
  ["M9", 88.232, 93.200],
  ["M9", 88.232, 97.200],
  ["M9", 88.232, 101.200],
  ["M9", 126.232, 39.200],
  ["M9", 126.232, 43.200],
  ["M9", 126.232, 47.200],
  ["M9", 126.232, 51.200],
  ["M9", 132.232, 39.200],
  ["M9", 132.232, 43.200],
  ["M9", 132.232, 47.200],
  ["M9", 132.232, 51.200],
  ["M9", 138.232, 39.200],
  ["M9", 138.232, 43.200],
  ["M9", 138.232, 47.200],
  ["M9", 138.232, 51.200],
  ["M9", 126.232, 89.200],
  ["M9", 126.232, 93.200],
  ["M9", 126.232, 97.200],
  ["M9", 126.232, 101.200],
  ["M9", 132.232, 89.200],
  ["M9", 132.232, 93.200],
  ["M9", 132.232, 97.200],
  ["M9", 132.232, 101.200],
  ["M9", 138.232, 89.200],
  ["M9", 138.232, 93.200],
  ["M9", 138.232, 97.200],
  ["M9", 138.232, 101.200],
  ["M9", 176.232, 39.200],
  ["M9", 176.232, 43.200],
  ["M9", 176.232, 47.200],
  ["M9", 176.232, 51.200],
  ["M9", 182.232, 39.200],
  ["M9", 182.232, 43.200],
  ["M9", 182.232, 47.200],
  ["M9", 182.232, 51.200],
  ["M9", 188.232, 39.200],
  ["M9", 188.232, 43.200],
  ["M9", 188.232, 47.200],
  ["M9", 188.232, 51.200],
  ["M9", 176.232, 89.200],
  ["M9", 176.232, 93.200],
  ["M9", 176.232, 97.200],
  ["M9", 176.232, 101.200],
  ["M9", 182.232, 89.200],
  ["M9", 182.232, 93.200],
  ["M9", 182.232, 97.200],
  ["M9", 182.232, 101.200],
  ["M9", 188.232, 89.200],
  ["M9", 188.232, 93.200],
  ["M9", 188.232, 97.200],
  ["M9", 188.232, 101.200],
  ["M9", 226.232, 39.200],
  ["M9", 226.232, 43.200],
  ["M9", 226.232, 47.200],
  ["M9", 226.232, 51.200],
  ["M9", 232.232, 39.200],
  ["M9", 232.232, 43.200],
  ["M9", 232.232, 47.200],
  ["M9", 232.232, 51.200],
  ["M9", 238.232, 39.200],
  ["M9", 238.232, 43.200],
  ["M9", 238.232, 47.200],
  ["M9", 238.232, 51.200],
  ["M9", 226.232, 89.200],
  ["M9", 226.232, 93.200],
  ["M9", 226.232, 97.200],
  ["M9", 226.232, 101.200],
  ["M9", 232.232, 89.200],
  ["M9", 232.232, 93.200],
  ["M9", 232.232, 97.200],
  ["M9", 232.232, 101.200],
  ["M9", 238.232, 89.200],
  ["M9", 238.232, 93.200],
  ["M9", 238.232, 97.200],
  ["M9", 238.232, 101.200],
  ["M9", 276.232, 39.200],
  ["M9", 276.232, 43.200],
  ["M9", 276.232, 47.200],
  ["M9", 276.232, 51.200],
  ["M9", 282.232, 39.200],
  ["M9", 282.232, 43.200],
  ["M9", 282.232, 47.200],
  ["M9", 282.232, 51.200],
  ["M9", 288.232, 39.200],
  ["M9", 288.232, 43.200],
  ["M9", 288.232, 47.200],
  ["M9", 288.232, 51.200],
  ["M9", 276.232, 89.200],
  ["M9", 276.232, 93.200],
  ["M9", 276.232, 97.200],
  ["M9", 276.232, 101.200],
  ["M9", 282.232, 89.200],
  ["M9", 282.232, 93.200],
  ["M9", 282.232, 97.200],
  ["M9", 282.232, 101.200],
  ["M9", 288.232, 89.200],
  ["M9", 288.232, 93.200],
  ["M9", 288.232, 97.200],
  ["M9", 288.232, 101.200],
  ["M9", 326.232, 39.200],
  ["M9", 326.232, 43.200],
  ["M9", 326.232, 47.200],
  ["M9", 326.232, 51.200],
  ["M9", 332.232, 39.200],
  ["M9", 332.232, 43.200],
  ["M9", 332.232, 47.200],
  ["M9", 332.232, 51.200],
  ["M9", 338.232, 39.200],
  ["M9", 338.232, 43.200],
  ["M9", 338.232, 47.200],
  ["M9", 338.232, 51.200],
  ["M9", 326.232, 89.200],
  ["M9", 326.232, 93.200],
  ["M9", 326.232, 97.200],
  ["M9", 326.232, 101.200],
  ["M9", 332.232, 89.200],
  ["M9", 332.232, 93.200],
  ["M9", 332.232, 97.200],
  ["M9", 332.232, 101.200],
  ["M9", 338.232, 89.200],
  ["M9", 338.232, 93.200],
  ["M9", 338.232, 97.200],
  ["M9", 338.232, 101.200],
  ["M9", 376.232, 39.200],
  ["M9", 376.232, 43.200],
  ["M9", 376.232, 47.200],
  ["M9", 376.232, 51.200],
  ["M9", 382.232, 39.200],
  ["M9", 382.232, 43.200],
  ["M9", 382.232, 47.200],
  ["M9", 382.232, 51.200],
  ["M9", 388.232, 39.200],
  ["M9", 388.232, 43.200],
  ["M9", 388.232, 47.200],
  ["M9", 388.232, 51.200],
  ["M9", 376.232, 89.200],
  ["M9", 376.232, 93.200],
  ["M9", 376.232, 97.200],
  ["M9", 376.232, 101.200],
  ["M9", 382.232, 89.200],
  ["M9", 382.232, 93.200],
  ["M9", 382.232, 97.200],
  ["M9", 382.232, 101.200],
  ["M9", 388.232, 89.200],
  ["M9", 388.232, 93.200],
  ["M9", 388.232, 97.200],
  ["M9", 388.232, 101.200],
  ["M9", 426.232, 39.200],
  ["M9", 426.232, 43.200],
  ["M9", 426.232, 47.200],
  ["M9", 426.232, 51.200],
  ["M9", 432.232, 39.200],
  ["M9", 432.232, 43.200],
  ["M9", 432.232, 47.200],
  ["M9", 432.232, 51.200],
  ["M9", 438.232, 39.200],
  ["M9", 438.232, 43.200],
  ["M9", 438.232, 47.200],
  ["M9", 438.232, 51.200],
  ["M9", 426.232, 89.200],
  ["M9", 426.232, 93.200],
  ["M9", 426.232, 97.200],
  ["M9", 426.232, 101.200],
  ["M9", 432.232, 89.200],
  ["M9", 432.232, 93.200],
  ["M9", 432.232, 97.200],
  ["M9", 432.232, 101.200],
  ["M9", 438.232, 89.200],
  ["M9", 438.232, 93.200],
  ["M9", 438.232, 97.200],
  ["M9", 438.232, 101.200],
  ["M9", 476.232, 39.200],
  ["M9", 476.232, 43.200],
  ["M9", 476.232, 47.200],
  ["M9", 476.232, 51.200],
  ["M9", 482.232, 39.200],
  ["M9", 482.232, 43.200],
  ["M9", 482.232, 47.200],
  ["M9", 482.232, 51.200],
  ["M9", 488.232, 39.200],
  ["M9", 488.232, 43.200],
  ["M9", 488.232, 47.200],
  ["M9", 488.232, 51.200],
  ["M9", 476.232, 89.200],
  ["M9", 476.232, 93.200],
  ["M9", 476.232, 97.200],
  ["M9", 476.232, 101.200],
  ["M9", 482.232, 89.200],
  ["M9", 482.232, 93.200],
  ["M9", 482.232, 97.200],
  ["M9", 482.232, 101.200],
  ["M9", 488.232, 89.200],
  ["M9", 488.232, 93.200],
  ["M9", 488.232, 97.200],
  ["M9", 488.232, 101.200],
  ["M9", 526.232, 39.200],
  ["M9", 526.232, 43.200],
  ["M9", 526.232, 47.200],
  ["M9", 526.232, 51.200],
  ["M9", 532.232, 39.200],
  ["M9", 532.232, 43.200],
  ["M9", 532.232, 47.200],
  ["M9", 532.232, 51.200],
  ["M9", 538.232, 39.200],
  ["M9", 538.232, 43.200],
  ["M9", 538.232, 47.200],
  ["M9", 538.232, 51.200],
  ["M9", 526.232, 89.200],
  ["M9", 526.232, 93.200],
  ["M9", 526.232, 97.200],
  ["M9", 526.232, 101.200],
  ["M9", 532.232, 89.200],
  ["M9", 532.232, 93.200],
  ["M9", 532.232, 97.200],
  ["M9", 532.232, 101.200],
  ["M9", 538.232, 89.200],
  ["M9", 538.232, 93.200],
  ["M9", 538.232, 97.200],
  ["M9", 538.232, 101.200],
  ["M9", 576.232, 39.200],
  ["M9", 576.232, 43.200],
  ["M9", 576.232, 47.200],
  ["M9", 576.232, 51.200],
  ["M9", 582.232, 39.200],
  ["M9", 582.232, 43.200],
  ["M9", 582.232, 47.200],
  ["M9", 582.232, 51.200],
  ["M9", 588.232, 39.200],
  ["M9", 588.232, 43.200],
  ["M9", 588.232, 47.200],
  ["M9", 588.232, 51.200],
  ["M9", 576.232, 89.200],
  ["M9", 576.232, 93.200],
  ["M9", 576.232, 97.200],
  ["M9", 576.232, 101.200],
  ["M9", 582.232, 89.200],
  ["M9", 582.232, 93.200],
  ["M9", 582.232, 97.200],
  ["M9", 582.232, 101.200],
  ["M9", 588.232, 89.200],
  ["M9", 588.232, 93.200],
  ["M9", 588.232, 97.200],
  ["M9", 588.232, 101.200],
  ["M9", 626.232, 39.200],
  ["M9", 626.232, 43.200],
  ["M9", 626.232, 47.200],
  ["M9", 626.232, 51.200],
  ["M9", 632.232, 39.200],
  ["M9", 632.232, 43.200],
  ["M9", 632.232, 47.200],
  ["M9", 632.232, 51.200],
  ["M9", 638.232, 39.200],
  ["M9", 638.232, 43.200],
  ["M9", 638.232, 47.200],
  ["M9", 638.232, 51.200],
  ["M9", 626.232, 89.200],
  ["M9", 626.232, 93.200],
  ["M9", 626.232, 97.200],
  ["M9", 626.232, 101.200],
  ["M9", 632.232, 89.200],
  ["M9", 632.232, 93.200],
  ["M9", 632.232, 97.200],
  ["M9", 632.232, 101.200],
  ["M9", 638.232, 89.200],
  ["M9", 638.232, 93.200],
  ["M9", 638.232, 97.200],
  ["M9", 638.232, 101.200],
  ["M9", 676.232, 39.200],
  ["M9", 676.232, 43.200],
  ["M9", 676.232, 47.200],
  ["M9", 676.232, 51.200],
  ["M9", 682.232, 39.200],
  ["M9", 682.232, 43.200],
  ["M9", 682.232, 47.200],
  ["M9", 682.232, 51.200],
  ["M9", 688.232, 39.200],
  ["M9", 688.232, 43.200],
  ["M9", 688.232, 47.200],
  ["M9", 688.232, 51.200],
  ["M9", 676.232, 89.200],
  ["M9", 676.232, 93.200],
  ["M9", 676.232, 97.200],
  ["M9", 676.232, 101.200],
  ["M9", 682.232, 89.200],
  ["M9", 682.232, 93.200],
  ["M9", 682.232, 97.200],
  ["M9", 682.232, 101.200],
  ["M9", 688.232, 89.200],
  ["M9", 688.232, 93.200],
  ["M9", 688.232, 97.200],
  ["M9", 688.232, 101.200],
  ["M9", 726.232, 39.200],
  ["M9", 726.232, 43.200],
  ["M9", 726.232, 47.200],
  ["M9", 726.232, 51.200],
  ["M9", 732.232, 39.200],
  ["M9", 732.232, 43.200],
  ["M9", 732.232, 47.200],
  ["M9", 732.232, 51.200],
  ["M9", 738.232, 39.200],
  ["M9", 738.232, 43.200],
  ["M9", 738.232, 47.200],
  ["M9", 738.232, 51.200],
  ["M9", 726.232, 89.200],
  ["M9", 726.232, 93.200],
  ["M9", 726.232, 97.200],
  ["M9", 726.232, 101.200],
  ["M9", 732.232, 89.200],
  ["M9", 732.232, 93.200],
  ["M9", 732.232, 97.200],
  ["M9", 732.232, 101.200],
  ["M9", 738.232, 89.200],
  ["M9", 738.232, 93.200],
  ["M9", 738.232, 97.200],
  ["M9", 738.232, 101.200],
  ["M9", 776.232, 39.200],
  ["M9", 776.232, 43.200],
  ["M9", 776.232, 47.200],
  ["M9", 776.232, 51.200],
  ["M9", 782.232, 39.200],
  ["M9", 782.232, 43.200],
  ["M9", 782.232, 47.200],
  ["M9", 782.232, 51.200],
  ["M9", 788.232, 39.200],
  ["M9", 788.232, 43.200],
  ["M9", 788.232, 47.200],
  ["M9", 788.232, 51.200],
  ["M9", 776.232, 89.200],
  ["M9", 776.232, 93.200],
  ["M9", 776.232, 97.200],
  ["M9", 776.232, 101.200],
  ["M9", 782.232, 89.200],
  ["M9", 782.232, 93.200],
  ["M9", 782.232, 97.200],
  ["M9", 782.232, 101.200],
  ["M9", 788.232, 89.200],
  ["M9", 788.232, 93.200],
  ["M9", 788.232, 97.200],
  ["M9", 788.232, 101.200],
]
