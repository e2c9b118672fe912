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

Placement density of the top
----------------------------

We placed the RTL of 660ce59 (fixed-order arbiter) with the frozen tile's
views (74.52 um outline) and the committed floorplan, whose 36.048 um
logic columns now pass the floorplan stage. It placed far worse than the
last trial, with -127.7 ps and -90.32 ns over 2,675 endpoints::

    -127.7 u_union.enter_root -> u_union.side[0]
    -117.6 core_reset_n -> u_epoch.closed[0][0]
    -117.4 u_union.hop_match[22] -> u_parent_ram2 addr_in[5]
     -78.5 core_reset_n -> u_emitter.member[0]
     -46.5 g_link[1] head_valid -> granted_record[31]

At a density of 0.60 the top's region does not hold the union unit.
Global placement spread its registers into the link channel as far as
x = 492 um, 200 um west of the region and under tile 5, and the granted
record's registers stood anywhere from x = 448 to 729 um, between the
link heads (x = 206 to 400 um) and the unit. Every group above is wire-bound. The arbiter's path, for
example, spends 300 ps in the pick next to the link heads and another
200 ps in four buffers on its way east to the granted record. At 0.70
the unit stays east of x = 606 um and setup is met at SS.

The arbiter's decisions cannot move to an earlier cycle without a change
in a unit next to it. Computing the pick a cycle ahead needs the link
heads' next state, which the link receiver does not give out. A second
register level on the record needs room in the union unit's queue for two
records in flight, while its ready leaves room for one. So we tried two
record selects that keep the decision in its cycle, and neither was kept.
The first makes the pick of the oldest window's links and the pick over
all links side by side, and chooses between their records last. The
second selects the records through trees of two-way selects, which take
the link requests directly. A SAT miter in Yosys proved both equal to the
committed arbiter (grants always, records whenever a link requests), and
both left the bench figures as they were (267 and 314 cycles, 172 and
193 at 16 sites). Their arbiter paths came out no better than those of
the committed arbiter once the density was changed, while the tree cost
1,020 cells at synthesis.

A region that held the union unit's registers east of x = 668.6 um (an
inclusive region at 0.70) stopped global placement with a segmentation
fault in its first timing-driven iteration, so it was not judged.

The core reset register was then moved 100 um east of the die's centre
(``core_reset_offset``). It is placed after global placement, so that run
shares its global placement with the run of cbb7b74 and differs only in
the reset's tree and the repair. In the runs at 0.65 and above without the
move, the reset's worst path had only +2.0 to +15.8 ps, into the emitter
or the epoch control, because it ran 300 um from the register to the
region and then through their logic. The tiles' reset pins had 130 to
420 ps to spare in the two of those runs where we read them. With the
move the reset's worst path is +28.2 ps (into u_epoch.closed), the tiles'
reset pins keep at least 282 ps, and timing repair starts from -53.2 ps
on 107 endpoints instead of -121.3 ps on 1,651.

Every run below is the place stage at one thread, read with
``report_checks`` on 3_place.odb at SS with ideal clocks. "Start" is the
worst slack before timing repair, and "Arbiter" is the worst path into
the granted registers.

============================== ======= ======== ======= ========= ======== ========= =======
Run                            Density Start    Setup   TNS       Arbiter  Instances Adopted
============================== ======= ======== ======= ========= ======== ========= =======
660ce59 (three threads)        0.60    -325.2   -127.7  -90.32 ns -46.5    61,438    --
side-by-side picks             0.60    -307.8   -27.5   -5.30 ns  +6.2     61,357    no
660ce59                        0.65    -104.1   +3.4    0         +4.8     60,577    --
side-by-side picks             0.65    -147.5   +0.9    0         +2.2     60,348    no
select trees                   0.65    -119.7   +1.7    0         +5.4     61,528    no
660ce59 (cbb7b74)              0.70    -121.3   +2.5    0         +53.2    59,748    yes
and the reset 100 um east      0.70    -53.2    +5.2    0         +8.7     59,737    yes
side-by-side picks             0.70    -135.7   +2.3    0         +36.2    59,823    no
select trees                   0.70    -69.3    +2.8    0         +43.4    60,951    no
select trees                   0.75    -112.2   +2.7    0         +12.1    60,696    no
============================== ======= ======== ======= ========= ======== ========= =======

Timing repair stops at zero slack, so the final figures show only that it
closed every path. The start figures and the repair's time (853 s at
0.60, 88 to 181 s above) show how far each placement was from closure.
Densities of 0.65 and 0.70 met setup with all three arbiters, and 0.75
with the select trees, so 0.70 is committed, in the middle of that range.
On the adopted run the worst paths are the queue head of the union unit
into its sides (+5.2 ps), the arbiter's record (+8.7 ps, from the head of
link 1) and the descriptor RAMs' data into the emitter's members
(+9.6 ps). The arbiter's path moved by 45 ps between the two adopted runs,
although their global placements are the same, so its margin is only what the
repair leaves and is not settled.

