Top detailed routing
====================

The top's first detailed routes stopped at the SRAM pins, and the fix is in
the macro placement. All runs here used the 25-site tile's two-pass views
(``TILE_VIEWS=build/tile_views``, the views of runs/tile_route.rst before
its ECO stage), five threads for routing, and 64 passes in one call.

Pins on the track grid
----------------------

The SRAM pins are 24 nm squares on M4 at the macro's pin edge, inside the
macro's M1 to M4 obstruction. Run 3b (commit ee92789) stopped in its first
pass with DRT-0255 ("Maze Route cannot find path") on eleven pins of the two
mirrored descriptor RAMs. An M5 track crossed those pins 4 nm from their
centre, while it passed 6 to 8 nm clear of the other six RAMs' pins. Moving
the SRAM grid's M5 strap did not change it.

Run 4 (the RTL of commit 38cfd0c, with the descriptor RAMs of the west
column moved four sites west so that no M5 track crosses a pin) ran its
first pass to the end, 12,523 markers in 55 minutes, and then stopped on a
single open pin::

    Error: net10855 1 pin not visited #guides = 9
    INSTTERM: (INST/CELL/TERM/NET) hold10919 BUFx2_ASAP7_75t_R Y net10855
    [ERROR DRT-0206] checkConnectivity error.

The route ended on the M5 track 8 nm beside a ``u_desc_ram0`` pin. The pin
centres also lay off the M4 tracks (48 nm apart), and pin access warned
about every SRAM pin (DRT-0418, DRT-0419). We ran ``pin_access`` on run 4's
global-route database as it stood and with each SRAM moved down 12 or 24 nm
onto the M4 tracks: the 856 warnings fell to none. A trial route of that
database with the RAMs so moved (build/cmu_trials/route_y, the committed
route stage at five threads) routed to the end with no open pin::

    pass        0       1      2      3     4     5     6
    markers     14,655  1,951  1,335  43    9     9     0

It took 12,726 s in detailed route, and the antenna check found no
violation. That database is a trial, not a stage of the flow: its RAMs
were moved by 12 and 24 nm after global route, and its RTL is the one
before the find-window union unit. Both moves are in flow/cmu/macros.tcl (commit
8c09890), which checks every SRAM pin against the M4 tracks.

Global-route repair
-------------------

Run 3b's global route ended at -41.2 ps setup at SS and -14.4 ps hold at FF,
after reaching +0.4 ps before its hold buffers were legalized and their
nets routed again. The stage now repairs setup and hold a second time after
that reroute. Run 4, otherwise on the same scripts and RTL as run 3b:

========================== ================ ==============
Figure                     run 3b           run 4
========================== ================ ==============
setup at SS, placed        +3.2             +2.8
setup at SS, clock tree    -1.3             +4.5
hold at FF, clock tree     +8.9             +7.2
setup at SS, global route  -41.2, -1.81 ns  -2.6, -2.6 ps
hold at FF, global route   -14.4            +10.0
global route stage         1,763 s          1,914 s
========================== ================ ==============

Run 4's global route left slews of up to 527 ps on the ``scan_mode`` nets
that cross the tile row, which the repair left as they were. The port is
held constant by case analysis in both modes, so the ECO stage now frees
``scan_mode`` for its repair as it frees ``scan_en``.

Run 5, on the retimed union unit
--------------------------------

Run 5 is the RTL of commit 88e276a with the scripts of commit 8c09890:
44,476 cells at synthesis, 54,069 instances after the clock tree. It placed
at -93.3 ps (TNS -131.2 ps) and was -94.1 ps (TNS -317.7 ps) after its
clock tree, against the -25.4 ps that the same RTL placed at with the
previous macro placement. The worst path leaves ``granted_valid`` beside the
arbiter (x = 392 um), crosses to the epoch and union logic (x = 557 to 595
um) and comes back to the epoch control's launch flop (x = 392 um)::

    granted_valid$_SDFF_PN0_/QN      590.0   (clock at 516.1)
    place11055/Y  BUFx12f_SL         962.7
    _54980_/Y     AO21x2_SL         1102.8
    place10327/Y  BUFx12f_SL        1321.0
    _79701_/D                       1538.2   (clock at 450.0)
    slack                            -94.1

About 450 ps of it is wire and repeaters. The two flops stand within 1 um
of each other, yet the capture clock arrives 66 ps before the launch clock,
because they hang on different leaves of the tree. The next five failing
endpoints also start at ``granted_valid`` and end in the epoch control
(``clear_half`` -72.6 ps, ``state`` -51.2 and -32.5 ps, ``oldest`` -25.1 ps),
through its grant and start decode. The launch path can be cut without
changing any cycle: the records in flight are a function of
``granted_valid``, ``granted_epoch`` and the descriptor write one cycle
behind them, so they can be registered from the arbiter's grant and
``granted_valid`` a cycle earlier, and ``merge_busy`` then comes from flops
alone. The grant's decode into ``start`` needs the same treatment or the
epoch control placed beside the arbiter. Neither has been made or run.

Run 5's global route did not clear its overflow in the router's 50 extra
iterations (about 70 minutes), took the non-default rule off the clock net
``clknet_zone_7`` and began another 50, and then a third round. It was
stopped in that round, three hours into the stage, with no database. Its pin access found planar access for all 922 SRAM access
points it generated, with none left without one. The old RTL's run 4
cleared its overflow within its first global route (1,914 s for the whole
stage). Run 5 has 54,069 instances after its clock tree against run 4's
40,177, which is the likely cause, but the congestion map has not been
read.


Run 6, the grant decoded by epoch
---------------------------------

