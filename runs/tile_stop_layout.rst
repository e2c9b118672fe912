The tile on the stop RTL
========================

The tile was laid out again on the RTL with the unit-wide stop (commit
2c2f598 onwards: 14 more ports on the south edge, 32 more flops, the
descriptor ports at 430 ps) with ``make LEVEL=cmu_tile finish`` at the
settings' thread counts. Every database was built from an empty build
folder on this machine.

Clock tree root rule
--------------------

The first global route read the clock at 230.9 to 342.0 ps at SS (111.1 ps
of skew) and setup at -21.3 ps on ``scan_out``, where the clock-tree stage
had read 213.6 to 276.9 ps. The late sinks were the register tree's,
behind its six delay buffers. Its trunk, ``clknet_0_clk_regs``, drove
41.3 fF against 12.9 fF at the tree stage, and its guides ran 201 um on M4
and 65 um on M5 for a trunk of about 48 um from the tile's centre north and
south. The tree builder gives the root nets a double-spacing rule, and with
it the trunk found no M5 track between the straps next to its buffer.
Without the rule (``-apply_ndr none``, commit 2d255e0) the trunk drove
17.3 fF, global route read 223.4 to 299.0 ps (75.6 ps), setup +1.0 ps, and
the stage took 217 s against 924 s. Detailed route then took 589 s to no
marker, against 4,426 s for the release's tile.

ECO stage in two rounds
-----------------------

The routed tile read -17.3 ps of setup at SS and +1.9 ps of hold at FF.
The ECO stage moved far loads of six clock leaves to copies for the clock
slew limit, repaired setup and hold (13 hold buffers) against estimated
parasitics of the nets it changed, and routed them to no marker. Extracted
again, hold at FF was -18.2 ps (TNS -302.6 ps): the copies hung on the
north entry register's clock net, ``clkbuf_0_u_north.entry_clk`` drove
59.9 fF, and the entry register's clock came 20 ps later than the input
paths had been repaired for::

    north_data[4] -> u_north.entry_data[4]   slack -18.9 ps (FF, min)
    clkbuf_2_3_0_u_north.entry_clk/Y  48.5 ps  (input slew 33.9 ps)

The stage now runs twice (commit f89e13d), the second round from the
first's routed database and extracted parasitics. On the same route the
second round added 9 hold buffers, routed 152 nets in one attempt (232 s)
and ended at +17.8 ps setup at SS and +5.3 ps hold at FF.

A trial with clock clusters of 20 um instead of 40 um read 221.6 to
289.3 ps (67.7 ps) at global route, but 218.2 to 295.6 ps (77.4 ps) after
the ECO stage, against 223.9 to 297.8 ps (73.9 ps) with 40 um, so it was
not adopted.

Outline
-------

A sign-off run on that tile passed slack (setup +17.8 ps SS, hold +3.4 ps
FF), electrical, routing, LVS, DRC, IR, power, equivalence and crossings,
and failed the die-area goal: 8,313.6 um2 against the specification's
8,300. The floorplan sized the core from the cell area, which grew a step
to 72.576 x 109.080 um. The tile's settings now give the outline frozen
with the RTL, a 72.36 x 108.54 um core (commit c424fa4), around which the
top is drawn.

Layout of commit c424fa4
------------------------

With the frozen outline the tile placed at 58% and the tree stage read
206.5 to 268.4 ps (61.9 ps), but global route 215.6 to 302.2 ps (86.6 ps)
with +8.2 ps of setup. Detailed route took 739 s to no marker and read
-22.0 ps of setup at SS (TNS -253.6 ps) and -2.9 ps of hold at FF. The
ECO stage's first round added 53 hold buffers and routed 157 nets
(+22.5 ps, hold -0.8 ps at FF once extracted), and its second round 30
hold buffers and 62 nets (+22.5 ps, +6.1 ps). The finished tile has 26,684
instances, taps and fill aside, 0.1% SLVT.

