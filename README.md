Cluster merge unit
==================

The cluster merge unit (`cmu`) is the block of our surface-code decoder that
joins clusters across the eight cuts of one patch quadrant. Growth blocks on
both sides of each cut send 48-bit boundary cluster descriptors; each of
eight identical hardened tiles (`cmu_tile`) merges the clusters that meet at
its cut with a five-level label network and regrows odd merged clusters
through the cut for up to four rounds. The top joins clusters that span cuts
with a union-find over parent pointers in four SRAMs, keeps member records in
four more, and sends every even or boundary-touching set to the peeling stage
on a 64-bit stream. It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![Routed top (run 12, commit 697e8d4, after its ECO and slew stages): eight tiles (grey), SRAMs (orange), the link receivers along the south channel (blue), union unit (red), emitter (green)](runs/top_route.png)

![Routed tile, M4 to M6 shown (commit 862ebe4)](runs/tile_route.png)

**Status: both levels have passed whole sign-off runs, each built stage by
stage; the unit is not signed off yet.** It is signed off when one `make
signoff` from a clean checkout gives SIGNOFF PASS at both levels with every
own check passing, and that run has not yet finished. The tile of commit
7fac3ff passed its whole `signoff run` (SIGNOFF PASS, 26 checks, setup +4.4
ps at SS, hold +3.8 ps at FF) and the top's run 12 (scripts of commit
697e8d4, on that tile's views) passed its own (SIGNOFF PASS, 29 checks,
setup +12.0 ps at SS, hold +1.4 ps at FF, IR drop VSS 1.04% and VDD 0.56%
at 103.8 mW on the power virus), with every own check passing on their
final netlists (flat setup +6.5 ps, hold +1.2 ps). Both were built by make,
but in parts and with stops (see the open items), and the scripts have
changed since for the power virus's hot spots and the review below. The
RTL meets the sustained rate, and all twelve bench runs, coverage and
mutants pass at both levels.

Targets
-------

Figures name the commit and the run that made them. Runs are described in
`runs/` (runs/index.rst has the table of runs).