The epoch control now takes the grant decoded by epoch from registers of
its own (``granted_half``, and ``desc_write_half`` a cycle later, commit
e935bcc), which equal the old decode of ``granted_valid`` in every cycle.
All bench runs pass with the same figures, and coverage and mutants pass at
both levels. Run 6 built the top from that RTL with the tile's global-route
views (``TILE_VIEWS=build/tile_grt``, written by ``VIEWS_FROM=grt`` so that
they carry the tile's clock tree). It placed at +4.1 ps and was -21.2 ps
(TNS -227.5 ps) after its clock tree, now on the core reset: the
distribution register ``core_reset_n`` stands beside the reset synchronizer
at the east end (x = 786 um) and reaches the epoch control's flops in the
link channel at x = 350 um through 870 ps of buffered wire.

Run 6's global route did not clear its overflow either. A separate global
route of its clock-tree database with five extra iterations ended at 30,409
overflow, 12,845 of the 13,768 overflowed cells at zero capacity over tiles 6
and 7 (x = 520 to 680 um), where the tiles block M2 to M6 and no horizontal
layer crosses. The nets there belong to union unit cells that the placer had
put into the port strip above those tiles: 2,277 cells (313 um2) west of the
region, against 4,451 um2 of cells inside it. The logic columns of 30 um
held the union unit at the placement density of 0.6 with nothing to spare.

Run 7, wider logic columns
--------------------------

Run 7 widens both logic columns to 36.048 um (commit b053087; a whole number
of sites and M5 tracks away from 30 um, because 36.0 um put the parent RAM
seam's pins on an M5 track and the floorplan stopped). The die grows from
803.9 to 816.0 um. With the same netlist and tile views:

========================== ================ ==============
Figure                     run 6            run 7
========================== ================ ==============
cells in the port strip    313 um2          28 um2
setup at SS, placed        +4.1             +1.8
setup at SS, clock tree    -21.2, -227.5    -1.7, -2.1
hold at FF, clock tree     +8.7             +8.7
overflow at global route   30,409 (trial)   0 after 10 extra iterations
setup at SS, global route  --               +0.1, 0
hold at FF, global route   --               +9.9
instances, global route    --               55,713
========================== ================ ==============

At global route the worst paths are the registered grant into the union
unit's queue (+0.1 ps), the window counter of the registers (+0.4 ps) and the
emitter into a descriptor RAM (+1.6 ps). Nine pins are over the 320 ps
slew limit, the worst ``granted_record[23]`` (521 ps) on the way from the
arbiter in the link channel to the union unit. The stage's own clock report
gives clk insertion up to 631.6 ps at SS (86.5 ps for the earliest sink,
which is on ``pclk``), over the 600 ps of the unit; the flat check across
the hierarchy has not been run on this database.

Run 7, routed
-------------

Run 7's detailed route (the committed route stage, five threads) converged
in 5,778 s with no antenna violation::

    pass        0       1      2      3     4     5     6     7
    markers     20,935  2,649  1,836  63    6     5     5     0

Its first pass left more markers than the trial of run 4's database
(14,655), on the denser netlist, and the last passes worked on a short to
VSS and a spacing marker beside the SRAM columns. The top then went to its
GDS without the ECO stage, which had not been run on it: the routed
database was copied to ``6_final.odb``, the finish stage wrote the netlist,
DEF and parasitics with the final tile views, and the GDS was streamed
with the final tile's GDS. The top's figures at finish, with extracted
parasitics and the final tile views:

========================== ================ ================
Figure                     global route     routed, no ECO
========================== ================ ================
setup at SS, WNS, TNS      +0.1, 0          -68.5, -3.77 ns
hold at FF, WNS, TNS       +9.9, 0          -20.6, -0.29 ns
clk insertion at SS        86.5 to 631.6    83.5 to 637.6
========================== ================ ================

The worst setup path starts at the core reset's distribution register
``core_reset_n``, which stands beside the reset synchronizer at the east
end and is clocked 616 ps after the clock pin, and ends in the link
receivers of tile 1 (clock at 446 ps) after 780 ps of buffered reset
fan-out. The hold misses are in the link receivers too, where the final
tile views moved the tiles' clock arrivals against the global-route views
that the top was built with.

Whole sign-off of run 7
-----------------------

``signoff run signoff/cmu.toml --record`` (35 minutes, figures in
runs/signoff.csv) ended in SIGNOFF FAIL with 19 checks passed, among them
routing, drc (on 214 of 1,066 windows), equiv, rtl, gatesim with the scan
test on the final netlists, mutants, sdc and power (103.8 mW on the power
virus at SS, each tile counted with its own 3.87 mW). It failed:

* structure and crossings, for want of entries in the configuration: the
  top's two lockup latches, the reserved result bits, the unread write data
  bits and the clk to pclk crossings of the APB bridge. Those entries are
  now in signoff/cmu.toml, and ``--only structure,crossings`` passes with
  them.
* slack, electrical and clocks, on the figures above, for want of the ECO
  stage.
* grid, macros and ir: the parent RAMs' VDD is cut off. Each parent RAM's
  SRAM grid has M6 straps over about 5 um of its width, and only one M7
  strap crosses that span, of VSS, so no V6 reaches VDD. The IR check then
  cannot run.
* lvs: that open, and one short from net9898 into ``u_tile7``, where the
  top routed inside the final tile's obstruction, 0.33 um wider on the
  east than the global-route abstract that run 7 was built on. The macros
  check reports the same difference of the LEFs.

ECO stage on run 7, trial
-------------------------

The committed ECO stage ran on a copy of run 7's routed database with the
final tile views, at eight threads from a trial file (the top's setting is
five). Before its reroute the resizer reached setup +10.1 ps at SS and
hold +15.0 ps at FF against -68.5 ps and -20.6 ps: seven clock drivers
sized up, 54 cells resized for setup, 6 slew buffers and 2,351 hold buffers
(most on scan inputs, at the top's hold margin of 10 ps plus 5). Its
detailed route of 5,211 nets took the wires off two more nets for DRT-1231
and did not converge::

    pass        0      1     2      3     4
    markers     3,725  428   4,148  855   4,539

It was stopped after the fifth pass, 1 h 50 min into the stage, with no
database. The markers rise on every even pass, where the router's schedule
rips up wider regions around the 2,351 new buffers. The next try should
ask for fewer hold buffers (the tile's ECO at a 10 ps margin needed 214
against 1,915 at 15 ps), after the top is built on the final tile views,
which removes most of these hold misses at their source. The trial is not
a stage of the flow and no sign-off ran on it.

Run 8, final tile views
-----------------------

Run 8 is the RTL of commit e935bcc built with the tile's final views (the
tile of commit 9dc2d29 after its ECO stage, ``build/cmu_tile``), the grid of
commit afb0211, and the scripts of commit e63fbc5, at ten threads:

* The core reset's register stage and its synchronizer stand under the
  die's centre in the link channel (x = 408 um, flow/cmu/placement.tcl),
  so that no load is further than about 400 um from them.
* Each SRAM clock pin has a buffer of its own beside its nearest register
  leaf, fed from the leaf's input, instead of loading the leaf. In run 7's
  clock-tree database the registers beside the SRAMs came up to 75 ps
  after the rest of the east zone.
* In the three zones that hold clock gates, the tree builder splits the
  ungated registers into a subtree of their own, which in run 7 came 55
  to 62 ps before the gated registers (mean arrivals at SS with the
  placement estimates, zone by zone). Those zones are now balanced on their
  gated registers, and the ungated subtree gets delay buffers of its own.
* The ECO stage's hold margin is 8 ps (``eco_hold_margin``), not 15.

The clock-tree stage ran from the script before its balance loop became one
procedure; the committed script (same commit) gave a byte-identical
clock-tree database from run 8's placed database.

========================== ================ ================
Figure                     run 7            run 8
========================== ================ ================
setup at SS, placed        +1.8             +7.7
setup at SS, clock tree    -1.7, -2.1 ps    -11.9, -194.5 ps
hold at FF, clock tree     +8.7             +9.0
delay buffers in the zones 63               52 and 8 (ungated)
top clk sinks, clock tree  83.5 to 631.6    86.8 to 562.5
setup at SS, global route  +0.1, 0          +1.3, 0
hold at FF, global route   +9.9             +10.0
overflow at global route   0                0
instances, global route    55,713           54,125
========================== ================ ================

The clock-tree figures for the top's sinks are the stage's own clock
report (placement estimates, the platform's clock wire RC). With clock
wires estimated as M6, the mean arrivals of the zones' registers at SS lie
between 542.6 and 555.0 ps, gated and ungated alike; the east zone spans
486.8 to 553.8 ps, and only one register (``u_union.side[1][14]``, on a
leaf that the tree builder hangs at its fourth level) is earlier than
519.7 ps (build/trials, not committed).

The worst path after the clock tree starts at ``core_reset_n`` (clocked
at 552.3 ps) and ends in the union unit's entry registers at the east end
(clocked at 470.2 ps), through 887 ps of buffered fan-out; global route
repaired it. Global route left five pins over the slew limit: the core
reset synchronizer's D and SETN pins, tied high by a TIEHI that stayed
beside the APB reset synchronizer 400 um east (601.8 ps), and two data
pins of the union unit and the arbiter (405.5 and 365.6 ps). The ECO stage
now gives such pins a tie cell of their own.

Run 8, routed
-------------

Run 8's detailed route (the committed route stage, ten threads) converged in
3,791 s with no antenna violation::

    pass        0       1      2      3     4     5     6
    markers     21,723  2,491  1,933  53    2     2     0

With its extracted parasitics and the final tile views, the routed top
misses setup at SS by 56.1 ps (TNS -712.9 ps) and hold at FF by 28.5 ps
(TNS -723.5 ps), against +1.3 ps and +10.0 ps at global route. The worst
setup path runs from the epoch control at the east end (``u_epoch``,
clocked at 602.1 ps) to the arbiter's ``granted_record`` (clocked at 522.1
ps): the routed clock of the east zone, behind its 440 um trunk branch,
arrives about 80 ps after that of the link-channel zones, where the
balance at the clock-tree stage had put them within 16 ps of each other
on M6 estimates. The hold misses are in the link receivers.

ECO stage on run 8
------------------

The committed ECO stage (commit cd69ba1, eco_hold_margin 8 ps) ran on run
8's routed database in make's chain:

* two tie cells for the core reset synchronizer;
* two trunk taps' far loads moved to copies of the tap buffer: the first
  delay buffer of zones 1 and 7, which legalization had put 49 um and 37
  um from their taps (the copy rule takes any buffer's loads over 20 um
  away, trunk taps included);
* repair_design: 6 buffers in 5 nets; setup repair from -84.9 ps (with
  wire-load estimates on the nets the steps above had changed): 36 cells
  sized up, 87 swapped to a faster Vt, 4 cloned, one load split; it
  stopped short (RSZ-0062);
* hold repair: 269 buffers for 306 endpoints, to +8.0 ps.

Its detailed route of 756 nets stopped once on DRT-1231 and started again,
then ran 2,863, 309 (first start) and 3,154, 595, 563, 307 and 289 markers,
where it stayed for the remaining passes: 272 of the 289 lie in the link
channel (y < 13 um), 247 of them metal spacing and 19 shorts. The stage took
4,587 s. Its extracted result was worse than its input: setup -108.5 ps at
SS, through a cloned BUFx8 whose input reads 438 ps of slew, and hold -13.8
ps at FF. It was not adopted (database kept in the build folder, not
committed). As for run 7, the routed database went to ``6_final.odb``
unchanged, and the finish stage, the GDS and the views were made from it.

What the ECO stage needs, from this run: the nets it changes have no
parasitics until they are routed, so its repair should run on
global-route estimates of them (``estimate_parasitics -global_routing``
after an incremental global route) rather than on wire-load models; no
cloning; hold buffers in the link channel only where it has room, or the
channel's clock skew fixed first, which is where most of the 306 hold
endpoints come from; and a full detailed route from the ECO's guides when
the incremental one stalls.

Whole sign-off of run 8
-----------------------

``signoff run signoff/cmu.toml --record`` on run 8 finished without its ECO
stage (27 minutes, figures in runs/signoff.csv) ended in SIGNOFF FAIL with 19
checks passed, among them equiv, bench, coverage, gatesim, mutants, power
(103.8 mW on the power virus at SS), crossings and structure. Grid, macros and
clocks passed every item of their own and failed only because pending rows
for them were still listed (run 7's VDD cut-off, LEF mismatch, clock slew and
port skew), which are now removed: both rails are connected and fed, the
clock slew at TT is at most 42.0 ps and the worst port register is 39.2 ps
from the mean at FF. Open or failed:

* slack: setup -56.1 ps at SS (45 endpoints), hold -28.5 ps at FF (49
  endpoints), both shown above; in shift mode ``rst_n`` reaches
  ``core_reset_n`` 45.9 ps after its 1 ns bound, because that register now
  stands at the die's centre, about 400 um from the west pin.
* electrical: 21 pins over the slew limit at SS, the worst the core reset
  synchronizer's tied pins (679 ps).
* ir: VDD drops 0.55% (3.45 mV), VSS rises 2.16% (13.6 mV at
  ``place12620``, 642.3 um, 10.8 um), over the top's 2.0%. The worst
  terminals all lie in the link channel under tile 7 (x = 630 to 660 um,
  y = 10.8 um). The nearest VSS feed points stand 28 um north of them, at
  y = 39.2 um, against 3.4 um for VDD (runs/top_drop.png,
  scripts/drop_map.py).
* lvs and routing: one short on M4 at 592.208 um, 10.248 um between VSS and
  ``net10275`` (``rst_n`` into ``u_tile7``), where an M5 VSS strap of the
  link channel ends on its via stack to the rail; the router had reported
  no marker.
* drc: 21 markers of V7.AUX.1 (V7 must be inside M7 and M8) in a row at
  710.25 to 710.40 um, 70.08 um, at the end of the SRAM grid's new M7 straps;
  the deck ran on 214 of 1,066 windows.
* levels: the tile is still open (its own sign-off of commit 9dc2d29).

Run 8's drop map (runs/top_drop.png at commit bff4b70) has since been
replaced by run 10's, below.

Run 9, commit 3bfd67f
---------------------

Run 9 is the RTL of commit e935bcc on the tile views of commit 0437177,
with the top scripts of commit 3bfd67f, each aimed at an item of run 8's
sign-off:

* The tile grid's halo is 1.89 um below the tiles (2.16 um before), so the
  link channel's M5 straps reach the VSS rail of its top row (y = 10.8 um)
  with via stacks. At 2.16 um that rail lay on the halo's edge and was fed
  only in the channels between the tiles, about 100 um apart; run 8's VSS
  hot spots (13.6 mV) were all on it. The new floorplan was read back: the
  straps now end at 10.823 um with a via at 10.8 um.
* pdngen's V7 arrays 24 nm tall, where an SRAM grid's M7 strap ends 28 nm
  into an M8 strap (six above the lower SRAMs, y = 70.08 um), are taken out
  after the grid is built.
* Every trunk net got twice the width and twice the spacing on M5 to M7.
  Run 8's two level-2 trunk nets had 32.8 and 33.4 fF at global route and
  21.9 and 45.2 fF routed, on wires of the same 172 um.
* Global route frees ``scan_mode`` for its repair, so that the shift-mode
  path from ``rst_n`` through the synchronizer's bypass is repaired (run 8:
  -45.9 ps against its 1 ns bound), and repairs slew with a 10% margin.
* The core reset synchronizer's tied pins get TIEHI cells of their own
  beside it (run 8: 679 ps of slew from a TIEHI 400 um east).

Global route and its repair gave +0.4 ps of setup at SS and +10.1 ps of
hold at FF, 53,378 instances. The second round of repair started from
-84.9 ps (329 endpoints; run 8: -19.8 ps, 14 endpoints) after the first
round's incremental global route. A trial of the same scripts at four
threads on the previous tile views (build folder of its own, not committed)
started that round from -174.6 ps on 2,801 endpoints, with ``core_reset_n``
clocked at 595.9 ps against 428.6 ps at the emitter, and ended at -79.1 ps;
its thread count gives a different placement of the repairs, so only the
ten-thread run counts.

Detailed route did not converge: after 23,183, 3,317, 2,327 and 316
markers it stayed between 167 and 278 for 48 passes, and was stopped in its
52nd pass (188 markers, 165 of them Rect Only on M5 and 12 on M6, where the
wide trunk wires' joints are not rectangles). No database of it was kept.
The trunk rule keeps only the double spacing from commit 1d25069 on; run
10 is that change alone.

Run 10, commit 1d25069
----------------------

Run 10 is run 9 with the trunk rule at double spacing only (commit
1d25069; the placement script of commit ce0b186 gives the same placements
and ties), the RTL of commit e935bcc and the tile views of commit 0437177,
at ten threads. Make reran it from global placement.

========================== ================ ================
Figure                     run 9            run 10
========================== ================ ================
setup at SS, clock tree    --               -21.4, -27.3 ps
hold at FF, clock tree     --               +8.7
delay buffers in the zones --               52 and 7 (ungated)
setup at SS, global route  +0.4, 0          +0.3, 0
hold at FF, global route   +10.1            +10.0
second repair round from   -84.9 ps         -73.5 ps (288 endpoints)
overflow at global route   0                0
instances, global route    53,378           53,367
========================== ================ ================

Its detailed route (the committed route stage) converged in 3,780 s with no
antenna violation::

    pass        0       1      2      3     4     5     6
    markers     22,903  2,662  1,976  41    3     3     0

With its extracted parasitics the routed top misses setup at SS by 39.7 ps
(TNS -0.89 ns) and holds at FF by 0.2 ps. The worst path is run 8's: from
the epoch control (``u_epoch.half_blocked[0][6]``, zone 5, clocked at 540.4
ps) into the arbiter's ``granted_record[26]`` in the east zone (clocked at
464.8 ps with the early derate), through 923 ps of logic and wire. The
routed registers' median clock arrivals at SS, in 40 um bins from x = 160
um on, lie at 517 to 554 ps under the tile row (536 to 554 ps under tiles
4 to 7) and at 522 to 530 ps in the east region: the east zone, behind its
own 440 um trunk branch, comes up to 30 ps before zones 4 to 7 once
routed, where the clock-tree stage had balanced it 6 ps early (542.0
against 547.9 ps).

Whole sign-off of run 10 without an ECO stage
---------------------------------------------

The routed database was copied to ``6_final.odb`` and the finish stage and
the GDS were made from it by hand (the committed scripts, outside make).
``signoff run signoff/cmu.toml --record -j 4`` (84 minutes, beside the ECO
trials below) ended in SIGNOFF FAIL with 23 passed. Routing, drc, lvs and
ir passed every item of their own and failed only on their pending rows
from run 8, now removed:

* lvs and routing: no short; run 8's short at the link channel's via stack
  is gone.
* drc: no V7.AUX.1 marker on the 214 windows drawn.
* ir: VSS rises 1.04% (6.53 mV, at the east descriptor RAMs' terminals),
  VDD drops 0.56% (3.56 mV), both within 2.0%. Run 8's VSS hot spot in the
  link channel (13.6 mV) is gone with the via stacks on the channel's top
  rail.
* clocks: 16 of 16 items; grid and macros pass.

Open: slack, setup -39.7 ps at SS (122 endpoints, 0.888 ns in all) and, in
shift mode, ``rst_n`` to ``core_reset_n`` 24.8 ps over its 1 ns bound;
hold passed (+0.17 ps at FF). Electrical: ``granted_record[31]/D`` at 410.7
ps of slew and ``_47882_/A1`` at 324.6 ps (limit 320 ps), and ``_47484_/Y``
driving 24.09 fF (limit 23.04 fF).

The project's checks on these final netlists: the flat clock check passes
in both modes (clk 471.4 to 563.6 ps, 92.1 ps of skew at SS; 319.4 to 385.9
ps, 66.5 ps at FF; run 8 had 115.4 ps at SS). Flat timing gives setup -39.1
ps at SS, hold +9.5 ps at SS and -1.0 ps at FF (TNS -4.2 ps), the FF misses
inside tile 3 (``u_tile3/north_add[1]``), where the top's trunk adds
on-chip-variation pessimism that the tile alone does not see: the tile
signed off with 1.4 ps of hold.

ECO stages on run 10
--------------------

The shared ECO stage (flow/eco.tcl with the top's hold margin at 5 ps; run
in a build folder of its own) resized 153 cells for setup (134 of them to a
faster Vt), cloned 3, added 4 slew buffers and 26 hold buffers, and sent 399
nets to the router. The router stopped twice on scan enable pins without
access (DRT-1231, ``g_link[4].u_link_rx.entries[92]`` and
``u_emitter.member[0][314]``), the stage took those nets' wires off, and
the route then stayed at 1,947 markers from its fifth pass to its last
(4,309, 2,261, 2,226, 1,951, 1,947, ...). Its extracted setup was -87.6 ps;
it was not adopted.

The top now has an ECO stage of its own (flow/cmu/eco.tcl), which repairs
setup by Vt swaps alone: a cell on a path within 10 ps of failing goes to
its SLVT twin, after a check that the twin's outline and pin shapes are
the same, so no wire changes. Slew, capacitance and hold repairs, whose new
cells must be routed, are a setting (``eco_wire_repairs``). Two trials
with them on, each in a build folder of its own, stopped in detailed route
on the same scan enable pin, whatever was added: 11 hold and 2 slew buffers
(hold margin 2 ps), then the 2 slew buffers alone (6 nets). Two more tries
with the 2 slew buffers took off the wires of the two scan enable nets
(25 and 22 pins) as the router stopped on them. The first was stopped for
time in its second retry; the second left 613 markers after its first
pass and 598 at 40% of its second, where it was ended by the machine
running out of memory beside a sign-off run, which is far from converging
for 8 changed nets. The committed setting is off. In make's chain
the stage swapped 1,098 cells to SLVT in two rounds (103 s) and changed no
wire: setup +5.7 ps at SS and hold +0.2 ps at FF with the stage's own
extraction. After the stage's last edit (the retry limit, with the wire
repairs off), make ran it again from the same routed database and gave
the same DEF and netlist.

Whole sign-off of run 10 after its ECO stage
--------------------------------------------

``signoff run signoff/cmu.toml --record -j 10`` on that final database (55
minutes, figures in runs/signoff.csv) ended in SIGNOFF FAIL with 23 passed.
Slack, routing, drc, lvs and ir met every item of their own and failed
only on run 8's pending rows, still listed then and removed since: setup
+5.7 ps at SS and hold +0.17 ps at FF in both modes (``rst_n`` meets its
1 ns bound to ``core_reset_n`` in shift mode), VSS 1.04% (6.53 mV at the
east descriptor RAMs) and VDD 0.56% of IR drop, no short, no marker on the
214 windows drawn. Power is 103.9 mW on the power virus. Electrical stays
open with the three pins above (``granted_record[31]/D`` at 402.3 ps).

.. image:: top_drop.png

The drop map of run 10 after its ECO stage (1 um bins, blue none, red the
worst, 6.53 mV at the east descriptor RAMs' terminals).

With those rows removed, the same command on the same database (40
minutes) gave SIGNOFF OPEN with 28 passed and electrical alone open, with
the same figures.

The project's checks on the final netlists (``make -f mk/checks.mk
own-checks``): flat clock check, SLVT share (3.12% of the top), channels,
four-state reset, scan shift through all 10 chains and netlist BIST pass;
flat timing passes at SS (setup +3.4 ps, hold +9.5 ps) and misses hold at
FF by 1.0 ps inside tile 3, as before the ECO stage.

ECO trials with routed new cells on run 10
------------------------------------------

Three more trials of the top's ECO stage ran on run 10's routed database,
each with the stage's script edited for the trial (not committed) and in a
build folder of its own, at ten threads. Their logs went with the build
folder when the machine was restarted; the figures below are those read
from the logs during the runs.

* Incremental detailed route of the new cells alone (no Vt swaps, 2 slew
  buffers): the router stopped again with DRT-1231 on
  ``g_link[4].u_link_rx.entries[92]/SE`` (25 pins), then on
  ``u_emitter.member[0][314]/SE`` (22 pins), with the same pin access
  figures as the route stage (378 unique instances). With the first
  net's wires taken off, the first pass left 203 markers (613 when the
  1,098 Vt swaps were made first), and each restart costs a first pass of
  16 minutes over the whole die.