``signoff run -j 5 signoff/cmu_tile.toml`` gave 23 passed checks and
failed only where the bench's throughput run fails (bench, coverage,
mutants, gate-level simulation) and the record, which compares with the
release's figures::

    figures: ... die_area_um2=8249.4 core_area_um2=7854 cell_area_um2=4888.7
      power_mw=4.0992 setup_slack_ns=0.012639 hold_slack_ns=0.006087
    SIGNOFF FAIL cmu_tile (not signed off): 23 passed; failed: bench,
      coverage, mutants, gatesim, record

Slack, electrical, clocks, routing, DRC, LVS, equivalence, crossings and
IR pass (VDD 1.17 mV or 0.19%, VSS 1.34 mV at the power virus). The top's
arbiter changed while the run was under way (commit 756afd2), so its bench
and mutant runs compiled the newer top and its gate-level runs the older
one; both fail on the rate alone.

runs/tile_route_stop.png is the finished tile, cells coloured by unit
(``scripts/placement_picture.py`` on its final database).

.. image:: tile_route_stop.png

The clock tree ended at 210.9 to 302.2 ps with 91.2 ps of skew at SS
(121.3 to 183.3 ps, 62.0 ps at FF), against the tile's share of 285 ps and
65 ps. The spread lies inside the clock-gated trees: the site gates' sinks
span 226.3 to 302.2 ps and the network's prepare gate's 210.9 to 222.0 ps,
while the register tree spans 239.0 to 278.9 ps. That is over the share
and is listed; flat timing and the unit's clock limits (600 ps, 100 ps)
were not run, because the top has not been laid out on this RTL.

Clock balance
-------------

Of the tile's 7,017 clock sinks, 6,719 sit behind the 186 clock gates,
each with a tree of its own below the tree that reaches the gates, and
298 hang on the register tree. We read the tree of commit c424fa4 gate by
gate at the tree stage, at global route and in the finished tile with its
extracted parasitics, with each sink traced back through its clock nets to
its gate. The late and the early sinks had different causes.

The late sinks belong to the site gates of both intake sides and to the
network's scan and group gates. Their 16 to 32 registers stand in
columns up to 83 um tall, so their trees have long vertical nets, and
global route sent those on detours over M4, M6 and M3. The root net of
``u_south.g_site[11]``, for one, was 45.7 um at the tree stage's estimate
and 92.3 um routed (26.5 um on M4, 32.2 on M5, 24.6 on M6 and 8.4 on M3),
7.8 fF against 17.7 fF extracted, and that gate's registers went from
250.0 to 259.6 ps at SS at the tree stage to 283.7 to 302.2 ps finished.
Over all gates, the gates' own clock pins came 10 ps later at global route
than at the tree stage (23 ps at most), and the trees below them added
6 ps (25 ps at most, on the site gates).

The early sinks are those of the prepare gate. Its 109 registers have the
deepest gated tree, and the tree builder makes up for it by clocking that
gate first, by too much: its clock pin came at 112.5 ps at SS at the tree
stage (the next gate at 119.4 ps), and its registers at 206.5 to 215.8 ps,
and at 210.9 to 222.0 ps in the finished tile.

Fix
~~~

Global route now assigns layers by resistance (``-resistance_aware``,
the setting ``grt_resistance_aware``, commit b556b57). On the clock tree
database of c424fa4 it read 211.4 to 275.3 ps at SS against 215.6 to
302.2 ps, the root net of ``u_south.g_site[11]`` kept to M5 (8.1 fF), and
the guides of the clock nets moved from M2, M3 and M4 up to M5 and M6 (on
M6 from 2.3 mm to 10.1 mm, on M3 from 19.4 mm to 6.4 mm). Setup at global
route went from +8.2 ps to +32.1 ps. The tile's repair rounds route only
the changed nets again, and the clock nets keep their layers because the
cells on them stay locked.

