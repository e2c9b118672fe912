Tile detailed routing
=====================

Two detailed routes of the 24-site tile had been stopped without converging
(runs/index.rst). The first pass alone took 54 minutes at six threads and
9 GB, and left 13,790 markers, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       65    294      0   1008      0    492      0    270
    Recheck             15   1771      0   1294      0    420      0     98
    Short                0    779     47    440     23    308     30    232
    eolKeepOut           0   3624      0    529      0    568      0    108

Trials
------

The global route of that run used 60% of the derated M2 and 67% of M3, but
only 12% of M6. We gave M2 and M3 a larger share of their capacity away
(adjustments of 0.65 and 0.5, with 0.2 on M4 and M5 and 0.15 on M6), and in
a second trial also padded every cell by one site on each side in global and
detailed placement, for pin access on M2. A third trial placed the same
netlist at 50% utilization instead of 58% to see how much of the trouble
was density. All three ran from the same 24-site netlist, and the router's
progress lines after the same share of the first pass compare them:

=============================== ============ ============ ==============
Trial                           Markers at   Markers      Markers after
                                30% of the   after the    the second
                                first pass   first pass   pass
=============================== ============ ============ ==============
as before (M2 0.5, M3 0.35)     3,064        13,790       16,777 midway,
                                                          stopped
M2 0.65, M3 0.5, padding 1      3,007        13,345       1,896
same at 50% utilization         2,944        not run      not run
=============================== ============ ============ ==============

Density hardly moves the first pass, and each 10% of it took the same time
at 50% as at 58%. The second pass is where the settings tell: with the
padding and the new adjustments it fell from 13,345 to 1,896 markers, where
the run without them rose. Each pass still takes 50 to 55 minutes at eight
threads and about 10 GB. The 1,896 markers are spread evenly over the core
(between 111 and 317 in each 10 um band), mostly net to net (1,181),
net to supply rail (349) and clock net to net (181)::

       498 M2   Lef58EolKeepOut
       309 M3   Metal Spacing
       158 M2   Recheck
       130 M4   Lef58EolKeepOut
       110 M3   Recheck
       100 M4   Metal Spacing
        86 M2   Lef58SpacingEndOfLine

A third pass started from these wires ended at 2,266 markers after 30
minutes at eleven threads, and was stopped. The padding and the adjustments
are now the tile's settings, and the route stage takes two passes first and
then continues from their wires (flow/route.tcl).

A whole sign-off run on the routed 24-site database showed that its
netlist was not the RTL's: gatesim failed every run, and the rtl check
found 2,762 registers whose next state differs and 412 without a partner.
That netlist predates `SITES` = 25 (commit 8130adc), so the trials above
routed the old tile. The tile was built again from the RTL.

25-site tile
------------

The tile was synthesized again from the RTL and run with the new settings
through global route (commit 862ebe4): no overflow, -20.1 ps and -72.2 ps of
setup at SS and -16.9 ps of hold at FF after repair, 25,865 instances and
4,783 um2 of cells, 57.7% utilization at global placement. At twelve threads
the first pass took 29 minutes and left 13,840 markers, the second 52
minutes and left 1,706::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0     57      0     66      0      5
    EOL                  0     89     12      0     30      0      5      0
    Metal Spacing       40     32    261      0     78      0     31      0
    Recheck              7    133     76      0      9      0      0      0
    Short                0     32     52      0     34      0      2      0

plus 456 end-of-line keep-outs on M2 and 121 on M4. The route was stopped
there to leave time for the rest of the flow, and the routed database went
to finish without its ECO stage (6_final.odb is 5_route.odb). Its own
reports at finish, with extracted parasitics:

========================== ============== ==============
Figure                     SS             FF
========================== ============== ==============
setup WNS, TNS             -20.4, -229.7  +91.6
hold WNS, TNS              +10.6          -13.3, -174.0
clock insertion            216.7-277.1    125.7-172.9
clock skew                 60.4           47.2
========================== ============== ==============