* Full detailed route from the global route's guides: slew and
  capacitance repair with 5% margins and hold repair with a 3 ps margin
  (4 slew and 17 hold buffers), then the wires of every signal net
  (54,868) taken off and detailed route run again. It converged in 4,080 s
  with no antenna violation (22,684, 2,803, 1,913, 64, 1, 1, 0 markers),
  and the three electrical pins were met. With its parasitics setup was
  -41.3 ps at SS and hold +1.6 ps at FF, and 12 pins of a 150-pin net from
  a BUFx24 (``place10146``) lay at 320.2 to 323.4 ps. Vt swaps after it
  (1,199 cells) took setup to -9.8 ps, with 34 paths left with nothing to
  swap, and those pins to 333 ps, since the SLVT inputs load more. Not
  adopted: a new route moves the critical paths by about 40 ps.
* The same with 10% margins and the Vt swaps first was in its first route
  pass when the machine was restarted; it has no result.

``repair_timing -setup`` on the routed database stopped with a
segmentation fault unless the global router had been started on it
(``global_route -start_incremental``) first.

So the three pins are now to be repaired before detailed route: the
top's global-route stage repairs with 20% slew and 10% capacitance margins
and buffers wires over 200 um. On a trial top built on views of the tile's
global route (the 8 ps tile below; three and four threads), that repair found 66 slew and 1 capacitance
violations and 12 long wires and inserted 103 buffers in 69 nets, and the
first round's setup repair ended at +0.9 ps. A second slew repair in the
second round found 58 more pins over the 20% margin, but it stopped the
stage with DRT-9419 (a cell added after the first round's incremental
global route was not known to it) whether pin access was run again first
or not; with the incremental global route started before it, the setup
repair that followed started from -192.6 ps on 3,927 endpoints and was
stopped after 25 minutes. It is not in the stage. The build folder was lost
with the machine, so the tile and the top are built again from the
committed scripts. A tile with a hold margin of 8 ps, for the flat hold
miss inside tile 3, was not adopted (runs/tile_route.rst).