A BUFx2 now drives the prepare gate's clock pin (the setting
``clock_gate_delays``, commit 1001bd4). The stage's log reads::

    Clock gate u_network.u_prepare_gate.u_icg: BUFx2_ASAP7_75t_L in front, CLK at SS 136.6 ps (was 112.3 ps)

and at global route its registers arrive at 237.2 to 246.3 ps, inside the
others' range. Both changes were tried in build folders of their own from
the placed database of c424fa4, and the tile was then built with ``make
LEVEL=cmu_tile finish`` from synthesis, because the settings are an input
of every stage; synthesis and placement came out identical to those of
c424fa4, and the clock tree and global route identical to the trial.

======================= ====================== ======================
Figure                  c424fa4                Clock balance
======================= ====================== ======================
tree stage, SS          206.5 to 268.4 ps,     212.5 to 268.4 ps,
                        61.9 ps skew           55.9 ps skew
tree stage, FF          118.4 to 157.2 ps,     124.2 to 157.2 ps,
                        38.7 ps                33.0 ps
global route, SS        215.6 to 302.2 ps,     217.9 to 277.0 ps,
                        86.6 ps                59.1 ps
global route, FF        124.3 to 183.8 ps,     127.6 to 160.9 ps,
                        59.5 ps                33.3 ps
global route, setup SS  +8.2 / +7.5 ps         +21.0 / +8.1 ps
and hold FF
detailed route, setup   -22.0 / -2.9 ps        -27.5 / +4.5 ps
SS and hold FF
finished tile, SS       210.9 to 302.2 ps,     228.5 to 290.2 ps,
                        91.2 ps                61.6 ps
finished tile, FF       121.3 to 183.3 ps,     132.1 to 169.6 ps,
                        62.0 ps                37.5 ps
finished tile, setup    +11.9 / +6.1 ps        +27.0 / +5.6 ps
SS and hold FF
instances (taps and     26,684                 26,531
fill aside)
======================= ====================== ======================

Clock figures are the stages' own reports (``flow/clock_report.tcl``),
slacks their summaries. The ECO stage's first round moved far loads of
the north entry clock to copies again, added 10 hold buffers and routed
67 nets, and read -29.4 ps at SS and -14.3 ps at FF once extracted; the
second round added 70 hold buffers and routed 148 nets in one attempt.

What is left
~~~~~~~~~~~~

Skew is inside the share, but the latest register is 5.2 ps over its
285 ps. From global route to the finished tile every gate's clock pin came
6 to 11 ps later, on the tree above the gates (``delaynet_22_clk``, for one,
read 16.6 fF at global route and 19.3 fF extracted). The extracted clock
wires average 0.21 fF/um, where the tree builder and the estimates count
M5's 0.17 fF/um. The latest registers sit behind two of the delay buffers
that the tree builder put in to balance the gates, ``delaynet_14_clk``
(scan gates 6, 7 and 9, and site gate 9 of the south side) and
``delaynet_18_clk`` (scan gates 15 and 17, and south site gate 14). Their
branches were already the tree builder's latest at the tree stage (263 to
268 ps). Two fixes were left untried when the time for trials ended:
hanging those branches ahead of their delay buffers, and building the tree
with the wire capacitance that extraction gives. The tile's clock is
therefore still listed. Flat timing and the unit's clock limits were not
run, because the top has not been laid out on this RTL.

``signoff run signoff/cmu_tile.toml -j 4`` on the finished tile passed
slack, electrical, clocks (clock-pin slew 54.3 ps at TT, port registers
within 15.8 ps of their mean), routing, DRC, LVS, equivalence, crossings
and IR (VDD 1.18 mV or 0.19%, VSS 1.35 mV), and reported as open only the
listed misses, the throughput run's rate and the record of release 1.0's
figures::

    figures: ... cell_area_um2=4876.7 wire_length_um=2.7996e+05 power_mw=4.0994
      setup_slack_ns=0.026996 hold_slack_ns=0.005622 timed_endpoints=28530
    SIGNOFF OPEN cmu_tile (not signed off): 22 passed; open: bench, coverage,
      mutants, gatesim, record