Seventy pins are over the 320 ps slew limit. The scan shift check passes
through the chain of 6,984 flops on the final netlist, and the SLVT share is
0.01% (three instances). The whole sign-off run on this database
(``signoff run signoff/cmu_tile.toml --record``, figures in runs/signoff.csv)
ended in SIGNOFF FAIL with 16 checks passed. It failed routing, drc and lvs
(47 shorts) on the route's markers, slack, electrical and clocks (clock
slew 67.2 ps at TT on 16 pins, over 60 ps) for want of the ECO stage, and
gatesim on the throughput run alone. The rtl, equiv, structure, crossings,
placement, grid, power (3.12 mW) and ir checks passed; the static drop was
0.23% (1.43 mV) against the tile's 0.4%. Bench, coverage and mutants stay
open on the throughput run.

Route to the end
----------------

Started again from the second pass, the router restarts its schedule and
rips up the whole block (2,266 markers after the resumed first pass), so
the route stage now runs every pass in one call (commit 3d5876d). From the
same global-route database at ten threads it converged::

    pass        0       1      2     3     4     5     6
    markers     13,840  1,706  1,360 63    6     6     0

The first three passes took most of the 3 h 45 min.

The ECO stage was tried first on the two-pass database with its extracted
parasitics, in a copy of the stage that stopped before its reroute, so its
figures are the resizer's, with the repaired nets unrouted. Repair took setup at SS from -20.4 to +7.8 ps with six resized
cells, and hold at FF from -13.3 to +8.0 ps with 165 buffers, and fifteen
clock drivers over 55 ps at TT went up one size. On the converged route it
repaired 31 setup endpoints and added 155 hold buffers, and then its
detailed route of the 383 changed nets stopped with DRT-1231 (a pin without
an access point). The nets of that pin need their wires taken off as well
before the router runs again. Until then the tile has no final database of
the converged route, and its views, GDS and whole sign-off run are still
those of the two-pass route above.

ECO stage on the converged route
--------------------------------

With the wires of each DRT-1231 pin's net taken off and the route run
again (commit 8c09890's form of the stage; the first run used OpenROAD's
tee for the same loop), the stage ran to its end at ten threads. The first
attempt stopped as before on ``u_export.entries[1066]/SE`` (net1461), and
the second routed the 384 nets and their neighbourhoods to no marker::

    pass        0      1     2     3     4     5
    markers     2,616  831   759   21    3     0

It took 11,207 s, 2 h 50 min of it in detailed route. The stage's own
parasitics before and after gave:

========================== ============== ==============
Figure                     routed         after the ECO
========================== ============== ==============
setup at SS, WNS, TNS      -22.7, -241.8  +10.9, 0
hold at TT                 -1.4           +14.9
hold at FF, WNS, TNS       -12.0, -95.0   +6.4, 0
setup at FF                +112.6         +111.9
instances, cell area       25,865, 4,783  26,028, 4,797 um2
RVT, SLVT                  563, 3         719, 14
========================== ============== ==============