Top on the views of the 8 ps tile, not adopted
----------------------------------------------

Make built the top from RTL on the views of the tile with the 8 ps hold
margin (runs/tile_route.rst), with the committed scripts of commit a198297
at ten threads, before that tile was found to be unusable; it was stopped
in detailed route. Its figures are those of a top on views of a tile
whose ECO route had 1,618 markers, so they judge only the global-route
stage's new repair:

========================== ================
Figure                     on the 8 ps tile
========================== ================
setup at SS, clock tree    -100.8 ps
setup at SS, global route  -101.0, -1.51 ns
hold at FF, global route   -5.8 ps
slew repair before rounds  19 slew, 1 capacitance, 3 long wires: 36
                           buffers in 21 nets
hold buffers, rounds 1, 2  42, 653
instances, global route    54,195
========================== ================

The worst setup path is ``core_reset_n`` into the tiles' ``rst_n``, which
arrives 587 ps after the clock edge at its flop and must meet the tile
pin's clock at 300 ps. The stage's report still lists slew over the limit
after its two rounds: 1,013.7 ps at ``place12712/A`` on that reset path,
339.3 ps at ``granted_record[36]/D`` and 335.1 ps at ``place9811/A``. So
the repair before the rounds does not hold through them, and a repair
after them is needed, which stopped the stage with DRT-9419 when tried in
the second round (above). The electrical row stays open.