The layout of the finished tile differs from that of c424fa4 in under 1%
of the pixels of ``scripts/placement_picture.py``'s picture, so the
picture above still stands for it.

Clock insertion
---------------

We read the finished tile of commit 1001bd4 register by register from its
final database with the SS and FF parasitics. The latest registers belong
to the network's scan gate of site 6 (286.1 to 290.2 ps at SS), and their
clock passes two of the tree builder's delay buffers: ``delaybuf_22_clk``
(31.8 ps) on the trunk of one half of the tree, and ``delaybuf_14_clk``
(28.2 ps) ahead of that gate and four others. The tree builder put in 28
delay buffers to balance the gated trees against the deepest of them, the
32 export entry gates with 60 registers each, which it left without delay.
Every other gated tree has at least one delay buffer on its path, and the
buffers overshoot. At the tree stage the latest undelayed register came at
248.8 ps, while the branches behind delay buffers reached 268.4 ps:

============================== ============================ ================ ================
Gate                           Delay buffers on the path    Tree stage, SS   Finished, SS
============================== ============================ ================ ================
``u_network.g_site[6]`` scan   ``delaybuf_22``, ``_14``     264.9 to 268.4   286.1 to 290.2
``u_network.g_site[10]`` group ``delaybuf_22``, ``_13``     259.8 to 268.3   275.1 to 284.1
``u_network.g_site[17]`` scan  ``delaybuf_22``, ``_18``     263.4 to 268.0   281.1 to 286.8
``u_south.g_site[14]`` site    ``delaybuf_22``, ``_18``     257.7 to 267.2   274.7 to 288.0
export entries, latest         none                         248.8            270.5
============================== ============================ ================ ================

Fix
~~~

The tree stage now trims the delay buffers (the setting
``clock_delay_trim``, commit 7a83a3c). Once the clock buffers are aligned
and legalized, it follows the latest register's path up to the root and,
at each delay buffer on it (the lowest first), hangs first all the
buffer's loads and then the one load on the path on the buffer's input
net. A move is kept only if the latest register then comes earlier and no
register comes before the tile's earliest. Otherwise it is undone, and the
trim ends when no move on the path is kept. Whole buffers are tried first
because a load added to a net delays the others on it. On the tree-stage
database of 1001bd4, moving only the site 6 scan gate off
``delaybuf_14_clk`` took the site 9 scan gate, still behind that buffer,
from 267.5 to 269.0 ps. The stage's log reads::

    Clock delay trim: registers at 214.9 to 270.1 ps at SS
      5 loads off delaybuf_14_clk (27.6 ps): latest 269.7 ps, earliest 214.9 ps
      ...
      clkbuf_leaf_21_clk off delaybuf_21_clk: latest 263.6 ps (north_root\[111\]$_DFF_P_), earliest 214.9 ps; undone
      8 loads off delaybuf_22_clk would clock a register before the earliest
    Clock delay trim: 27 loads moved, registers at 214.9 to 262.7 ps at SS

Seven delay buffers were removed (``delaybuf_1``, ``_2``, ``_3``, ``_13``,
``_14``, ``_17`` and ``_18``), and one leaf buffer was moved ahead of
``delaybuf_9_clk``. The trim ends at the north site gates on
``clknet_leaf_17_clk``, which took the five gates of ``delaybuf_14_clk``
and came out latest, and at the trunk buffer ``delaybuf_22_clk``, whose
loads would have clocked registers before the earliest. In a first trial
the trim ran ahead of the alignment of the clock buffers. The alignment
then made the north slot gates behind ``delaybuf_2_clk`` the latest, and
the tree stage read 268.7 ps, so the trim now runs after it.

