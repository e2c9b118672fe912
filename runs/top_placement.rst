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

Placement of the rate RTL
-------------------------

The rate work (descriptors written at the decision, the emitter's find
table, hops and shortening in the union unit) was merged with the stop at a
window boundary in b89be78. We placed it with the views of the stop RTL's
first tile layout, ``make LEVEL=cmu TILE_VIEWS=... place`` at three
threads. That tile was 74.736 um wide, before the tile's flow held its
frozen outline again (74.52 um), and with it the 36.048 um logic columns put
the pins of ``u_parent_ram0`` on an M5 track and the floorplan stopped, so
these runs widened the columns to 36.264 um in a trial file. That width was
not kept, since the frozen outline restores the committed floorplan. Every
run below used the wider floorplan and read its paths with ``report_checks``
on 3_place.odb, with ideal clocks::

    -179.3 u_union.entry_root[0] -> u_union.entry_root[1]
    -177.4 unit_windows[1] -> unit_windows[6]
    -167.0 u_union.label_node -> u_union.apply_evict_root
    -154.3 u_union.hop_node -> u_parent_ram2 addr_in

Three cones set these. A side that followed a link compared ``hop_node``
with the sixteen entries behind the read grant, so a read's address waited
for four buffer levels, the comparators and the grant (hop_hit ready at
500 ps, address at 1,074 ps). The round-robin victim excluded the entries
that the head hits, which put the prefix OR behind the head's comparators,
although the victim is only used when neither side hits. And the unit's
window count, which the stop added, compared itself with all eight tiles'
reports and stepped in the same cycle, crossing the tile row twice.

The fixes keep every decision in its cycle. The hop lookup compares the
read data with the entries as they come back and registers the sixteen
matches, and in the next cycle an entry written by the last decision is
compared with that decision's parent instead. The victim comes from the
valid, dirty and mask flops. Each cut registers whether its tile leads the
count by at least one and by at least two windows, and a count that has
just stepped takes the second. The idle terms are registered at their
sources, so STATUS.IDLE rises one cycle later, and the tiles' flags wait as
long. The bench figures stayed the same in every run.

======================================= ======== ========== ========= ==========
Run                                     Setup    TNS        Instances Adopted
======================================= ======== ========== ========= ==========
b89be78, columns of 36.264 um           -179.3   -111.07 ns 50,501    --
hop lookup, victim, idle (f88aec6)      -139.5   -1.65 ns   50,648    yes
  and grant chosen late, per-side nodes -119.0   -68.82 ns  51,599    no
window count, shortening (268cce5)      -43.0    -0.82 ns   50,563    yes
  and victim picked a cycle ahead       -54.9    -0.65 ns   51,016    no
  and victim ahead, grant chosen late   -158.9   -73.33 ns  51,415    no
  and grant chosen late, hop nodes      -100.9   -11.93 ns  50,888    no
======================================= ======== ========== ========= ==========

The trials that were not adopted moved no decision either (same bench
figures). Choosing the grant late, between the oldest waiting side of each
lane and the hop sides, takes the grant chain off the hop lookup, but in
all three runs the placement got worse elsewhere (the queue head into new
sides at -100.9 ps, the reset into the window-count flops at -158.9 ps, the
head's node into the entries' valid and dirty flags at -100.9 ps). Picking
the first two victims a cycle ahead moved the miss to the round-robin mask
and the evicted root. With runs this far apart on small changes, we kept
the changes that remove logic from a path.

On 268cce5 the worst paths are wire-bound::

    -43.0 u_union.enter_root -> u_union.side[0]   (queue head through the
                                                   window and entry lookups)
    -31.0 arbiter pick -> granted_record[23]      (300 ps of buffers east)
    -18.4 u_union.root_node -> u_union.entry_root (head's node through
                                                   the entry lookup)

The queue head's root feeds the window, entry and fire comparators and
every slot's side registers, and its buffers alone take about 310 ps. Only
placement was run. The clock tree, routing and hold were not run on this
RTL. Note that the throughput run measures 277 cycles a window on b89be78
and on every commit here, against its bound of 267, and the spanning run
310. These runs had the round-robin arbiter; the fixed order merged in
756afd2 (267 and 314 cycles) was not placed, and its RTL with these two
changes is what the top's next layout starts from.