The committed flow of f2aa4f2, placed again from synthesis at three
threads, gave the same figures as its run at one thread (+5.2 ps, TNS 0,
59,737 instances, 50,494 cells at synthesis as before). Hold at FF with
ideal clocks reads +1.8 ps, and one repair buffer's input (place14794)
keeps a slew of 382 ps against the limit of 320 ps, where the first run
left six.

Only placement was run. The clock tree, routing and hold repair were not
run at the new density, and neither was a check of routing congestion.
``scripts/check_floorplan.py`` failed on every run here, the first one
included. It expected the scan pins of chains 0 to 7 on the west edge,
where they stood before 6235f78, stopped each of those chains at its
tile's scan_in pin, and took the top's own lockup latches for stray ones.
After commit 513b34b it follows a chain through each tile and judges the
top on its legalized placement, and the placed top of 534611e passes::

    chain scan_in[0] -> scan_out[0]: 0 flops, through u_tile0
    chain scan_in[8] -> scan_out[8]: 9587 flops
    chain scan_in[9] -> scan_out[9]: 65 flops
    cmu: PASS

The same check still fails that run's global-placement database, where
cells lie in the macros' keep-outs before legalization.

Placement of the merged rate RTL
--------------------------------

The rate rework (decisions out of order, member trees, four banks per
epoch) was placed on the committed flow of 534611e, with placement density
0.70 and the reset register moved east, on the tile views of c424fa4's
layout, at six threads. At that density it fits the committed 36.048 um
columns (78% utilization after placement), where at 0.60 detailed
placement had left 180 buffers without a site. ``report_checks`` on
3_place.odb at SS with ideal clocks::

    RTL       cells at synthesis   setup      TNS
    1b1a209   about 55,300         -9.3 ps    -11.1 ps   (density 0.70 only)
    c5d80b5   about 58,900         -189.3 ps  -126.8 ns
    bf82295   58,872               -266.8 ps  -125.9 ns

    -266.8 decided_valid -> u_parent_ram2 addr_in