We also gave the tree builder the extracted clock wire figure (0.21 fF/um
at M5's resistance, by ``set_wire_rc -clock`` ahead of it, an option that
was not kept). It put in 30 delay buffers, and global
route read 218.4 to 280.1 ps (61.7 ps of skew) with setup at +12.9 ps,
against 217.9 to 277.0 ps (59.1 ps) and +21.0 ps, so it was not adopted.

Both were tried from the placed database of commit 1001bd4, and the tile
was then built with ``make LEVEL=cmu_tile finish`` from synthesis.
Placement came out identical to that of 1001bd4, and the tree stage and
global route identical to the trial.

======================= ====================== ======================
Figure                  1001bd4                Delay buffer trim
======================= ====================== ======================
tree stage, SS          212.5 to 268.4 ps,     212.5 to 260.8 ps,
                        55.9 ps skew           48.3 ps skew
tree stage, FF          124.2 to 157.2 ps,     124.2 to 154.7 ps,
                        33.0 ps                30.5 ps
tree stage, setup SS    +16.0 / +7.6 ps        +13.7 / +7.4 ps
and hold FF
global route, SS        217.9 to 277.0 ps,     217.9 to 268.0 ps,
                        59.1 ps                50.2 ps
global route, FF        127.6 to 160.9 ps,     127.1 to 158.6 ps,
                        33.3 ps                31.5 ps
global route, setup SS  +21.0 / +8.1 ps        +8.0 / +8.1 ps
and hold FF
detailed route, setup   -27.5 / +4.5 ps        -56.5 / +5.0 ps
SS and hold FF
finished tile, SS       228.5 to 290.2 ps,     223.1 to 277.2 ps,
                        61.6 ps                54.1 ps
finished tile, FF       132.1 to 169.6 ps,     129.1 to 168.1 ps,
                        37.5 ps                39.0 ps
finished tile, setup    +27.0 / +5.6 ps        +16.8 / +5.2 ps
SS and hold FF
instances (taps and     26,531                 26,513
fill aside)
======================= ====================== ======================

Clock figures are the stages' own reports, slacks their summaries, and
those of the finished tile sign-off's. The trimmed branches clock their
gates earlier, and the gates' enables lost setup: the worst path at
global route runs from ``reset`` to the enable of the site 14 scan gate.
Detailed route read -56.5 ps at SS (TNS -1,292.1 ps). The ECO stage's
first round moved 16 far loads of the north entry clock to copies, added
11 hold buffers and routed 75 nets, and read -12.1 ps at SS and -24.7 ps
at FF once extracted. The second round added 24 hold buffers and routed
191 nets in one attempt. The finished tile reads 223.1 to 277.2 ps at SS,
7.8 ps inside the share of 285 ps, with 54.1 ps of skew against 65 ps.
Its latest registers are now those of the north site gates 13 and 18
(277.2 ps), behind ``delaybuf_22_clk`` alone.

``signoff run signoff/cmu_tile.toml -j 4`` on the finished tile passed
slack (setup +16.8 ps at SS, hold +5.2 ps at FF), electrical, clocks
(clock-pin slew 50.5 ps at TT, port registers within 15.0 ps of their
mean at SS), routing, DRC, LVS, equivalence, crossings and IR (VDD
1.17 mV or 0.18%, VSS 1.33 mV), and reported as open only the listed
misses, the throughput run's rate and the record of release 1.0's
figures::

    figures: ... cell_area_um2=4874.6 wire_length_um=2.8033e+05 power_mw=4.0576
      setup_slack_ns=0.016787 hold_slack_ns=0.005235 timed_endpoints=28530
    SIGNOFF OPEN cmu_tile (not signed off): 22 passed; open: bench, coverage,
      mutants, gatesim, record

The tile's clock is inside its share at the finish stage and is no longer
listed. The latest registers now sit behind ``delaybuf_22_clk``, the
trunk delay buffer of one half of the tree (31.8 ps), which the trim cannot
take out without clocking that half's early registers before the tile's
earliest. Flat timing and the unit's clock limits (600 ps, 100 ps) were
not run, because the top has not been laid out on this RTL.
