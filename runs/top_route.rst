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