Global-route rounds routed again in full (trials)
-------------------------------------------------

The top's global-route stage of commit a198297 legalized each repair round
and routed only the changed nets again, in an incremental global route.
On the top above, its first round ended at +0.6 ps at SS on the estimate,
but the second round began at -227.2 ps on ``u_tile0/rst_n``: the
incremental route keeps no resistance-aware layers, and the reset nets
into the tiles fell back to the lower layers (1,013.7 ps of slew at
``place12712/A``, at the end of a 110.7 fF wire from the ``rst_n`` port's
buffer). Trials of the stage ran on that top's clock-tree database (commit
a198297's scripts otherwise, the same tile views, two or three threads
each, in build folders of their own):

============================ ========== ========== ========== ==========
Figure                       A          A2         B          C
============================ ========== ========== ========== ==========
timing rounds, then slew     2, 1       2, 1       2, 1       3, 1
route after each round       full       full       incre-     full
                                                   mental
setup margin of the rounds   0          20 ps      0          20 ps
setup at SS, end of round 1  -12.9 ps   -9.1 ps    --         -9.1 ps
setup at SS, end of round 2  -13.1 ps   -3.8 ps    --         -3.8 ps
setup at SS, end of round 3  --         --         --         -11.9 ps
setup at SS, end of stage    -8.8 ps    -8.8 ps    -101.0 ps  -1.1 ps
TNS at SS, end of stage      -64.8 ps   -17.5 ps   -1.65 ns   -1.1 ps
hold at FF, end of stage     +8.7 ps    +8.2 ps    -5.8 ps    +9.5 ps
slew and capacitance misses  none       none       1 (325.8)  none
instances                    53,478     53,493     54,217     53,522
============================ ========== ========== ========== ==========

