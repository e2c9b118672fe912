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
