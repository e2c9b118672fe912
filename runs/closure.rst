Closure on the final scripts
============================

This record covers the changes made for the power virus's hot spots and
for the review of the signed layouts (tile of commit 7fac3ff, top run 12),
the trials that decided them, and the clean ``make signoff`` on the
resulting scripts.

Hot spots before the changes
----------------------------

``scripts/drop_map.py`` on the sign-off IR results of the tile of commit
7fac3ff and of top run 12 lists the five worst 10 um squares of each rail
(full tables in the hand-off set's ``ir/ir.txt``)::

    tile: 3.879 mW, 0.63 V
    VDD: 1 (30,70) 1.42 mV 0.225% clkbuf_1_1__f_clk (BUFx12f) 18 clkbuf,4 ICG,56 flops,389 cells; M6 strap y 72.2, 0.5 um
         2 (30,60) 1.24 0.197 delaybuf_13_clk (BUFx12f) M6 y 61.4, 1.9 um
         3 (30,80) 1.13 0.180 clkbuf_1_1__f_clk_regs; 4 (30,50) 1.10 0.175 clkbuf_0_clk_regs; 5 (40,30) 1.04 0.165 clkbuf_1_0__f_clk
    VSS: 1 (30,70) 1.35 0.214 clkbuf_1_1__f_clk M6 y 71.8, 0.0 um; 2 (30,30) 1.04; 3 (30,50) 1.03; 4 (40,30) 1.03; 5 (10,80) 0.93 clkbuf_leaf_4_clk
    top: 103.829 mW
    VDD: 1 (800,60) 3.50 mV 0.555% clkbuf_ram_u_desc_ram2.u_macro (BUFx8), SRAM u_desc_ram2; bump (807.2,70.2) 6.4 um
         2 (810,60) 3.47 input12737; 3 (740,30) 3.33 clkbuf_2_1_0_clknet_zone_east; 4 (790,60) 3.16 load_slew16514; 5 (740,90) 3.14
    VSS: 1 (800,90) 6.53 1.036% u_desc_ram3.u_macro; bump (782.2,95.2) 24.4 um; M9 strap x 788.2, 17.3 um
         2 (800,40) 6.33 u_desc_ram2; 3 (750,90) 6.14 u_parent_ram3; 4 (750,40) 5.95 u_parent_ram2; 5 (740,90) 5.58 u_parent_ram1

At 1.25 times the power-virus power that is 0.28% in the tile and 1.30% at
the top, 1.58% for the unit on VSS. The specification (Power, Hot spots)
counts a hot spot as cleared at half of its level's share, 0.25% and
1.25%, so neither level's worst square was cleared.

The tile's hot squares all hold upper levels of its clock tree near the
root. The top's VSS squares are the SRAMs, whose VSS current crosses 18 um
of M8 west to the nearest VSS bump column, while VDD comes straight down
the M9 column over them.

Trials
------

The trials ran in build folders of their own (``make ... BUILD=...`` with
a settings file in ``FLOW_TRIAL``), from synthesis to global route, and
the drop was estimated with ``scripts/ir_trial.tcl`` (OpenROAD's own grid
analysis, with the power of each cell from the sign-off power run of the
signed level). On the signed routed databases that script gives sign-off's
figures exactly (tile VDD 1.42 mV, top VSS 6.53 mV). Drops are at the power
virus's power, on the clock-tree databases; clock figures are the stage's
own report at global route.

========================= ========= ========= =============== ======== =================
Tile trial                VDD drop  VSS drop  SS insertion,   FF skew  Global route: SS
                                              skew                     setup, FF hold
========================= ========= ========= =============== ======== =================
signed (7fac3ff)          1.63 mV   1.67 mV   223.4-290.6,    46.6     -21.0, -14.9
                                              67.2
A: M5 pitch 2.7 um,       0.86      0.75      219.6-303.6,    57.5     +11.8, +8.1
padding 4 sites, rounds                       84.0
B: as A, M5 5.4 um        1.52      1.55      218.6-288.0,    48.1     +9.5, +8.0
                                              69.4
C: as A, no padding       0.77      0.86      219.7-321.5,    73.1     +18.2, +8.1
                                              101.8
D: as B, clock cells      --        --        219.6-291.3,    47.0     +11.1, +8.1
locked in the rounds                          71.7
E: as A, clock cells      --        --        268.0-361.3,    70.5     +1.4, +8.0
locked                                        93.3
F: M5 5.4 um, padding,    0.81      1.44      231.6-301.8,    52.2     +0.8, +8.0
buffers on strap pairs,                       70.2
locked
G: as F, M5 3.6 um        --        --        212.0-370.4,    120.8    +12.1, +8.0
                                              158.4
H: as F, a pair taken in  0.83      0.90      224.2-283.4,    45.1     +7.8, +8.0
the same or next row is                       59.3
passed over (committed)
========================= ========= ========= =============== ======== =================

In A and B the padding reached only 85 of about 970 clock buffers, because
a list of escaped names matches nothing in ``get_cells``; F to H look each
name up alone. The denser M5 grids halved the drop but took the M3 and M4
tracks of the clock nets with their via stacks, and the clock tree came out
of global route up to 80 ps later (E, G). Padding alone (B) gave 7%. Moving
each clock buffer onto a pair of M5 straps halved the VDD drop (F), and one
VSS square stayed at 1.44 mV where two leaf buffers in neighbouring rows
shared a pair, which H then avoids. H was built twice, the second time
after the settings' comments changed, with the same figures.

For the top, the grid of the top's run 12 was built again on its routed
database with ``pdngen -ripup`` and the changed grid script, and the drop
estimated on both rails:

==================================== ========== ==========
Top M8 straps (VSS : VDD)            VSS worst  VDD worst
==================================== ========== ==========
1 : 1, 6 um pitch (run 12)           6.53 mV    3.50 mV
2 : 1, 9 um pitch                    5.35 mV    5.94 mV
3 : 2, 15 um pitch (committed)       5.52 mV    5.17 mV
==================================== ========== ==========

A 3 um VSS strap gave 5.17 mV in an estimate made by adding shapes, but M8
allows at most 2 um (PDN-0107), with 1 um between long edges (M8.S.8).

Global route undone by its incremental route
--------------------------------------------

The tile's routed hold at FF was -14.3 ps where its global-route stage had
repaired to +8 ps, so its ECO stage put in 712 hold buffers, and their
route took 75 minutes (2.8 hours for the stage with two routes that
stopped on DRT-1231). A probe of the stage on the signed clock-tree
database showed why: the repair met +8.0 ps at FF and +1.7 ps at SS, and
after ``detailed_placement`` and the incremental route the same estimate
gave -14.9 ps and -21.0 ps. The clock nets next to the moved cells were
routed again (``clknet_1_1__leaf_clk_regs`` went from 20.3 fF to 25.2 fF of
wire, and ``clkbuf_1_1__f_clk_regs`` from 19.1 ps to 34.2 ps). The stage
now repairs in rounds until hold is within 1 ps of its margin, with every
cell on a clock net locked while the new cells are legalized, so that no
clock net is routed again. In trial H the first round held (+7.8 ps, +6.5
ps) and the second met +8.0 ps.

Port buffers at the pins
------------------------

Hold repair had put a buffer in front of 104 of the tile's 109 input
buffers, so a tile input pin's load in the view was a hold buffer's wire
and pin, not the input buffer that flat timing saw. Each port's buffer is
now placed at its pin, and the net between them is closed to repair. In
trial H all 108 signal inputs drive only their input buffer, within 8 um
of the pin, and all 147 port nets are closed to repair.

ECO route stops on pins without access (DRT-1231)
-------------------------------------------------

Pin access found an access point for every pin (``#stdCellPinNoAp = 0``
in every route log); the stops came from the routed wires. The detailed
router cuts its wires on its workers' edges (every 7 gcells, 3.99 um).
Where such an edge crosses a scan flop's long M2 pin, the net's wire keeps
two pieces in line that meet inside the pin with no via. The ECO route
uses the same gcell grid, so its third pass has the same edges, and a
worker on the side of the cut that holds none of the pin's access points
takes the pin up at the loose end and stops. The tile's route had 20 such
pins (13 D, 5 SI, 2 SE, all SDFHx1), among them both pins its ECO route
stopped on; top run 12's route had 34 (19 SE, 12 SI, 3 D). An example,
net ``net2835`` of the tile, whose D pin on ``u_export.entries[550]``
spans 17.078 to 17.230 um on M2 with its access point at 17.109 um::

    205 POINT [17001, 20097]   206 POINT_EXT [17100, 20097, 0]
    259 POINT [17100, 20097]   260 POINT_EXT [17109, 20097, 0]

The third pass's edge is at x = 17.100 um, where the two pieces meet.

Copies of the tile's routed database cut down to the nets with a pin in
the 3 x 3 worker regions around the pin were routed at four threads:

=============================================== ======================== ==========================
Copy                                            Markers per pass         End
=============================================== ======================== ==========================
tile route, one net's wires taken off           80, 80                   DRT-1231 on
                                                                         ``entries[550]/D``, third
                                                                         pass
same, cuts joined                               80, 80, 80, 0            no marker, 867 s
the tile ECO stage's placed database            167, 83                  same DRT-1231
same, cuts joined                               167, 83, 83, 0           no marker, 857 s
=============================================== ======================== ==========================

Copies of the top's route never stopped, with or without the joins, so
they show nothing either way. On both full routed databases the joins left
the same shapes and vias on every layer and no cut inside a pin (tile 20
nets, top 34), and the ECO route took them up at commit eef2b33. In the
clean build (below) the tile's ECO stage joined 22 nets, routed its 593
nets in one attempt with no stop, and its sign-off then found two of the
joined nets open, each at the V1 of the pin whose cut was joined::

    FAIL  routing      4 of 6 items passed, 419 s
            fail opens: 2 of 26439 signal nets open: u_south.write_data[12] (u_south.g_slot[6].slot_q[12]$_DFF_P_/D
            on V1 at 61.101 46.323 um does not reach _24500_/Y), net1432 (u_export.entries[1352]$_DFF_P_/SE on V1 at
            13.743 8.055 um does not reach u_export.entries[1172]$_DFF_P_/SE)
            fail rules/Min_Area/M2: 1 in .../routing/violations.txt: u_south.write_data[12] at 60.741 46.323 um

LVS and parasitics failed on the same two nets; every slack, electrical,
clock and SDC item passed. The ECO route now takes the wires of the nets
with a cut inside a pin off before it routes (commit 2efc147; 22 nets on
that ECO database, none left), and the top's ECO stage does the same
before its own route. The retry that takes a stopped net's wires off stays
as a guard.

The top's ECO stage was tried on a copy of run 12's route with its wire
repairs on and a 4 ps hold margin, with the joins: it added 4 hold
buffers, joined 34 nets and sent 10 to the router, and the machine's
memory ended it (22.5 GB) at 40% of the first pass with 48 markers and no
stop, beside the clean build's tile ECO. It shows nothing about the third
pass. Run again at commit 6620c7e, with the nets' wires taken off in
place of the joins (34 nets) and the trial process marked as the first
for the kernel to end should memory run out, it routed the 4 buffers'
10 nets and the 34 to no marker in seven passes (614, 321, 310, 7, 1, 1,
0) with no DRT-1231 stop, in 4,474 s at four threads; after it setup was
+12.2 ps at SS and hold +4.1 ps at FF (+1.4 ps on run 12 with Vt swaps
alone), by the stage's own extraction.

The clean ``make signoff``
--------------------------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` started at 22:13 on
2026-12-25 in a fresh clone of commit fc19793 with an empty build folder,
at the settings' thread counts (8, and 10 for detailed route). The clone
was moved forward (``git pull``) to commits eef2b33, a6cc77f and 6ea39ff
while the tile was routing; none of them changed an input of a stage that
had run by then (they changed the ECO route, which had not started, the
top's global route and stamp list, and documents). The tile's stages
repeated trial H to the figure (global route +7.8 ps and +8.0 ps, clock
224.2 to 283.4 ps at SS). Stage times and figures of this first attempt:

================= ========= ============================================
Tile stage        Time      Figures
================= ========= ============================================
synth to grt      5.5 min   global route +7.8 ps SS, +8.0 ps FF hold
route             4,426 s   0 markers
ECO               3,668 s   routed -15.4 ps SS and -2.1 ps FF hold before
                            it; 289 hold buffers, 593 nets routed in one
                            attempt (22 nets joined), no DRT-1231 stop;
                            after it +12.0 ps SS, +3.6 ps FF hold
slew, finish,     3.8 min   clock 215.2 to 270.8 ps (55.6 ps skew) at SS,
views                       125.8 to 163.4 ps (37.6 ps) at FF
================= ========= ============================================

The tile's ECO stage took one hour, against 2.8 hours for the signed
tile's (712 hold buffers, two routes stopped on DRT-1231). The tile's
sign-off, run beside the top's build, failed routing, LVS and parasitics
on the two nets that the joins had left open (above); its slack,
electrical, clocks, SDC, crossings, bench and coverage items passed before
the run was stopped to mend the cause. The top had reached its clock tree
on those views.

The run was started again at 00:48 on 2026-12-26 in the same build folder
at commit 2efc147. Its stamps kept every tile stage before the ECO stage,
whose script had changed.

In the second attempt the tile's ECO stage took the wires of the 22 nets
with a break inside a pin off, added 289 hold buffers and 5 slew buffers,
and routed in one attempt to no marker (3,617 s): setup +11.6 ps at SS and
hold +5.9 ps at FF after it (+12.0 ps and +3.6 ps in the first attempt).
The tile's ``signoff run --record -j 6``, beside the top's build, gave::

    SIGNOFF PASS cmu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=3.8845 period_ns=1 setup_slack_ns=0.011644 hold_slack_ns=0.005931 timed_endpoints=28388

Its drop at the power virus is 1.04 mV on VDD (0.164%) and 1.00 mV on
VSS, against 1.42 mV and 1.35 mV before; the clock root's square,
``clkbuf_1_1__f_clk``, went from 1.42 mV to 0.87 mV, and the worst square
is now a leaf buffer's (``clkbuf_leaf_8_clk_regs``). At 1.25 times that is
0.21%, within the 0.25% that clears a tile's hot spot. Sign-off's clock
figures are 223.4 ps of latency and 52.1 ps of skew (the stage's own
report: 215.2 to 270.8 ps at SS). runs/tile_drop_closure.png is its drop
map (1 um bins, blue none, red the worst).

.. image:: tile_drop_closure.png

The top's clock-tree stage then stopped in its new branch that moves the
core reset register to an earlier net of its tree: that branch ran for
the first time, and the report line after it read an arrival before
timing was brought up to date. Commit ffb8f92 mends that, and the top's
stages from the clock tree on were started again with ``make LEVEL=cmu
finish`` in the same build folder, the command that ``make signoff``
runs, so that the tile's sign-off is not repeated yet. Commit 81994bb
turns the top's ECO wire repairs on before that stage is reached (the
trial above). The clock-tree stage then moved the core reset register up its
tree (``Core reset register: clocked from clknet_1_1__leaf_clknet_zone_4,
508.7 ps at SS (was 553.8 ps; earliest register 490.4 ps)``) and ended at
+0.9 ps setup at SS and +9.0 ps hold at FF (run 12: -0.3 ps and +6.9 ps;
the top on trial H's views, with the register on its leaf: -20.0 ps on
the reset path into ``granted_record[35]``). The session that ran it
ended in the top's global-route stage, which was lost with it.

The third start, at 02:46 on 2026-12-26, was ``make signoff
SIGNOFF_FLAGS="--record -j 6"`` on the same build folder in the clone
moved to commit 96c3ff7, whose changes since 81994bb touched no input of
a stage (documents, records, the pending list and one comment of the
top's ECO stage, which had not run). Its stamps kept every tile stage and
the top's stages up to the clock tree; the tile's sign-off ran again
beside the top's build and passed as before (SIGNOFF PASS, 26 checks,
the same figures). The clone was moved to commit f3f7aa8 while the top's
views were written, before its sign-off; that commit changed the
hand-off step's LEF and two report scripts, and no input of a layout
stage. The third start ended at 06:39 with every step passed and make's
exit status 0, 3 hours 53 minutes after it began. The top's stages in this
start:

================= ========= ============================================
Top stage         Time      Figures
================= ========= ============================================
global route      1,464 s   four repair rounds (setup at SS -16.0,
                            -6.4, -7.4, -4.3 ps; 96 hold buffers in
                            all), then the slew repair on the last
                            route (11 pins, 14 buffers): -2.4 ps at SS,
                            hold +9.6 ps at FF; 0 overflow
route             3,159 s   0 markers
extract, ECO      2,260 s   routed -13.6 ps at SS (TNS -43.5 ps), hold
                            +2.2 ps at FF; 82 cells to SLVT on 11
                            paths and 16 on 3 tile-input paths, 3 hold
                            buffers, 8 nets with changed pins and 36
                            with a break inside a pin routed in one
                            attempt (502, 308, 287, 6, 0 markers, no
                            DRT-1231 stop); +9.3 ps at SS, +3.6 ps at
                            FF after it
slew, finish,     7.5 min   no pin over the slew limit; 53,795 cells
views                       (taps and fill aside), 475 SLVT (0.9%)
================= ========= ============================================

The top's global route came out 9 ps better than on the trial's views
(-2.4 ps against -11.7 ps), and its detailed route 11 ps worse than its
global route, as run 12's did (-4.5 to -11.0 ps). The ECO stage's route
took 35 minutes at ten threads, against 75 at four threads in the trial
on run 12's route, and took hold from +2.2 ps to +3.6 ps with 3 buffers
where the trial added 4.

The top's ``signoff run --record -j 6`` then gave (2,889 s, the deck's
windows the longest)::

    PASS  slack        42 of 42 items passed, 484 s
    PASS  ir           2 of 2 items passed, 902 s
    PASS  mutants      2 of 2 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 2889 s
            note: the deck ran on 214 of the die's 1066 windows; --seed draws others
    SIGNOFF PASS cmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=103.84 period_ns=1 setup_slack_ns=0.00935 hold_slack_ns=0.003611 ...

(The lock was not applicable in the clone, where sign-off found no locked
limits to compare; the release runs below compared them.) Both hand-off
sets were built, and each one's SDC in sta alone came within the
comparison's tolerance of sign-off's worst setup and hold in both modes at
all three corners (``handoff_compare: PASS``). Hold was equal everywhere,
and the top's setup at SS too (9.350 ps; hold 3.611 ps at FF); the top's
setup in func mode read 1.8 ps less at TT and 4.9 ps less at FF, because
the hand-off SDC keeps one reference register for every corner. The power-virus activity on the final netlists
gives 71.78 mW at gate level, 103.78 mW with the SRAMs' 32 mW, against
sign-off's 103.84 mW. The own checks all passed::

    clk  64510 sinks  471.6 to 553.4 ps  81.9 ps skew  (SS, both modes)
    clk  64510 sinks  321.6 to 375.2 ps  53.6 ps skew  (FF, both modes)
    cmu_tile alone    214.7 to 270.8 ps  56.1 ps skew at SS, 125.1 to 163.4 ps 38.3 ps at FF
    flat timing       setup SS +9.1 ps, hold FF +3.5 ps
    vt_share          unit, 8 tiles and top: 264,411 cells, SLVT 0.20%
    channels          11.88 um between tiles and in the link channel, 11.77 um to the SRAM region
    reset_x           1001 checks, 0 with an unknown control output (RTL and netlist)
    scan_shift        10 chains, longest 8619 flops, 640 bits compared, 0 wrong
    bist              BIST_STATUS 0x00000200 after 29 polls (FAIL 00000000, BUSY 0, DONE 1)

Release runs
~~~~~~~~~~~~

``signoff run --release`` on the same databases, each with its own
``--out``, from the clone at commit f3f7aa8 with the locked limits in
place: the top gave SIGNOFF PASS with 30 checks (``lock`` and ``record``
passed, the figures equal to the recorded ones), and the tile SIGNOFF PASS
with 28. A first release run of the tile, before the locked limits were in
place, gave SIGNOFF PASS with 27 checks and the lock not applicable.

Before and after
~~~~~~~~~~~~~~~~

Each level before the changes of this record (tile of commit 7fac3ff, top
run 12) and in the clean build. Drops are sign-off's at the power virus;
clocks are the own check's, flat for the unit and alone for the tile, both
modes; the top's cells are its own, the tiles and SRAMs aside.

=============================== ===================== =====================
Figure                          Before                Clean build
=============================== ===================== =====================
tile, worst VDD / VSS           1.42 / 1.35 mV        1.04 / 1.00 mV
tile, clock root square         1.42 mV               0.87 mV
tile, at 1.25 times (share      0.28% (not cleared)   0.21% (cleared)
0.25%)
tile clock at SS                215.2 to 278.9 ps,    214.7 to 270.8 ps,
                                63.6 ps skew          56.1 ps skew
tile clock at FF                128.7 to 173.9 ps,    125.1 to 163.4 ps,
                                45.2 ps skew          38.3 ps skew
tile setup SS / hold FF         +4.4 / +3.8 ps        +11.6 / +5.9 ps
tile instances                  26,706                26,329 (-377: 289
                                                      hold buffers in the
                                                      ECO stage, 712
                                                      before)
top, worst VDD / VSS            3.50 / 6.53 mV        5.17 / 5.52 mV
top, ``u_desc_ram3`` square     6.53 mV (VSS)         5.33 mV (VSS)
top, at 1.25 times (share       1.30% (not cleared)   1.09% (cleared)
1.25%)
unit at 1.25 times, VDD / VSS   0.98% / 1.56%         1.23% / 1.29%
flat clock at SS                464.2 to 552.9 ps,    471.6 to 553.4 ps,
                                88.7 ps skew          81.9 ps skew
flat clock at FF                315.8 to 377.9 ps,    321.6 to 375.2 ps,
                                62.1 ps skew          53.6 ps skew
top setup SS / hold FF          +12.0 / +1.4 ps       +9.3 / +3.6 ps
flat setup SS / hold FF         +6.5 / +1.2 ps        +9.1 / +3.5 ps
top instances                   53,764                53,779
=============================== ===================== =====================

.. image:: top_drop_closure.png

runs/top_drop_closure.png is the top's drop map in the clean build (both
rails, 1 um bins, blue none, red the worst; run 12's is
runs/top_drop.png), and runs/top_route_closure.png its layout.

Tile views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f mk/reports.mk tile-inputs`` times the worst path through every
input pin of every tile (856 pins) twice at each corner: with the tiles'
timing views, as the top's stages and sign-off do, and flat, with the
tiles' netlists and parasitics. On run 12 (tile of 7fac3ff) and on the
clean build:

=============================== ======================= =======================
Pin, corner                     Run 12: views, flat     Clean build: views,
                                                        flat
=============================== ======================= =======================
largest gap, setup at SS        65.1 ps on              50.3 ps on
                                ``u_tile0/cfg_max_      ``u_tile0/cfg_max_
                                rounds[2]`` (146.2,     rounds[0]`` (147.6,
                                81.1)                   97.3)
least flat setup at SS          41.0 ps                 53.0 ps
largest gap, hold at FF         17.6 ps on              17.2 ps on
                                ``u_tile3/north_valid`` ``u_tile3/north_last``
least flat hold at FF           9.7 ps                  20.6 ps
=============================== ======================= =======================

The port buffers at the tiles' pins took the gap down by 15 ps at most:
the views still read the configuration inputs and ``rst_n`` 35 to 50 ps
better at SS. The path shows why. ``cfg_max_rounds[0]`` leaves the top's
register and its buffer chain and reaches ``u_tile0`` at 216 ps of slew
over 49 fF; flat, the tile's port buffer there takes 56.9 ps, while the
view's setup at that pin is one scalar (13.8 ps, ``setup_rising``), which
``write_timing_model`` takes at one input slew. The views have no slew
axis for their constraints, so no placement of the tile changes this. The
top's ECO stage keeps its 80 ps margin on paths into the tiles (it swapped
16 cells on three such paths in the clean build), and flat timing passes.

.. image:: tile_route_closure.png

The clean build's final tile (``scripts/placement_picture.py`` on its
6_final.odb at 2 pixels a um): standard cells coloured by the unit prefix
of their names, the rest grey.

Integration notes tried from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit f8af64b, with a copy of the clean build as its
build folder, was used with only the README and the integration notes as
the guide. ``make LEVEL=cmu handoff`` remade the hand-off set in 33.7
minutes (7.5 GB at most) with no layout stage run, every file equal to the
clean build's but the simulation log, and its SDC sessions passed. An
OpenSTA session written from the notes gave setup +9.12 ps at SS and hold
+3.48 ps at FF, the own checks' flat figures. The trial found gaps in the
notes, each mended in them since: the libraries to read were not named,
the ``liberty/`` folder was not listed (shift mode with the kit's own SEQ
libraries leaves 55,672 endpoints untimed, flat, with the same worst
slack), the reading order contradicted the SDC's header, the flat session
was not told apart from sign-off's with the tiles as cells, the hand-off
comparison was called exact where it allows the reference register's
offset (the top's setup at FF is 4.9 ps less than sign-off's), a table
cell was left unfilled, ``clk`` to ``result_valid`` is about 770 ps at SS
rather than 840 ps, chain 9's budget was left out, and three VDD straps
at the west end have no bump. The BIST registers, the reset behaviour, the
clock figures and the GDS were not tried.