C is the committed stage of commit d57758c, run as a trial on the same
database at three threads.

"Full" is ``global_route -resistance_aware`` of the whole block after each
legalization, as the stage's first route; "slew" is a last round of
``repair_design`` alone (20% slew and 10% capacitance margins, wires over
200 um buffered), legalized and routed again the same way. In B the last
round ran inside an incremental global route of its own, which did not
stop with DRT-9419, but the incremental rounds before it had already lost
the reset paths. The full route after each round costs about two minutes
at ten threads. Each new route moved setup at SS against the estimate the
repair had ended on (+0.6 to -12.9 ps in A's first round), so the stage
repairs setup with a 20 ps margin. In A the reset paths into the tiles
met with 98.1 ps to spare at ``core_reset_n``; the worst paths were inside
the union unit (``u_union.queue[0][2]``, -8.8 ps).

The stage now runs three such rounds of slew, setup and hold repair and
then the slew round, each routed again in full, and stops if any net has
no global route at the end (commit d57758c). The router's timing-driven
passes warned of pins without a route (EST-0026) while they ran, the first
time on the second route; on A2's database every one of 55,013 nets has
its guides.

Run 11: on the tile of commit 7fac3ff, global-route rounds routed in full
--------------------------------------------------------------------------

Make built the top from its synthesized netlist (unchanged since run 10's
RTL, e935bcc) on the signed tile's views, with the scripts of commit
7fac3ff at ten threads: the new global-route rounds, the ECO stage (Vt
swaps alone) and the slew stage.

========================== ================================
Figure                     run 11
========================== ================================
setup at SS, clock tree    -78.6 ps, TNS -77.7 ns (estimate)
hold at FF, clock tree     +6.5 ps
global route, rounds 1-4   -10.4, -11.4, +1.1, +3.9 ps at
                           SS; hold +7.9 to +9.7 ps at FF
setup at SS, global route  +3.9 ps, TNS 0
hold at FF, global route   +9.7 ps
overflow                   0
slew, global route         three pins 0.3 to 0.7 ps over
instances, global route    53,741
detailed route             21,709, 4,191, 3,314, 104, 10,
                           0 markers; 3,391 s; no antenna
                           violation
setup at SS, routed        -90.4 ps, TNS -5.41 ns
hold at FF, routed         +0.8 ps
ECO stage (Vt swaps)       365 cells to SLVT; -68.7 ps,
                           TNS -3.55 ns
slew stage                 no pin over the limit, nothing
                           swapped
========================== ================================

The stage figures are their own, with the route's extraction. Slew and
capacitance met after routing, where run 10 had three pins over. Setup
did not: every one of the 40 worst endpoints is a synchronous reset
input of a link receiver (``g_link[1..4].u_link_rx``) behind
``core_reset_n``. That register is clocked at 540.3 ps at SS and the
receivers at 460.7 ps, and its path runs through ten buffers across
the link channel to ``place12701`` and then through a chain of four
buffers from the placement stage's repair (``place12681`` to
``place12678``, each driving 26 to 59 loads as well as the next), 872 ps
from the register's output to the receiver's input. The global route's estimate had met it; the routed wires made it
about 70 ps slower, and the Vt swaps found nothing left to swap on it.
So the reset fan-out needs a tree built for it, not a chain, and the
register that launches it an earlier clock; neither is in the flow yet.

