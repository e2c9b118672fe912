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