That run's database was lost: the summary after extraction failed on a
report redirection that tee had broken, and make deleted the stage's
target. The stage now reads the failing pins from its log, keeps the routed
database outside make's targets as well, and was run again from the same
inputs at the same ten threads (12,079 s). It repeated the first run:
the same repairs, the same markers after each of the first three passes
(the later ones were not read in the first run's log), and the same
figures in the table above.

Whole sign-off of the final tile
--------------------------------

``make LEVEL=cmu_tile finish`` wrote the final netlist, parasitics, GDS and
views of that database, and ``signoff run signoff/cmu_tile.toml --record``
judged them (runs/signoff.csv). Routing, drc, lvs, electrical and gatesim
now pass; the run reported FAIL on them only because their pending rows
were still listed, and those rows are removed. Two checks stay open:

* slack: ``scan_out`` misses setup at SS by 4.0 ps, from the lockup latch's
  half cycle against the port budget, and 26 endpoints miss hold at FF by
  up to 6.2 ps (57.8 ps in all), the worst ``south_root[88]`` into a scan
  input. The ECO stage's own report after its extraction read +6.4 ps at
  FF, and the finish stage's report reads -6.2 ps, as sign-off does.
* clocks: clock slew at TT reaches 89.3 ps at 8 of 6,985 pins, worst at
  ``u_network.forward[194]/CLK``, over the 60 ps limit.

Power is 3.87 mW on the power virus at SS, and the static drop 1.44 mV
(0.229% of 0.63 V, against the tile's 0.4%), worst at the clock buffer
``clkbuf_1_1__f_clk``, with the next hot spots on the same column near the middle of the
tile (scripts/drop_map.py; runs/tile_drop.png now shows the tile of commit 7fac3ff, below). The final report gives the
clock tree 216.8 to 281.0 ps at SS with 64.3 ps of skew.

Open: the two checks above, and the clock tree's share (over 200 ps and
40 ps).

ECO stage with the clock drivers sized first
--------------------------------------------

The tile was built again on a new machine from commit d111b67 (the RTL of
the tile is unchanged). Its route repeated the recorded one at ten threads:
the same global-route figures (-20.1 ps setup, -16.9 ps hold, 25,865
instances) and the same markers after each pass, down to none after the
seventh, in 5,665 s here.

Read on the routed database, the finish stage's view and the ECO stage's
view agree (setup -22.7 ps at SS, hold -12.0 ps at FF in both). The worst
hold endpoint after the previous ECO, ``u_network.forward[194]``, hangs on
a clock driver that the ECO had sized up after its timing repair, so its
clock arrival moved after the repair had been done. The stage now sizes the
clock drivers first, and only those over 55 ps at TT (six, where the old
test of the worst corner took fifteen), repairs with 10 ps margins for
setup and hold, and reports with each corner's parasitics read after the
SDC. A hold margin of 15 ps was tried first and asked for 1,915 buffers,
most of them on scan paths, so that run was stopped before routing.

========================== ============== ============== ==============
Figure                     routed         previous ECO   this ECO
========================== ============== ============== ==============
hold buffers               --             155            214
nets routed again          --             384            479
markers after each pass    --             2,616 to 0     2,207, 765,
                                          in six         733, 20, 0
setup at SS (sign-off)     -22.7          -4.0           -3.7
hold at FF (sign-off)      -12.0          -6.2, 26       -4.6, 32
                                          endpoints      endpoints
clock slew at TT           67.7 ps        89.3 ps,       71.8 ps,
                                          8 pins         3 pins
clock tree at SS           --             216.8 to 281.0 215.4 to 269.9
========================== ============== ============== ==============

The stage took 3,762 s. The whole sign-off run on the result
(``signoff run signoff/cmu_tile.toml --record``, runs/signoff.csv) passes 24
checks, gatesim and mutants (30 of 30, 20 of 20) with the new scan test
among them, and leaves slack and clocks open:

* ``scan_out`` misses setup at SS by 3.7 ps. The lockup latch drives 15.8
  fF of wire to its output buffer (106 ps), and the resizer may not size a
  latch, so the repair left the path as it was.
* 32 endpoints miss hold at FF by up to 4.6 ps, the worst the input port
  ``north_data[8]`` into its entry register. The stage's own report read
  -3.7 ps.
* Clock slew at TT is 71.8 ps at three pins below the driver of
  ``u_network.g_site[13]``'s group clock, which was sized up from 67.7 ps
  and came out slower.

Power is 3.87 mW and the static drop 1.44 mV (0.229%), as before.

ECO stage of commit cd69ba1, trial
----------------------------------

The ECO stage of commit cd69ba1 ran on the tile's converged route (the
database of the rebuild above) as a trial: four threads, and
``eco_port_hold`` set, both from a trial file (the tile's settings give ten
route threads and leave ``eco_port_hold`` unset), in a build folder of its
own. Its new steps did this:

* Input hold at FF: the SDC's reference register (``north_root[98]``)
  arrives 20.7 ps after the mean of the 6,985 registers at FF, so 107
  minimum input delays moved 20.7 ps earlier for the repair.
* Six clock buffers with loads over 20 um away had those loads moved to a
  copy beside them, among them ``u_network.g_site[13]``'s group leaf that
  left 71.8 ps at TT.
* The lockup latch became DLLx2.

Its detailed route of 1,099 nets converged (2,423, 809, 754, ... 0
markers) in 10,128 s at four threads. The finish stage and the GDS were
made by the committed scripts in that folder, and ``signoff run`` ran on a
copy of signoff/cmu_tile.toml that points at it (build/trials, not
committed; its record check errs because the copy's name has no row in
runs/signoff.csv). 25 checks passed, slack among them: setup +3.6 ps at SS,
hold +1.1 ps at FF, electrical, routing, drc, lvs, power (3.87 mW) and ir
(0.229%). Clocks failed on one pin: ``south_root[119]$_DFF_P_/CLK`` at
78.5 ps at TT.