| Target | Limit | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Bench on the RTL | 12 runs pass | 12 pass | d111b67, `signoff run --only bench` | met |
| Coverage, all runs | 90% of lines and branches | 100% of lines and branches at both levels | d111b67, `signoff run --only coverage` | met |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 | d111b67, `signoff run --only mutants` (top) and the tile's whole sign-off run | met |
| Sustained rate, power virus (scaled to 24 sites) | 256 cycles a window | 62 at 25 sites | e935bcc, `test=power_virus` (same figure at 88e276a) | met on the RTL |
| Sustained rate, 256 runs a window | 267 cycles at 25 sites | 267 | e935bcc, `test=throughput` (same figure at 88e276a) | met on the RTL |
| Tile size as placed | about 26,000 | 26,706 instances after the ECO stage, taps and fill aside, at `SITES` = 25 | 7fac3ff, tile ECO stage | met |
| Top size of its own | about 15,000 | 44,576 cells from synthesis (sign-off's count), 53,764 placed in the final netlist | 697e8d4, run 12 sign-off and `scripts/vt_share.py` | over the estimate |
| Tile outline | 3:2 at 58% | 3:2, 57.7% of a 7,854 um2 core at global placement | 862ebe4, tile route | met |
| Top channels | at most 12 um | 11.88 um between tiles and in the link channel, 11.77 um from the tile row to the SRAM region | 697e8d4, `scripts/channels.tcl` on run 12 (same figures on runs 10 and 11) | met |
| Tile timing, routed, SS setup / FF hold | not negative | setup +4.4 ps at SS (scan_out; +7.1 ps between registers), hold +3.8 ps at FF after the ECO and slew stages, both modes | 7fac3ff, tile sign-off | met |
| Tile clock tree (share: 285 ps, 65 ps skew at SS) | unit: 600 ps, 100 ps | tile alone: 215.2 to 278.9 ps, 63.6 ps skew at SS, 128.7 to 173.9 ps, 45.2 ps at FF, both modes; clock slew 53.2 ps at TT (limit 60), port skew 43.5 ps at SS (limit 50) | 7fac3ff, `scripts/clock_tree.tcl` and tile sign-off | met |
| Top setup (SS) / hold (FF) | not negative | run 12: -4.5 ps / +8.5 ps at global route; -11.0 ps / -0.3 ps routed; +12.0 ps / +1.4 ps after the ECO stage's Vt swaps, sign-off; flat timing (own check): setup +6.5 ps at SS, hold +1.2 ps at FF (run 11: -68.7 ps / +0.8 ps at sign-off) | 697e8d4, runs/top_route.rst, runs/signoff.csv and `make -f mk/checks.mk check-flat-timing` | met |
| Clock insertion and skew, flat | 600 ps, 100 ps | clk 464.2 to 552.9 ps, 88.7 ps skew at SS; 315.8 to 377.9 ps, 62.1 ps at FF, both modes; pclk 5.7 ps skew (run 12's final netlists) | 697e8d4, `make -f mk/checks.mk check-clock` | met |
| SLVT share | at most 25% | tile 0.05% (13), top 0.88% (474, after the ECO stage's Vt swaps), unit 0.22% of 267,412 cells | 7fac3ff tile and 697e8d4 top (run 12), `scripts/vt_share.py` on the final netlists | met |
| Routing, DRC, LVS | no violation | tile: routing, drc (36 of 96 windows drawn) and lvs pass; top (run 12): routing, drc and lvs pass | 7fac3ff tile, 697e8d4 top, runs/signoff.csv | met |
| Static IR drop per rail at the power virus | 0.4% tile, 2.0% top (0.5% and 2.5% at 1.25 times; unit 3%) | tile: 0.225% (1.42 mV) at the power virus's 3.88 mW, fed at its M6 pins (runs/tile_drop.png); top: VDD 0.56% (3.5 mV), VSS 1.04% (6.53 mV at the east descriptor RAMs) at 103.8 mW from the bumps (runs/top_drop.png); at 1.25 times: tile 0.28%, top 1.30%, unit 1.58% (VSS) | 7fac3ff tile and 697e8d4 top (run 12) | met |
| Power-virus hot spots, cleared (specification, Power) | at 1.25 times, half the share: tile 0.25%, top 1.25% | run 12 and tile 7fac3ff: tile 0.28% (clock-tree root), top 1.30% (VSS at `u_desc_ram3`), not cleared; clean build's tile: 1.04 mV VDD, 1.00 mV VSS, 0.21% at 1.25 times (sign-off, runs/tile_drop_closure.png); top estimate with the new grid on run 12's route: 5.52 mV VSS, 5.17 mV VDD (1.10%) | tile: clean build (stage inputs of 2efc147), sign-off; top: `scripts/ir_trial.tcl` (specification, Hot spots) | tile cleared; top estimated, sign-off pending |
| Die area | tile at most 8,300 um2, top at most 105,500 um2 | tile 8,249 um2, top 105,312 um2 | 7fac3ff tile and 697e8d4 top, sign-off | met |
| Throughput window over the scaled window | at most 0.999 cycles | 267 - 256 x 25 / 24 = 0.33 | e935bcc, `test=throughput` | met |
| Scan shift on the final netlist | every chain | tile: one chain of 6,984 flops; unit: all 10 chains (8 x 6,984, 8,619 and 65 flops), 640 bits compared, none wrong | 7fac3ff tile and 697e8d4 top (run 12), `tests/scan_shift/run.sh` | met |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 26 passed (7fac3ff, built stage by stage; and in the clean `make signoff`, stage inputs of 2efc147: setup +11.6 ps at SS, hold +5.9 ps at FF); top (run 12): SIGNOFF PASS, 29 passed; the clean build's top not yet built | 7fac3ff and 2efc147 tile, 697e8d4 top, runs/signoff.csv (tile row of the clean build), runs/closure.rst | tile met in the clean build; top open |

Documents
---------

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: partitions, pipeline, clocks and resets, floorplan, power, budgets and their derivation |
| `doc/interface.rst` | ports, registers and result words, enough to verify from |
| `doc/function.rst` | the exact function of groups, rounds and sets |
| `doc/microarchitecture.rst` | tile ports, the record link, the network and the stores |
| `doc/design_review.rst` | the review table of the plan |
| `doc/integration.rst` | notes for chip integration |

Building and testing
--------------------

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with
pytest.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing checks (calls `make ci`) |
| `make ci` | model and case checks, the bench at both levels through `signoff`, four-state reset and BIST on the RTL, the tile through global placement with its floorplan and scan check, early sign-off at both levels |
| `make LEVEL=cmu_tile finish` | the tile from RTL to its final database, GDS and views (`synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `finish` are its stages) |
| `make LEVEL=cmu finish` | the top, with the tile's views from `build/cmu_tile` |
| `make LEVEL=... handoff` | a level's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC) in `build/LEVEL/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks; `SIGNOFF_FLAGS` (empty by default, for instance `"--record -j 10"`) goes to each `signoff run` |
| `python3 model/cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

Stages restart from the one whose inputs changed; the stamps hash the
inputs' content, not their dates. Build output goes to `build/`.

Open items
----------

- The clean `make signoff` has not finished. It started from a fresh clone
  of commit fc19793 with an empty build folder (moved forward to 6ea39ff
  while the tile routed, with no input of a finished stage changed), built
  the tile through its views, and the tile's sign-off failed routing, LVS
  and parasitics on two nets that the ECO route's joining of wire breaks
  had left open. The cause is mended (commit 2efc147: those nets are routed
  again instead), and the run was started again on the same build folder,
  where the stamps kept the tile's stages before its ECO stage: the tile
  then passed its whole sign-off (SIGNOFF PASS, 26 checks, setup +11.6 ps
  at SS, hold +5.9 ps at FF). The top's clock-tree stage stopped on a
  report line of its reset-register branch (mended in commit ffb8f92) and
  was started again: the branch moved the reset register 45 ps earlier and
  the stage ended at +0.9 ps setup at SS, +9.0 ps hold at FF. The top's
  later stages, its sign-off, the hand-off sets and the own checks remain. Stage times and figures are in runs/closure.rst.
  Until it passes, the unit is not signed off.
- The tile's hot spots are cleared on the clean build's tile sign-off
  (SIGNOFF PASS, 26 checks; 1.04 mV, 0.21% at 1.25 times, against 0.25%);
  the top's are cleared on an estimate only (5.52 mV VSS on run 12's route
  with the new grid, 1.10% at 1.25 times); the top's sign-off decides.
- The cause of the ECO routes' DRT-1231 stops is found (the first route's
  wire breaks inside long scan flop pins at its workers' edges), and the
  ECO route now routes those nets again. The tile's ECO stage routed in one
  attempt, and a trial of the top's ECO stage on run 12's route added 4
  hold buffers and routed to no marker (hold at FF +4.1 ps, was +1.4 ps);
  the top's wire repairs are on again (commit 81994bb), not yet run in the
  clean build.
- The top on the new tile's views reached global route at -11.7 ps at SS
  in trial (run 12: -4.5 ps), with 18 pins over the slew limit that the
  slew repair on the last route now clears; its routed timing is not known
  yet. The tile's final hold at FF was +3.6 ps in the first attempt, under
  the 4 to 6 ps by which hold inside a tile reads worse in flat timing.
- The tile's views against flat timing on the tiles' input paths (the
  +65.3 ps against -0.9 ps of run 12) are to be compared on the clean
  build; the top's ECO stage keeps its 80 ps margin on those paths until
  then.
- The shared ECO stage does not converge on the top (run 8: 289 markers;
  run 10: 1,947 markers after taking off two scan enable nets), so the top
  has an ECO stage of its own that keeps the wires (Vt swaps).
- The unit is 267,412 instances as placed against the specification's
  223,000, the top's own 53,764 against the first estimate of 15,000
  (44,576 at synthesis; the specification now counts them by unit).

RTL freeze
----------

The RTL is frozen at commit e935bcc. It changed after the first freeze
(commit 1a99ce7) for the failing `test=throughput` run, and after the
second (commit 88e276a) for the top's setup miss of 94.1 ps after its clock
tree on `granted_valid` (run 5, runs/top_route.rst): the epoch control and
the records in flight now take the grant decoded by epoch from registers of
their own, which equal the old decode in every cycle. A later change needs
a reason from a report, a review or a failing test.

Known weaknesses of the bench
-----------------------------

- Two mutants survive at the top (`signoff run signoff/cmu.toml --only
  mutants`, commit d111b67). Inverting the enable of a group clock gate in
  the label network (tile 4, site 11) lets the site's label and need
  registers load one level early, when their value is already final for
  that site, so no port shows it. Holding `closed_next` low in a tile's
  south intake raises `south_ready` two cycles after `last`, and the next
  window's first descriptor is then held in the entry register; results,
  counters and errors stay the same, and the interface does not say when
  ready may rise after `last`, so no check is drawn from it.
- The scan check at the end of `test=bist` takes each chain's output after
  10,240 shifts of zeros as its reference, because a stitched chain of
  ASAP7 scan flops (QN only) may invert. A lockup latch that inverted its
  data would therefore pass it. It passes on the RTL and, in gatesim, on
  the final netlists of the tile (commit 9dc2d29) and of top runs 7, 8 and
10.

Own checks
----------

The sign-off command does not measure some targets, and the project's own
scripts stand in for them (`mk/checks.mk`, `make -f mk/checks.mk
own-checks`): insertion delay and skew flat across the hierarchy
(`scripts/clock_tree.tcl`), flat timing (`scripts/flat_timing.tcl`), SLVT
share (`scripts/vt_share.py`), channel widths (`scripts/channels.tcl`),
the floorplan and scan targets (`scripts/check_floorplan.py`), a four-state
reset simulation (`tests/reset_x`), scan shift through every chain
(`tests/scan_shift`) and BIST from APB (`tests/bist_netlist`). Each was seen
to fail on a bad input. The floorplan stage also runs OpenROAD's
`check_power_grid` on both rails of the top (it stopped the floorplan with
run 7's grid).

All of them ran on the final netlists of the tile and of top run 12
(commit 697e8d4, `make -f mk/checks.mk own-checks`), and all pass: the
flat clock tree meets both limits in both modes (figures above), flat
timing meets setup at SS by 6.5 ps and hold at FF by 1.2 ps, and the SLVT
share, channel widths, four-state reset on RTL and netlist, scan shift
through all 10 chains (640 bits, none wrong) and BIST from APB pass. Flat
timing takes the top's port reference registers from a session of the top
with the tiles' views (`scripts/port_reference.tcl`); that step was seen
to fail on a missing tile view, on an SDC without the reference for `clk`,
and on one that calls `at_mean_arrival` twice. The tile alone meets the unit's
clock limits and exceeds its own share (215.2 to 278.9 ps, 63.6 ps of
skew).
