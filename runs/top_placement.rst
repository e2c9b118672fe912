Top placement and its timing
============================

The first placement of the top on its real RTL (commit 1d8cfd3, with the
placed 24-site tile's views) reached detailed placement in about 20 minutes
at four threads: synthesis 65 s, floorplan 79 s, global placement 303 s,
detailed placement and repair 715 s. The die is 787.2 x 125.8 um. The
channels measure 11.99 um between tiles and between the tile row and the
top's region, and 11.88 um for the link channel (scripts/channels.tcl).
Every SRAM has a bump of each rail within 24.1 um.

Setup at SS with ideal clocks missed by 448 ps over 3,017 endpoints:

======================================================== ========= =========
Path                                                     Slack     Endpoints
======================================================== ========= =========
tile scan_out to the west scan_out pins                  -448 ps   6
u_epoch.state to u_union.queue                           -229 ps   90
u_epoch.state to the valid and counted flags (clear)     -181 ps   2,048
u_parent_ram2 rd_out to u_parent_ram3 addr_in            -145 ps
u_emitter.out_count to the register snapshots            -207 ps   96
result_ready to u_regs.results                           -147 ps   11
APB request data to response_rdata (1,000 ps bound)      -145 ps   4
======================================================== ========= =========

The epoch control decided the grant, cleared 1,024 flags and steered the
union's queue in one cycle, and the find path chained an SRAM read into the
next address. We registered the grant before the union unit takes it, the
flag clear (lookups of the half read clear in that cycle), the early-read
parent word, the counter events and the idle flag, and deepened the union's
queue to four. The APB request data get a bound of two clk periods, which
the handshake proves because the core uses them only after the request has
passed its two-flop synchronizer. At commit 0f0d386 the top placed with
-176 ps and -0.40 ns, and only the chain outputs of tiles 5 to 7 failed. The
internal paths met, the worst by 0.5 ps (u_union.decide to
u_parent_ram3/addr_in). The cost was 58 cycles a window on the throughput
case (586 to 644).

The chain outputs failed because a tile's lockup latch launches half a cycle
late and its output then had over 500 um to go to the west edge. Commit
6235f78 puts each tile's chain pins on the south edge under its tile; the
top's global placement with the new pins (commit 4d658df) reports -58.3 ps
and -1.47 ns, against -271 ps and -3.11 ns before the move; detailed
placement and its repair have not been run on it.

Open: hold at FF misses by 9 to 12 ps into the descriptor RAMs' wd_in before
the clock tree, and the scan_mode net (held by case analysis) is left
unbuffered with a 6 ns slew; both belong to the stages after placement.