It was not adopted: with the settings as committed the ECO routes at ten
threads and gives a different route, and a new tile changes the views the
top is built on. The tile and the top are both to be built again from the
committed settings with ``eco_port_hold`` set.

ECO stage of commit 0437177
---------------------------

The tile's settings of the ECO stage now lie in a file that only that stage
reads (``flow/cmu_tile/eco_settings.tcl``, with ``eco_port_hold`` set), so
the stage ran again on the routed database of commit 9dc2d29 in make's chain
at the committed ten threads. The clock-tree and global-route stages ran
again first because a shared script they hash had changed (commit 9f84cea),
and gave byte-identical databases, so the route was kept. The stage's
clock-leaf split now groups a leaf's far loads by pin position, each group
within 20 um of its first load, with one copy of the leaf for each group,
and it splits only leaves (a driver of buffers or macros is sized instead).

* Input hold at FF: the same 107 minimum input delays moved 20.7 ps earlier.
* Six slow clock leaves had their far loads moved to ten copies: the group
  leaf of ``u_south.g_site[11]``, whose single copy in the trial stood 52
  um from ``south_root[119]``, now has one copy for that flop and one for
  the other three.
* repair_design: 8 buffers; setup repair: 3 cells; hold repair: 537
  buffers, from -12.0 ps at FF.

Its detailed route of 1,118 nets stopped once on DRT-1231 and started again
with that net's wires taken off, then converged (2,400, 795, 772, 7, 0
markers). The stage took 3,562 s; the finish stage, the GDS and the views
followed in make's chain.

========================== ============== ==============
Figure                     ECO of 9dc2d29 ECO of 0437177
========================== ============== ==============
hold buffers               214            537
nets routed again          479            1,118
setup at SS (sign-off)     -3.7           +4.0
hold at FF (sign-off)      -4.6           +1.4
clock slew at TT           71.8 ps        54.0 ps
port skew at SS            --             37.1 ps
clock tree at SS, alone    215.4 to 269.9 215.1 to 276.3
clock tree at FF, alone    --             125.6 to 170.7
instances, taps and fill   26,087         26,420
aside
========================== ============== ==============

The clock-tree figures are the project's script alone on the tile
(``scripts/clock_tree.tcl`` with the tile's final netlist and parasitics,
func mode), over the plan's tile share of 200 ps and 40 ps (61.3 ps of skew
at SS, 45.0 ps at FF) and within the unit's 600 ps and 100 ps. Sign-off's
figures are from ``signoff run signoff/cmu_tile.toml --record``
(runs/signoff.csv). Hold at FF has 1.4 ps left; flat timing at the top has
read hold inside a tile a few ps worse than the tile alone.

Hold margin of 8 ps, not adopted
--------------------------------

Flat timing on top run 10's final netlists missed hold at FF by 1.0 ps
inside tile 3 (``u_tile3/north_add[1]``), where the tile alone had 1.4 ps
left. The tile was built again from RTL (commit a198297) with a hold
margin of 8 ps in the clock-tree and global-route repairs, so 13 ps in the
ECO stage, at the committed threads:

========================== ==============
Figure                     hold margin 8
========================== ==============
hold buffers, clock tree   382
hold at FF, global route   -14.9 ps (estimate)
detailed route             0 markers in 4,578 s
hold buffers, ECO stage    712
nets routed again          1,458
setup at SS, ECO stage     +4.3 ps
hold at FF, ECO stage      +3.6 ps
markers after the ECO      1,618 (1,388 metal spacing, 1,161 on M2)
instances, taps and fill   26,706
aside
========================== ==============

The setup and hold figures are the stage's own, with its extraction. The
ECO stage's detailed route stopped twice with DRT-1231
(``u_export.entries[550]/D``, then ``u_north.g_slot[7].slot_q[29]/D``),
each time after two passes, and each restart took that net's wires off and
started again. The first restart began with 822 markers before it had
routed anything and the second with 1,618, and the second stayed at 1,618
from its fifth pass to its last (63rd). Nearly all of those markers are
gated clock nets (``clknet_0_u_export.g_entry[*].entry_clk`` and the like)
against the M2 rails; about 240 clock nets had their wires changed by the
ECO stage's routes. The stage took 8,759 s. So the tile was not adopted
and the margin stays at 5 ps.

