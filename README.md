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

![Placed top: eight tiles (grey), SRAMs (orange), the link receivers along the south channel (blue), union unit (red), emitter (green)](runs/top_place.png)

![Routed tile, M4 to M6 shown (commit 862ebe4)](runs/tile_route.png)

**Status: not signed off.** The tile has been routed to GDS and through a
whole `signoff run`, which fails (on the unfinished route's markers, on setup, hold and slew without an ECO stage, on clock slew, and on the throughput run). Its route has since converged to no marker, and the ECO stage on it stopped in detailed route. The top is built through
global route on the 25-site tile's views with its flat clock insertion met there, and its detailed route stopped in the first pass, so it
has had no whole run. The RTL is frozen at commit 1a99ce7 with the sustained
rate at 256 runs a window still missed. The open items are listed below and
in `signoff/pending`.

Targets
-------

Figures name the commit and the run that made them. Runs are described in
`runs/` (runs/index.rst has the table of runs).

| Target | Limit | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Bench on the RTL | 12 runs pass | 11 pass; `test=throughput` fails | e32c463, `make ci` | open |
| Coverage, all runs | 90% of lines and branches | cannot run while a run fails; a preview without `test=throughput` gave 99.8% and 99.1% (top), 100% (tile) | e32c463, coverage preview | open |
| Mutants | 26 of 30 and 14 of 20 caught | cannot run while a run fails; a preview on a working copy gave 27 of 30 and 19 of 20 | e32c463, mutant preview | open |
| Sustained rate, power virus (scaled to 24 sites) | 256 cycles a window | 96 at 25 sites | 1a99ce7, `test=power_virus` | met on the RTL |
| Sustained rate, 256 runs a window | 267 cycles at 25 sites | 554 (a find-window union unit, not adopted, reached 267 and placed at -253.3 ps) | 1a99ce7, `test=throughput` | missed |
| Tile size as placed | about 26,000 | 25,865 after routing, fill cells aside, instances at `SITES` = 25 | 862ebe4, tile route | met |
| Top size of its own | about 15,000 | about 32,400 cells from synthesis, 16 macros included | 1a99ce7, top synthesis | over the estimate |
| Tile outline | 3:2 at 58% | 3:2, 57.7% of a 7,854 um2 core at global placement | 862ebe4, tile route | met |
| Top channels | at most 12 um | 11.88 um between tiles | ca474bc, top clock tree | met |
| Tile timing, routed, SS setup / FF hold | not negative | setup -20.4 ps (23 endpoints), hold -13.3 ps at FF (55 endpoints), no ECO stage run | 862ebe4, tile sign-off | missed |
| Tile clock tree (plan: 200 ps, 40 ps skew) | unit: 600 ps, 100 ps | tile alone: 216.7 to 277.1 ps, 60.4 ps skew at SS | 862ebe4, tile route | over the tile's share |
| Top setup (SS) / hold (FF), global route | not negative | -41.2 ps / -14.4 ps after repair; +3.2 ps at placement | ee92789 (run 3b, see runs/top_clock_tree.rst), top global route | missed |
| Clock insertion and skew, flat | 600 ps, 100 ps | clk 502.7 to 585.7 ps, 83.0 ps skew at SS; pclk 6 ps skew (global-route netlist) | ee92789 (run 3b, see runs/top_clock_tree.rst), top global route | met before routing |
| SLVT share | at most 25% | 0.01% tile, 0.5% top after its clock tree | 862ebe4, ca474bc | met |
| Routing, DRC, LVS | no violation | tile: 0 router markers after seven passes, ECO stage not finished; sign-off ran on the two-pass route (1,706) | 3d5876d, tile route | open |
| Static IR drop at 1.25 x power virus | 0.4% tile, 2.0% top | tile: 0.23% (1.43 mV) at the power virus's 3.12 mW, fed at its M6 pins; top not run | 862ebe4, tile sign-off | tile met |
| Scan shift on the final netlist | every chain | tile: one chain of 6,984 flops shifts through on the final netlist; the unit's chains wait for the top | 862ebe4 | tile met |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF FAIL; top: no whole run | 862ebe4, runs/signoff.csv | open |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `python3 model/cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

Stages restart from the one whose inputs changed; the stamps hash the
inputs' content, not their dates. Build output goes to `build/`.

Open items
----------

- The sustained rate at 256 member runs a window is missed by a factor of
  2.1 (554 cycles against 267 at 25 sites). The union unit's decide stage
  and the emitter's hops each take most of a window (runs/throughput.rst).
  A 32-entry set-root table reached 469 cycles for 29% more cells and a
  65 ps setup miss, and was not adopted. The power virus meets the rate.
- Because that run fails, signoff's coverage and mutant checks cannot run;
  both are in CI and stay open. Previews without the run: coverage 99.8% of
  lines and 99.1% of branches at the top, 100% at the tile; 27 of 30 and 19
  of 20 mutants caught. Four survivors had no bench check that can reach
  them: a clock gate of the distance-16 scan level at site 11 (no effect at
  25 sites), the lockup latch's clock (only `scan_out`, which gate-level
  simulation sees), `busy` held on a spill of the other half (a cycle of
  delay), and the intake's ready rising a cycle early on a closed side.
  The union unit's `decide_root_less` comparator is never true for a legal
  input, and two of its branches were not reached.
- The tile's detailed route now converges to no marker (seven passes, 3 h
  45 min at ten threads), but the ECO stage on it stopped in its detailed
  route with DRT-1231, so the tile's final database, views, GDS and whole
  sign-off run are still those of the two-pass route, on whose markers drc,
  lvs and routing fail (runs/tile_route.rst).
- The routed tile misses setup by 20.4 ps at SS and hold by 13.3 ps at FF,
  has 70 pins over the slew limit and 16 clock pins over 60 ps of clock slew
  at TT. These are the ECO stage's work. Its clock tree is 217 to 277 ps deep
  with 60 ps of skew at SS, over the plan's share of 200 ps and 40 ps.
- The top's flat clock insertion is met on its global-route netlist (502.7 to
  585.7 ps at SS, 83.0 ps of skew, pclk balanced), but its detailed route
  stopped in the first pass with DRT-0255 at the mirrored descriptor RAMs'
  pins, and the earlier figures below predate that run (runs/top_clock_tree.rst).
  The top ran on the 24-site tile's views, its global-route repair did not
  finish, and it has no routed database, GDS or whole sign-off run.
- The own checks that need both final netlists (flat timing, unit scan
  shift, netlist BIST, netlist four-state reset, unit clock tree) have not
  run on final netlists, because the top has none.
- The locked `cells` of both levels (52,000 and 30,000) are twice the
  specification's planned sizes (26,000 and 15,000 instances), so the size
  check's bound is twice as loose as the specification implies. It is listed
  in `signoff/pending`.

RTL freeze
----------

The RTL is frozen at commit 1a99ce7. A later change needs a reason from a
report, a review or a failing test; the failing `test=throughput` run is
one such reason that stands open.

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
to fail on a bad input. On the routed tile (commit 862ebe4) the scan shift
(`tests/scan_shift/run.sh tile`), the SLVT share and the tile's clock tree
ran and passed (the tile's clock tree is reported against its share, which
it exceeds). The checks that need the top's final netlist have not run.