Sign-off of run 11 (``signoff run signoff/cmu.toml --record -j 10``, on
the final database after the slew stage): SIGNOFF FAIL, 27 checks passed,
slack and electrical failed. Slack: setup -68.7 ps at SS on 72 of 18,759
endpoints (the reset paths above), hold +0.8 ps at FF. Electrical failed
only because its pending row named misses that are gone: every slew and
capacitance item passed, where run 10 had three pins over; the row is now
replaced by one for the setup miss, and ``signoff run signoff/cmu.toml
--only slack,electrical`` with the new rows gives electrical PASS and
slack OPEN. IR drop VDD 0.58%, VSS 1.04% (6.54 mV
at ``u_desc_ram3``, runs/top_drop.png), power 104.1 mW, routing, LVS and
DRC pass, 53,725 cells in the netlist (SLVT 3.52%). Own checks on its
final netlists: flat setup at SS -68.9 ps (the same paths); flat hold at
FF -11.7 ps, but only on input ports, whose minimum input delays the SDC
counts from the register at the mean clock arrival, which in the flat
netlist is one inside ``u_tile0`` (296.7 ps at FF) and not one of the
top's own; register to register, flat hold at FF is +0.8 ps and +1.3 ps
inside the tiles (``u_tile3/rec_data[4]``), where run 10 missed by 1.0 ps.
The clock check (clk 472.5 to 558.5 ps, 86.0 ps of skew at SS), SLVT
share, channels, four-state reset, scan shift through all 10 chains and
netlist BIST pass. runs/top_route.png shows run 11.

Run 12: reset and flag-clear trees, hold and tile-input Vt swaps
----------------------------------------------------------------