A trial of the same ECO stage on the same routed database (in a build
folder of its own, at the committed threads) took off, before the restart,
the wires of every net whose wire had changed since before the first
route. It found none: the stopped route had written nothing to the
database. The restart still began with 822 markers, as before, so they are
held in the router's own state, which a second ``detailed_route`` in the
same OpenROAD process keeps. The trial was stopped there. The restart has
to run in a new process, from the database as it was before the first
route.

Hold margin of 8 ps, ECO route in new processes (commit 536e1ec)
-----------------------------------------------------------------

The ECO stage now writes the repaired database before any detailed route
and runs each route attempt in a new OpenROAD process from it
(``flow/eco_route.tcl``). After a DRT-1231 stop the next attempt takes off
the wires of the nets of every pin that stopped an earlier attempt, and of
nothing else; every net left without wires must have its guides. With the
hold margin at 8 ps again, make rebuilt the tile (commit 536e1ec, ten
threads): synthesis to global route in 291 s, and a detailed route
identical to the one above, bit for bit (``5_route.odb``), in 3,904 s,
with no marker.

========================== ==============================
Figure                     hold margin 8, new processes
========================== ==============================
setup at SS, before ECO    -14.2 ps (route's extraction)
hold at FF, before ECO     -14.3 ps
hold buffers, ECO stage    712
nets routed again          1,458
route attempt 1            stopped in pass 2, DRT-1231 on
                           ``u_export.entries[550]/D``
route attempt 2            stopped in pass 2, DRT-1231 on
                           ``u_north.g_slot[7].slot_q[29]/D``
route attempt 3            2,631, 831, 798, 26, 4, 4, 0
                           markers; 4,527 s
ECO stage in all           10,045 s
setup at SS, ECO stage     +7.1 ps
hold at FF, ECO stage      +3.8 ps
slew over the limit        ``_27797_/C`` 333.2 ps at SS
instances, taps and fill   26,706
aside
========================== ==============================

Each attempt began from the same database and the same markers (2,628 or
2,631 after its first pass), where the restart in one process of commit
a198297 had begun with 822 and ended at 1,618. The stopped pins are those
of that run, so the stops repeat with the database. The figures after the
ECO are the stage's own, with its extraction.

One pin was over the slew limit after the ECO route, at the end of a 43
um wire from an INVx1 (``_23491_``) to an AOI211x1 far south of it. The
new slew stage after the ECO stage (``flow/eco_slew.tcl``, commit 7fac3ff)
swapped that inverter to its SLVT twin, which has the same outline and
pins, so no wire changed; setup (+7.1 ps) and hold (+3.8 ps) did not move
and no pin is left over the limit. The tile's views written after it are
the same, byte for byte, as those written before it.

The tile alone, with ``scripts/clock_tree.tcl`` on its final netlist and
parasitics: 215.2 to 278.9 ps with 63.6 ps of skew at SS, 128.7 to 173.9
ps with 45.2 ps at FF, in both modes.

Sign-off of this tile: ``signoff run signoff/cmu_tile.toml --record -j 4``
on its final database gave SIGNOFF PASS, 26 checks passed
(runs/signoff.csv): setup +4.4 ps at SS and hold +3.8 ps at FF in both
modes, electrical 13 of 13, routing, LVS and DRC (36 of 96 windows drawn)
pass, 0.225% (1.42 mV) of static drop at 3.88 mW of power-virus power fed
at its M6 pins, 26,706 instances with taps and fill aside, 4,845.4 um2 of
cells. It replaces the tile of commit 0437177 (hold +1.4 ps at FF).
The drop map of that sign-off's ir run (runs/tile_drop.png,
``python3 scripts/drop_map.py IR_DIR 0.63 PNG 1 3``) has its worst
terminal at the clock buffer ``clkbuf_1_1__f_clk`` (1.42 mV, at 36.6 um,
71.8 um), with ``delaybuf_13_clk`` next (1.24 mV), as before.