The worst paths on bf82295, the RTL of the merge, are the union unit's
read issue of the previous record (runs/throughput.rst, "Placement of the
member trees"). The out-of-order head alone (1b1a209) placed within 10 ps.
Clock tree, routing and hold were not run on any of these.

Bank accesses chosen a cycle ahead
----------------------------------

We placed main (63a9dc5) again on its own build, ``make LEVEL=cmu
TILE_VIEWS=... place`` at four threads with the frozen tile's views, and
read ``report_checks -group_path_count 50 -endpoint_path_count 1`` on
3_place.odb at SS with ideal clocks. It synthesized to 58,872 cells and
placed at -256.7 ps, TNS -165.0 ns, over 2,417 endpoints (timing repair
started from -575.0 ps). The worst path of each group of endpoints::

    -256.7 decided_valid -> u_parent_ram1 addr_in   (wd_in -249.6, ce_in -241.8)
    -231.5 decided_valid -> u_union.side            (597 endpoints)
    -228.3 decided_valid -> u_union.entry_dirty
    -226.8 decided_valid -> u_union.clean_pick
    -215.5 decided_valid -> u_union.link_read_index
    -212.4 u_union.entry_root -> u_union.entry_root (the decision)
    -166.4 granted_record -> u_union.queue
    -105.7 u_epoch.state -> u_epoch.state

The parent RAMs stand in the seam, banks 0 and 1 at x = 745.4 um and
banks 2 and 3 at x = 753.7 um, each pair at y = 22.1 and 72.3 um, with the
descriptor RAMs at x = 692.4 and 798.2 um. The union unit's registers lay
between x = 508 and 804 um, centred at x = 713 um. On the worst path the
hop hit was ready at 590 ps, about 350 ps of it in buffers on the decided
record's flag and the entries it wrote, the grant over the fourteen sides
at 880 ps, and the drain, the union unit's choice of access and the
emitter's address mux took the address to 1,177 ps, against 920 ps at the
pin.

The union unit now chooses each bank's access a cycle ahead, from its own
state, and holds it in registers (``access_read``, ``access_drain``,
``access_clean``, ``access_address``, ``access_data``) that drive the bank
in the next cycle. The SRAM address is such a register through the
emitter's and the memory test's muxes in the top. A read holds its bank
against the emitter through ``parent_held``, so it always takes place. A
drain or cleaning can still lose its bank to the emitter, and it is then
chosen again, with the link or the entry left in place until it is
written. Three changes win back the cycle that a read would otherwise
lose. A side that enters the window needing its word asks in its entry
cycle, on a bank that no side wants. A read that returns a link chooses
the parent's read in the same cycle, unless an entry holds the parent or
a side wants the bank. And a drain on a held bank frees its place in the
ring at once, an entry cleaned in a cycle counts as spare, and both stop
counting as busy, so that a half is released as early as before. The
hop hit takes the entries that the last decision wrote from a register
of their own instead of the decided record's flag, and a read's lookup in
the entries and link rings is registered in the cycle that reads the
store.

At the committed density of 0.70 the new RTL placed little better. Its
paths were wire-bound, and four runs of nearly the same logic read -116.0
to -556.0 ps. The top's logic (8,360 um2 of cells at synthesis) does not
fit the region's logic columns, and the union unit's registers spread
along the link channel from x = 350 um, so that, for example, the path
from a read's lookup into ``access_data`` spent over 700 ps in buffers. At a
density of 0.80 they stay east of x = 550 um, and the same RTL placed
at -0.9 ps with timing repair starting from -193.8 ps. Logic columns of
44.688 um at 0.70 (a die 17.3 um wider, in a trial copy of the settings)
gave -25.0 ps and were not kept.

Every run below is the place stage at two or four threads, read on
3_place.odb at SS with ideal clocks. "Start" is the worst slack before
timing repair.

=========================================== ======= ====== ======== ======== ========== =======
Run                                         Density Cells  Start    Setup    TNS        Adopted
=========================================== ======= ====== ======== ======== ========== =======
main, 63a9dc5                               0.70    58,872 -575.0   -256.7   -165.05 ns --
accesses ahead, chases, entering reads      0.70    59,874 -538.1   -116.0   -95.43 ns  no
  and chases only past entries, spare count 0.70    59,809 -613.6   -241.4   -282.91 ns no
  and the read's lookup registered          0.70    59,922 -987.0   -556.0   -381.17 ns no
  and cleaning off the chase                0.80    59,739 -193.8   -0.9     -0.001 ns  no
  same, logic columns of 44.688 um          0.70    59,739 -235.2   -25.0    -1.16 ns   no
  and busy off the last write               0.80    59,700 -213.2   -29.2    -0.044 ns  no
  and the chase off the side registers      0.70    60,079 -504.8   -228.4   -106.54 ns no
  same                                      0.80    60,079 -187.4   +0.6     0          yes
=========================================== ======= ====== ======== ======== ========== =======

"Cells" counts the top's own cells at synthesis. The first four runs and
main ran at four threads, the others at two. On the adopted run the worst
paths are the arbiter's record (+0.6 ps, from the head of link 0), the
queue head's root into the sides (+3.4 ps) and the parent read data into
``access_address`` through a chase (+4.5 ps), and the union unit's
registers lie between x = 564 and 802 um. The run at 0.80 without the
last RTL step missed by 29.2 ps on that same arbiter path, so, as on the
runs before, its margin is what the repair leaves. The committed flow of
c9339e4, placed again from synthesis at four threads, gave the same
figures as the adopted run at two (+0.6 ps, TNS 0, 60,079 cells at
synthesis, repair from -187.4 ps).

The rate is measured with scratch mixes that are not committed (windows
with 0 to 60% joins, the bench's throughput and spanning generators, 64
windows from window 10, runs/throughput.rst), and with the bench:

============================= ======== ======== ========
Mix                           Bound    main     new
============================= ======== ======== ========
throughput, 25 sites          266.67   266.61   266.73
no joins, 25 sites            266.67   265.56   265.53
20% joins, 25 sites           266.67   274.27   273.12
40% joins, 25 sites           266.67   286.80   284.50
60% joins, 25 sites           266.67   282.33   282.83
spanning, 25 sites            266.67   283.06   280.22
throughput, 16 sites          170.67   170.58   170.39
no joins, 16 sites            170.67   170.56   170.44
20% joins, 16 sites           170.67   176.31   176.06
40% joins, 16 sites           170.67   178.81   177.47
60% joins, 16 sites           170.67   182.48   182.95
spanning, 16 sites            170.67   178.77   177.83
bench, throughput, 25 sites   267      268      269
bench, spanning, 25 sites     267      284      281
bench, dense, 25 sites        267      283      284
bench, throughput, 16 sites   171      172      172
bench, spanning, 16 sites     171      179      178
bench, dense, 16 sites        171      183      183
============================= ======== ======== ========

The bench (``signoff run signoff/cmu.toml --only design,bench``) passed
every run but ``test=throughput``, which failed on its rate figures alone,
and ``tests/sites16/run.sh`` passed with ``test=throughput`` as its listed
miss. The mix with 60% joins takes 0.5 cycles a window more at both
sizes and the throughput windows 0.1 more at 25 sites, while the other
mixes gain up to 2.8 cycles. Over its 13 windows the bench reads one
cycle more on the throughput and dense windows and three fewer on the
spanning windows. Without the entering reads, the chases and the early
counts, the registered accesses alone cost up to 14.5 cycles a window
(60% joins at 25 sites, 296.81).

Only placement was run. The clock tree, routing and hold repair were not
run on this RTL or at the new density. Hold at FF with ideal clocks reads
-5.8 ps after placement (main: -4.8 ps), and at 0.80 the granted record's
D pins keep slews of up to 573 ps against 320 ps, which main at 0.70 did
not have. ``scripts/check_floorplan.py`` passes on the adopted run.
Routing congestion at 0.80 was not checked.

The flow through routing on the finished tile's views
-----------------------------------------------------

To see the top's later stages on the views of the tile laid out at
7a83a3c before the RTL settles, we ran the flow of 63a9dc5 (placement
density 0.70) with the in-order union unit of 660ce59 in a scratch copy,
``make LEVEL=cmu TILE_VIEWS=... route`` at six threads. This is not the
top's current RTL.

=============== ======== ========== ======= =================================
Stage           Setup    TNS        Hold    Notes
=============== ======== ========== ======= =================================
place           +1.3     0          +1.7    59,641 instances
clock tree      -1.5     -1.5 ps    +3.3    clock 83.0 to 581.9 ps at SS
global route    -27.3    -123.8 ps  +9.6    no overflow, clock to 603.4 ps
detailed route  --       --         --      0 violations, 6,301 s
=============== ======== ========== ======= =================================

Setup is at SS and hold at FF as each stage's report gives them. Global
route took 4,126 s in four rounds of repair (-33.3, -46.5, -19.9 and
-27.3 ps). The clock figures are the stage report's arrivals at every
clock pin of the top, the tiles' clock pins among them, and the latest
at global route is 3.4 ps over the unit's 600 ps insertion. We did not
look at which pins these are. The ECO stage, the final views, flat timing
and sign-off were not run.

The current RTL and flow (c9339e4, placement density 0.80) were taken on
from the adopted placement through the clock tree at five threads: setup
-13.4 ps at SS (TNS -22.9 ps), hold +6.7 ps at FF, 71,293 instances, and
clock arrivals of 66.4 to 575.3 ps at SS on the same report. Its global
route then spent 45 minutes in the first routing pass, in extra
iterations against overflow, and took the non-default rule off the clock
net ``clknet_zone_7`` to ease congestion (GRT-0273). On the run at 0.70
above, each pass took about 5 minutes. The route had not ended when this
record was written, so its overflow, timing and hold are not known. The
logic region at 0.80 looks too crowded to route, so its density and room
must be settled before the top is laid out.

.. figure:: top_place_density80.png

   The adopted placement at 0.80 (``scripts/placement_picture.py`` on its
   3_place.odb): tiles grey, SRAMs orange, link receivers blue, union unit
   red, emitter green. The union unit fills the region's logic columns
   and the link channel's east end up to tile 7.

The global route at 0.80 and the root flag registers
----------------------------------------------------

To find why the global route of the adopted placement at 0.80 did not
converge, we routed its clock-tree database (c9339e4) again in a scratch
script at eight threads, with eight extra iterations a round and
congestion allowed. It took 1,745 s, took the non-default rule off 13
clock nets, and ended with 13,933 edges over capacity (M2 5,662, M4 6,206,
M6 1,870, M3 123, M5 65, M7 7) and 918,996 um of wire; the in-order union
unit of the rehearsal above routed to none with 650,386 um.

The router's first pass alone, with no extra iterations and no pin access,
takes about 20 s on a placed database and shows where the demand lies.
On the adopted placement the overflow sat in the link channel under tile 7
(x = 600 to 680 um, y under 13 um) and on 67 nets that the router sent
straight over tile 7, where no horizontal layer is free (capacity 0 in
every gcell on the way). 533 nets cross x = 650 um, against 308 on the
rehearsal, while at x = 560 um the two have 260 and 276. Most cells in
the channel between x = 560 and 680 um belong to the union unit's two root
flag arrays, valid (``root_used``) and counted, 2 x 1,024 registers with
their set decoders and read multiplexers (about 420 um2 there): global
placement lays them out as a band along the south edge from x = 560 to
760 um, about 75 registers in every 20 um, half of it in the channel, whose
east end the record links already three quarters fill (specification,
Floorplan).

Trials of global placement alone, in scratch copies at four threads, each
gauged by that first pass (edges over capacity, on the global placement's
output unless the run says placed; "east" is x of 550 um and more, the
region starting at 680.6 um), with the worst slack at SS after global
placement:

============================================== ======= ======= ======== ========
Run                                            Die     East    550-680  Worst
============================================== ======= ======= ======== ========
rehearsal (union of 660ce59, 0.70), placed     3,036   765     367      --
rehearsal, global placement                    3,906   1,108   598      --
adopted, 0.80, placed                          23,025  20,911  14,692   --
0.80                                           21,201  18,632  16,651   -962.8
0.80, routability-driven, placed               39,422  37,454  32,057   -966.1
0.80, channel blocked from x = 600 um          52,048  24,830  23,370   -1004.6
0.80, channel at 40% from x = 560 um           36,280  27,748  25,486   -969.6
0.80, channel at 20% from x = 560 um           46,242  24,367  22,613   -977.2
0.80, channel blocked from x = 490 um          59,845  28,597  16,455   -1337.7
0.85, same                                     35,949  20,907  15,892   -924.7
0.90, same                                     28,501  5,293   1,097    -1158.3
0.88                                           15,615  12,521  8,462    -798.7
0.92                                           13,680  10,690  4,635    -748.7
0.80, logic columns of 40.368 um               21,834  19,272  17,281   -744.5
0.80, logic columns of 44.688 um               19,670  16,937  14,931   -935.9
0.85, flags held in the west logic column      7,208   4,379   816      -868.3
0.80, same                                     7,360   4,525   965      -868.4
0.85, flags held in the east logic column      5,851   2,747   598      -660.5
0.80, same                                     7,309   4,096   1,409    -781.0
============================================== ======= ======= ======== ========

The routability mode of global placement, which spreads cells where its
estimate finds overflow, made it worse: its estimate counts the tiles'
area, where no layer is free, as overflowed (63% of its tiles), and it
placed the union unit's cells further into the channel. Blocking the
channel, wholly or in part, moved the flag band west with the overflow.
Wider logic columns (a die 8.6 or 17.3 um wider than the die area limit
allows) did not move the band either, so the band is not a lack of room
but the placer's answer to the arrays' wiring. Holding the 2,048
registers on a grid in one logic column during global placement, eight
valid and counted pairs across and 128 down, and letting the placer put
their logic around them, emptied the channel's east end. The east column,
next to the emitter that scans the valid flags, gave the least overflow
and the best slack. Holding them in both columns (by the index's top bit)
(on a grid of 16 pairs across, on which neighbouring registers overlapped)
sent the union unit's lookups across the parent RAMs, where only M6 runs
east and west, and left 21,482 edges over capacity east of x = 550 um at
0.85.

With 30 extra iterations and congestion allowed, the global placement of
the east-column run at 0.85 ended with 432 edges over capacity in 396 s
(without pin access or a clock tree), all of them on a few nets over the
tiles, mostly the ``scan_mode`` repeaters, which stand over the tiles until
legalization.

The flow's top global placement (flow/cmu/global_place.tcl) now holds the
flag registers in the east logic column, on the parent RAMs' east halo to
the descriptor RAMs' west halo and over the descriptor RAMs' height, and
frees them after global placement, and the placement density is 0.85.

The committed flow, run from synthesis at four threads (``make LEVEL=cmu
cts``), gave 60,023 cells at synthesis, a first pass over the global
placement of 5,788 edges over capacity (2,885 east of x = 550 um, 432
between x = 550 and 680.6 um) and a worst slack of -627.4 ps after global
placement. Placement met setup at SS, +1.7 ps with TNS 0, with hold at FF
at -6.0 ps on ideal clocks and two pins over the slew limit
(``links_idle`` at 746.4 ps and ``granted_record[54]`` at 519.6 ps). After
the clock tree (71,756 instances, clock pins reached 92.2 to 571.0 ps at
SS on the stage report) setup read -48.9 ps at SS, TNS -141.0 ps, on the
paths from link 2's head into the arbiter's granted record and on the
core reset's path into ``links_idle``, whose last 247.3 ps are one wire;
hold read +5.5 ps at FF. The same flow at 0.80 placed at -49.0 ps and was
stopped.

.. figure:: top_place_flags85.png

   The placement at 0.85 with the root flag registers held in the east
   logic column (``scripts/placement_picture.py`` on its 3_place.odb):
   tiles grey, SRAMs orange, link receivers blue, union unit red, emitter
   green. The flag registers stand in rows between the parent RAMs and the
   east descriptor RAMs, and the link channel under tile 7 is nearly empty.

Its global route (``make LEVEL=cmu grt``, four threads) converged in the
first route with no overflow, 797,883 um of wire and 73,332 nets, in
1,836 s with pin access. The first round's ``repair_design`` then stopped
the stage with GRT-0183 (heap underflow during 3D maze routing) on
``net22803``. A scratch copy of the stage at eight threads stopped the same
way and showed the net: the first route had taken a 127 um link channel
net, from ``place15881`` at (419.4, 9.7) um to ``place15880`` at
(546.3, 9.7) um, up the gap between tiles 4 and 5, along the port strip
and down the gap between tiles 5 and 6, because the channel there was
full. The repair split it for its length (over 200 um as routed) and put
its buffers on that route, deep in the gaps, at (422.1, 107.2) and
(517.3, 114.5) um; the router, which routes each new net at once within a
box round its pins, found no way out of a gap between them. On that route
22 nets without a tile pin had guides inside a gap. Running the repairs
inside an incremental route did not help: the router still routed the new
net at once and stopped on it. The stage now holds such nets from each
round's repairs and frees them before the next route (commit ce47187).

With that stage the first round held 22 nets, repaired, and routed again
with no overflow (805,419 um, 9 minutes): setup -46.1 ps at SS, hold
+2.3 ps at FF. The second round held 29 nets, and its ``repair_design``
stopped the stage with the same error on a clock net,
``g_link[6].u_link_rx.g_entry[6].entry_clk``, the gated clock of one of
link 6's entries under tile 5, which the hold does not cover (it takes
signal nets alone) and which a repair of one of its sinks had made the
router route again. So the link channel between x = 420 and 550 um (link
6 and 7's receivers, the core reset register and its fan-out, the clock
zones of tiles 5 and 6) is full enough that the router sends some of its
nets, clock nets among them, round the tiles, and any later route of one
of them can stop the stage. Holding nets does not mend that; room in that
part of the channel, or a route that keeps its nets in it, would. A
placement blockage over the gaps' rows, added to the stage in a working
copy and not kept, gave the same figures and the same stop on the same
net.

The link channel after the clock tree
-------------------------------------

With the cells on the held nets held as well (do-not-touch and FIRM, so
that no repair or legalization changes a pin of a net routed through a
gap), the global route stage ran all four rounds on the clock-tree
database of 94fdd1c for the first time (5,633 s at four threads; the stage
of commit bd15462 without its reserve of 15% on M4 and M6). The
rounds read -14.2, -51.8, -29.6 and -63.5 ps at SS, and the stage ended
at -63.5 ps (TNS -69.7 ps, link 2's head into ``granted_record[26]``),
hold +7.8 ps at FF, 72,424 instances and 822,432 um with no edge over
capacity. But 21 pins stayed over the slew limit, up to 1,067.9 ps. Eleven of the
13 worst lie on seven channel nets that the route had taken up a gap and
along the port strip (``net15284``, for instance, from x = 457 to 325 um,
with guides up to y = 124.8 um), which the hold keeps from repair; the
other two were not looked up. That layout was not
routed further.

Nets across the channel, counted on each database by the x span of their
pins (a net with a pin in the channel whose pins lie on both sides of x):

======================================= ====== ====== ====== ====== ======
Database                                420    450    480    510    540
======================================= ====== ====== ====== ====== ======
placed, 94fdd1c                         265    308    247    248    197
clock tree, 94fdd1c                     333    322    398    277    204
rehearsal clock tree (660ce59, 0.70)    316    303    287    286    277
clock tree, scan by gated clock (new)   304    322    277    273    204
======================================= ====== ====== ====== ====== ======

At x = 480 um the clock tree had added 30 clock nets and 68 nets of hold
buffers to the placed database. Those buffers stood at x = 480 to 486 um,
east of link 6's receiver entries (x = 473 to 479 um), in front of the
entries' scan inputs: the chain ran along the channel by place, so nearly
every hop joined two entries behind different clock gates, each with a
small tree of its own, and such a hop misses hold in shift mode at FF.
The clock tree stage had inserted 2,722 hold buffers for 3,104
endpoints; of the chains of cells named as hold buffers on that database
(3,328 cells), 1,629 ended at a receiver entry's scan input and 314 at
another receiver register's. The first routes without pin access and with 50 extra
iterations (about 3 to 19 minutes at four threads) showed the same: the
placed database routed with no channel net leaving the channel, the
clock-tree database with 83 of them taken up to the strip.

Trials on the clock-tree database of 94fdd1c, none kept (first routes
without pin access unless the run says otherwise; "left" counts channel
nets with a guide above y = 20 um, "strip" those above 100 um):

================================================ ========= ========== ====== ======
Run                                              Overflow  Wire (um)  Left   Strip
================================================ ========= ========== ====== ======
the flow's reserve (M2 0.5, M3 0.35, 0.25 above) 0         847,065    86     83
port strip closed over the gaps on M2, M4, M6    66        827,282    21     --
M4 and M6 at 0.15                                0         811,984    42     41
strip closed and M4, M6 at 0.15                  0         --         17     13
strip closed from 2 um lower, M7 closed over     62        804,008    0      0
the tiles, M4, M6 at 0.15
the stage, strip closed and M4, M6 at 0.15       121 in    786,617    --     --
                                                 round 1   (first)
the stage, closed as in the row above, with 56   132       831,619    --     --
cells moved from the strip to the channel
================================================ ========= ========== ====== ======

M7, which the tiles' abstract leaves free, let 13 nets over the tiles
into the strip when only the strip was closed. Closing both left the
overflow on the nets that have cells in the strip: the ``scan_mode``
buffer chain, which feeds the tiles' west pins from the strip, and one
long wire of the channel. The two stage runs stopped with GRT-0116
(congestion left after the extra iterations). A partial placement
blockage over the channel during global placement, at 60% and 45%, gave
-687.7 and -960.1 ps after global placement (against -627.4 ps) and
-23.8 and -48.8 ps after placement (against +1.7 ps), and the placed
database at 60% left 1,688 edges over capacity in its first route.

The chain now takes the flops of each gated clock together in steps of
10 um along the channel, by place inside a step (flow/cmu/scan_stitch.tcl;
commit bd15462). From synthesis on the same RTL (``make LEVEL=cmu grt``,
four threads): -627.6 ps after global placement, placement +2.0 ps at SS
with TNS 0 and -6.0 ps of hold on ideal clocks; the clock tree stage
found 1,538 hold endpoints and inserted 1,293 hold buffers, and read
-46.5 ps at SS (TNS -117.7 ps, link 2's head into ``granted_record[53]``)
and +7.1 ps of hold at FF with 70,111 instances. A first route of that
database without pin access, with M4 and M6 at 0.15, left no edge over
capacity and no channel net outside the channel (163 s). The stage's
first route with pin access converged with no overflow and 779,989 um in
765 s. Its rounds held 17, 4, 22 and 14 nets and read -11.7, -12.2, +0.2
and -8.1 ps at SS (hold +3.3, +6.3, +9.3 and +4.5 ps at FF), and the
stage ended after 4,703 s at -8.1 ps at SS (TNS -24.0 ps) and +4.4 ps of
hold at FF, with 70,558 instances, 794,428 um of wire, no edge over
capacity, no pin over the slew or capacitance limit on the stage's report,
and no channel net with a guide outside the channel. The worst paths are
``rst_n`` into ``core_reset_n`` (-8.1 ps against the 1 ns bound, shift
mode's reset bypass) and ``granted_record[41]`` into the union unit's
queue (-6.3 ps). Clock pins read 91.4 to 588.2 ps at SS on the stage's
report, which counts the clk port's driver and the tiles' pins, not their
registers.

The reserve of 15% on M4 and M6 is set per layer, so it holds for the
whole die, the top's region east of the tiles too, not for the channel
alone. A detailed route of this global route (``make LEVEL=cmu route``,
ten threads) was started after commit c62b2c4 and had not ended when this
record was written: its first pass left 33,630 markers (19,363 on the
rehearsal) and its second 12,069 (5,038). The router's report after the
second pass lists 12,775 markers (706 of them rechecks): 11,208 in the
top's region east of x = 680 um, 1,566 in the channel, mostly on M2 to M4
(end-of-line keep-out 5,667, spacing 2,331, shorts 2,072). The
region at a density of 0.85, and M4's smaller reserve there, are the
first places to look.

.. figure:: top_grt_scan.png

   The global-routed top of commit bd15462 (``scripts/placement_picture.py``
   on its 5_1_grt.odb): tiles grey, SRAMs orange, link receivers blue,
   union unit red, emitter green.

The flow of bd15462 through its final database
----------------------------------------------

On a new machine (15 cores) the tile was built again from synthesis
(``make LEVEL=cmu_tile finish``, its pinned threads), and every figure of
its record at 7a83a3c came back: global route +8.0 ps at SS and +8.1 ps
hold at FF; final +16.8 ps and +5.2 ps, 26,513 instances, clock 223.1 to
277.2 ps at SS. ``signoff run -j 3 signoff/cmu_tile.toml`` on it: 24
checks passed, open bench, coverage, mutants and gatesim on
``test=throughput`` alone; IR worst 1.33 mV (0.21%).

The top from synthesis on those views (``make LEVEL=cmu grt``, then
``make LEVEL=cmu finish``, four threads, detailed route at ten) repeated
the figures above to the global route (-8.1 ps at SS, +4.4 ps at FF,
70,558 instances, 5,636 s). Its detailed route then ended with 0 markers
in 7,251 s (33,630 after the first pass, as before). The routed database
read -21.1 ps at SS (TNS -273.0 ps) before the ECO stage (3,648 s) and
-3.0 ps (TNS -8.0 ps) after it, hold +4.8 ps at FF, 70,559 instances, on
the finish stage's report. Setup at SS is therefore still missed by
3.0 ps, so the top's sign-off was not run; the slack, its paths and a
further ECO round remain.

Trials in scratch copies, not kept: 25% on M4 with 15% on M6 in the
global route stage took 36 nets through the gaps in its first route
(17 with 15% on both) and read -1.2 and -8.4 ps after rounds 1 and 2; the
detailed router's first pass alone on the placed database (four threads)
left 38,867 markers against 41,287 with 15% on M4, and placement at
density 0.80 placed at -49.0 ps and left 38,240. The router's reports
(which list at most 10,000 markers of a type) put about half of what they
list in the two logic columns, whose cells fill 73 to 85% of each 10 um
bin, mostly on M2 and M3.

The flow of 39751b7 and the top's sign-off
------------------------------------------

The tile's intake judges its window-lead assertion only after a reset of
four cycles or more (309e7f9), in code that synthesis does not read: the
tile's synthesized netlist from that RTL is byte for byte the one of
7a83a3c, and the top's differs from the one before only in the order of
its ports. The top's ECO stage now also swaps the launch and capture
registers of paths within its Vt margin to their SLVT twins, where setup
from and to the register does not get worse and hold at FF keeps 2 ps
(39751b7).

On an empty build folder the tile was built again (``make LEVEL=cmu_tile
finish``) and repeated its record (+16.8 ps, +5.2 ps, 26,513 instances);
``signoff run -j 3 signoff/cmu_tile.toml``: 24 checks passed, open bench,
coverage, mutants and gatesim on ``test=throughput`` alone, and
``make LEVEL=cmu_tile handoff`` passed its comparison.

The top (``make LEVEL=cmu finish``) repeated every figure of bd15462's
flow up to the routed database: clock tree -46.5 ps at SS and +7.1 ps at
FF, 70,111 instances (578 s); global route -8.1 ps and +4.4 ps, 70,558
instances (4,158 s); detailed route 0 markers (5,850 s at ten threads);
-21.1 ps (TNS -273.0 ps) at SS and +1.1 ps at FF before the ECO stage.
In the ECO stage (3,393 s) the combinational swaps (429 cells) brought
setup at SS to -3.0 ps, as before; the register swaps then took 12
registers to SLVT in one round (a second found none to keep) and setup to
+0.4 ps; one hold swap took hold at FF from +1.1 to +3.8 ps, and one cell
of a new layout sent 4 nets back to the router. The final database reads
+0.4 ps at SS (TNS 0) and +4.8 ps hold at FF, +129.6 ps and +14.1 ps at
TT, 70,559 instances, 4.6% of them SLVT; clock insertion 87.5 to 550.2 ps
at SS as the finish stage reports it.

``signoff run --record -j 8 signoff/cmu.toml`` on that database with the
RTL of 309e7f9 was stopped after its gatesim group, which failed on
``test=bist`` of the final netlist: the tile's window-lead assertion fired
16 ns into the scan shift, since the shift loads the top's window count.
With the assertion disarmed during a shift, the same run failed there
again on chain 8, whose 10,884 flops the bench's 10,240 shifts did not
fill (both mended in 3073fa9). Before it stopped, lock, placement, design,
grid, structure, equiv, crossings, parasitics, electrical, slack (42
items), corners, macros, lvs, power, routing, ir and rtl had passed, and
size, bench, coverage and mutants were open on listed misses alone.

The run on 3073fa9 (``signoff run --record -j 8 signoff/cmu.toml``, 3,375 s
to its last check) gave SIGNOFF FAIL on ``levels`` alone: the tile's
sign-off report predates 3073fa9's change to the tile intake's assertion
code, which synthesis does not read. 22 checks passed, slack among them
(+0.4 ps at SS, +4.8 ps hold at FF), and drc, lvs, routing, power
(110.06 mW), ir, equiv and rtl; size, bench, coverage, mutants, gatesim
(``test=throughput`` alone) and goals (the rate goals, not measured) were
open on listed misses. ``make -f mk/checks.mk own-checks`` on the final
netlists passed (flat timing +0.4 ps at SS and +4.5 ps hold at FF).

``make signoff SIGNOFF_FLAGS="-j 8"`` on 2e2eb9b (00:48 to 03:18 UTC)
read the same two layouts: the build folder held them from builds of the
same inputs, so no stage ran again. The tile's sign-off (10 minutes) gave
SIGNOFF OPEN, 24 checks passed, open bench, coverage, mutants and gatesim
on ``test=throughput`` alone. The top's (44 minutes, drc the last at
2,588 s) gave SIGNOFF OPEN, 23 checks passed (slack 42 of 42, drc, lvs,
routing, power 110.06 mW, ir, equiv, rtl, crossings, record 18 of 18);
size, bench, coverage, mutants, gatesim (22 of 24, ``test=throughput`` of
both netlists), goals (the four rate goals, not measured) and levels (the
tile's report is OPEN) were open on rows of signoff/pending. Both hand-off
sets were built and their SDC timed in sta alone equalled the sign-off
runs (top: setup +0.401 ps at SS and hold +4.765 ps at FF in func mode;
drop at the power virus VDD 5.33 mV, VSS 5.78 mV). The own checks all
passed: flat timing +0.4 ps at SS and +4.5 ps hold at FF, clk 484.9 to
551.6 ps with 66.7 ps skew at SS, SLVT 1.20% of the unit, channels, the
four-state reset on RTL and netlist, scan shift through all 10 chains
(640 bits, none wrong) and BIST from APB.

.. figure:: top_route_rate.png

   The routed top of commit 39751b7 (``scripts/placement_picture.py`` on
   its 6_final.odb): tiles grey, SRAMs orange, link receivers blue, union
   unit red, emitter green.