Run 11's setup misses all ran from ``core_reset_n``. Read on run 11's
placed database, the register's buffer tree was the one that timing-driven
global placement had built for the register at the east end (x = 795 um),
before the placement script moved it to the die's centre: the reset went
400 um east through three wire buffers and came back west along a chain
of placement buffers. The placement script now takes those buffers out of
both reset nets (the register's output and the inverter that gives the
tiles their polarity) and builds a tree for each, splitting the loads at
the median of their longer extent into groups of at most 24, with four
branches to a buffer above them (commit 07d6754). The placement stage's
own repair, given the bare net in a trial, had strung its slew buffers
in a chain again (616 ps from the register to the union unit).

Make then built the top from run 11's synthesized netlist and the signed
tile at ten threads. The first attempt (scripts of commit 082b5ef) placed
at +4.0 ps with ideal clocks (run 11: -50.2 ps) and reached -5.7 ps after
the clock tree, but its global route ended at -26.8 ps (TNS -670.1 ps):
58 of its 63 misses went from ``core_reset_n`` through the two clears of
the union unit's valid and counted flags (an OR3x4 each, 1,024 loads),
whose placement buffers ran in a chain of four with 18 to 50 loads (about
300 ps), and the register was clocked at 578.2 ps against 491.7 ps at the
flags. It was stopped as detailed routing began. Two changes followed:

* every other net of 1,000 loads or more, the clock and the scan enable
  aside, gets the same tree (commit 0e3ceaa; here the
  two flag clears, 84 buffers each);
* the clock-tree stage hangs the reset register on an earlier net of its
  own tree if one reaches it no earlier than the earliest register of
  ``clk`` (commit 5a10956). In both runs that had it, it kept the register on its leaf
  (551.3 ps at SS against the earliest register's 521.7 ps), so it
  changed nothing here.

========================== ================================
Figure                     run 12
========================== ================================
setup at SS, placed        +4.0 ps (ideal clocks)
setup at SS, clock tree    -0.3 ps (estimate)
hold at FF, clock tree     +6.9 ps
global route, rounds 1-4   -16.2, -9.5, -7.4, -4.5 ps at
                           SS; hold +7.0 to +9.3 ps at FF
setup at SS, global route  -4.5 ps, TNS -4.5 ps (one
                           endpoint, ``u_union.queue[0][1]``);
                           reset paths +36.4 ps
hold at FF, global route   +8.5 ps
overflow                   0
instances, global route    53,780
detailed route             22,806, 4,185, 3,502, 146, 2,
                           0 markers; 3,252 s
setup at SS, routed        -11.0 ps, TNS -15.3 ps
hold at FF, routed         -0.3 ps (one endpoint)
ECO stage                  51 cells to SLVT on paths within
                           10 ps, 8 on the one tile-input
                           path within 80 ps, 3 to a slower
                           twin for hold; +12.0 ps setup,
                           +1.4 ps hold
slew stage                 no pin over the limit
========================== ================================

The stage figures are their own, with the route's extraction. The routed
top held at FF by -0.3 ps on one link receiver register
(``g_link[4].u_link_rx.head_record[16]``). The top's ECO stage adds no
cells (its routes had not converged when it did), so it now mends such a
miss the other way round: a combinational cell on the path goes to its
slower twin of the same layout, nearest the endpoint first, and stays
only where setup at SS through it keeps 10 ps (commit 65319d0). Three
swaps took hold to +1.4 ps.

On that database the whole sign-off failed only on the stale ``cmu:slack``
row (every slack item passed: setup +12.0 ps, hold +1.4 ps), but the flat
timing of both netlists missed setup at SS by 0.9 ps from
``cfg_max_rounds[2]`` into ``u_tile0``, which the top, timing the tile by
its views, passed by 65.3 ps: behind the pin the tile's wire and its
first hold buffer (155 ps in the flat path) load the top's weak driver
more than the view's pin does. The ECO stage therefore also swaps the
paths into the tiles' inputs within 80 ps of failing (commit 697e8d4);
on a trial of the stage on run 12's route it swapped the eight cells of
that one path, and flat setup at SS rose to +6.5 ps (hold at FF +1.2 ps).

Make then ran the ECO, slew and finish stages and the views again with
the committed stage (commit 697e8d4); its final netlist is the trial's,
byte for byte. Whole sign-off of run 12 (``signoff run signoff/cmu.toml
--record -j 10``, with the ``cmu:slack`` row gone from signoff/pending):
SIGNOFF PASS, 29 checks passed. Setup +12.0 ps at SS, hold +1.4 ps at FF;
electrical, routing, LVS and DRC pass; IR drop VDD 0.56% (3.5 mV), VSS
1.04% (6.53 mV at ``u_desc_ram3``, runs/top_drop.png); 103.8 mW on the
power virus; 53,764 cells placed. The own checks on its final netlists
(``make -f mk/checks.mk own-checks``) all pass: flat timing setup +6.5 ps
at SS and hold +1.2 ps at FF; flat clock 464.2 to 552.9 ps with 88.7 ps
of skew at SS and 315.8 to 377.9 ps with 62.1 ps at FF; SLVT 0.88% of the
top and 0.22% of the unit; channels 11.77 to 11.88 um; four-state reset,
scan shift through all 10 chains and BIST pass. runs/top_route.png shows
run 12.

Excerpts of run 12 (the finish stage's summary, the worst hold path that
the hold swaps took, and the sign-off verdict)::

  SS  setup WNS     12.0 ps  TNS        0.0 ps  hold WNS     28.7 ps
  FF  setup WNS    240.7 ps  TNS        0.0 ps  hold WNS      1.4 ps

  routed, before the ECO stage, hold at FF:
  g_link[4].u_link_rx.head_record[16]$_SDFFE_PN0P_/D  358.8  358.4  -0.3 (VIOLATED)
  g_link[4].u_link_rx.high_beat[15]$_SDFFE_PN0P_/SI   352.9  354.3   1.4 (MET)

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS cmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
