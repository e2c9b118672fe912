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

**Status: not signed off.** The RTL meets the sustained rate, and all
twelve bench runs, coverage and mutants pass at both levels. The tile is
routed to no marker, repaired by its ECO stage, and through a whole
`signoff run`: routing, drc, lvs and gatesim pass, and setup (4.0 ps on
`scan_out`), hold (6.2 ps at FF) and clock slew at TT stay open. The top
has been through global route, not detailed route: its first routes
stopped at the SRAM pins, whose placement is now fixed, and on the new RTL
it misses setup by 94 ps after its clock tree on one path. The open items
are listed below and in `signoff/pending`.

Targets
-------

Figures name the commit and the run that made them. Runs are described in
`runs/` (runs/index.rst has the table of runs).

| Target | Limit | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Bench on the RTL | 12 runs pass | 12 pass | 88e276a, `signoff run --only bench` | met |
| Coverage, all runs | 90% of lines and branches | 100% of lines and branches at both levels | 88e276a, `signoff run --only coverage` | met |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 19 of 20 | 88e276a, `signoff run --only mutants` | met |
| Sustained rate, power virus (scaled to 24 sites) | 256 cycles a window | 62 at 25 sites | 88e276a, `test=power_virus` | met on the RTL |
| Sustained rate, 256 runs a window | 267 cycles at 25 sites | 267 | 88e276a, `test=throughput` | met on the RTL |
| Tile size as placed | about 26,000 | 26,028 instances after the ECO stage, taps and fill aside, at `SITES` = 25 | 8c09890, tile ECO stage | met |
| Top size of its own | about 15,000 | 44,476 cells from synthesis, 16 macros included | 88e276a, top synthesis (run 5) | over the estimate |
| Tile outline | 3:2 at 58% | 3:2, 57.7% of a 7,854 um2 core at global placement | 862ebe4, tile route | met |
| Top channels | at most 12 um | 11.88 um between tiles | ca474bc, top clock tree | met |
| Tile timing, routed, SS setup / FF hold | not negative | setup -4.0 ps at SS (`scan_out` only), hold -6.2 ps at FF (26 endpoints) after the ECO stage | 8c09890, tile sign-off | missed by a few ps |
| Tile clock tree (plan: 200 ps, 40 ps skew) | unit: 600 ps, 100 ps | tile alone: 216.8 to 281.0 ps, 64.3 ps skew at SS; clock slew 89.3 ps at TT on 8 pins (limit 60) | 8c09890, tile finish and sign-off | over the tile's share; clock slew open |
| Top setup (SS) / hold (FF) | not negative | run 4 (RTL of 1a99ce7): -2.6 ps / +10.0 ps after global route; run 5 (RTL of 88e276a): -93.3 ps placed, -94.1 ps after the clock tree | 8c09890, runs/top_route.rst | missed |
| Clock insertion and skew, flat | 600 ps, 100 ps | clk 502.7 to 585.7 ps, 83.0 ps skew at SS; pclk 6 ps skew (global-route netlist) | ee92789 (run 3b, see runs/top_clock_tree.rst), top global route | met before routing |
| SLVT share | at most 25% | 0.1% tile after its ECO stage (14 instances), 1.6% top after its clock tree (860 instances) | 8c09890, tile ECO stage and top run 5 clock-tree summaries | met |
| Routing, DRC, LVS | no violation | tile: routing, drc and lvs pass; top: run 4's first pass stopped on one open SRAM pin; a trial of its database with the SRAMs on the M4 tracks (the placement of 8c09890) routed to no marker in seven passes | 8c09890, tile sign-off | tile met, top open |
| Static IR drop at 1.25 x power virus | 0.4% tile, 2.0% top | tile: 0.229% (1.44 mV) at the power virus's 3.87 mW, fed at its M6 pins (runs/tile_drop.png); top not run | 8c09890, tile sign-off | tile met |
| Scan shift on the final netlist | every chain | tile: one chain of 6,984 flops shifts through on the final netlist; the unit's chains wait for the top | 8c09890, `tests/scan_shift/run.sh tile` | tile met |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF FAIL on stale pending rows, with slack and clocks open; top: no whole run | 8c09890, runs/signoff.csv | open |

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

- The top on the retimed union unit (run 5) misses setup by 94.1 ps at SS
  after its clock tree, on the path from the arbiter's `granted_valid`
  through the epoch and union logic about 200 um east and back to the epoch
  control's launch flop (runs/top_route.rst). On the previous RTL the same
  flow met setup within 2.6 ps at global route. The path needs a register
  or the epoch control moved beside the union unit, which is an RTL change.
  Run 5's global route had not cleared its overflow after the router's 50
  extra iterations.
- The top has no routed database. Its first routes stopped at SRAM pins
  that sat off the M4 tracks and under an M5 track. The macro placement now
  puts them on the tracks (pin access then warns on none of the 856 SRAM
  pins), and a trial route of the previous RTL's global-route database with
  the SRAMs so moved converged to no marker in seven passes (3 h 32 min at
  five threads), but no route of the committed flow and RTL has run.
  The top's GDS, whole sign-off run, final-netlist own checks and drop map
  therefore do not exist.
- The tile's final database (converged route and ECO stage) passes
  routing, drc, lvs, electrical and gatesim in its whole sign-off run, but
  `scan_out` misses setup by 4.0 ps at SS, 26 endpoints miss hold by up to
  6.2 ps at FF, and 8 clock pins reach 89.3 ps of clock slew at TT
  (runs/tile_route.rst).
- The tile's clock tree is 217 to 281 ps deep with 64 ps of skew at SS,
  over the plan's share of 200 ps and 40 ps.
- The top was built on the tile's two-pass views (`TILE_VIEWS=build/tile_views`),
  so a rebuild on the final tile views is still to come.
- The top's own size is about three times the specification's estimate of
  15,000 instances (44,476 cells at synthesis with the find-window union
  unit, 32,434 before).
- The locked `cells` of both levels (52,000 and 30,000) are twice the
  specification's planned sizes (26,000 and 15,000 instances), so the size
  check's bound is twice as loose as the specification implies. It is listed
  in `signoff/pending`.

RTL freeze
----------

The RTL is frozen at commit 88e276a. It changed after the first freeze
(commit 1a99ce7) for the failing `test=throughput` run, which now passes.
The next change that the records ask for is the top's `granted_valid` path
above. A later change needs a reason from a report, a review or a failing
test.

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
it exceeds). On the final tile of commit 8c09890 the scan shift ran again
and passed (one chain of 6,984 flops, 64 bits compared, none wrong); the
SLVT share and clock-tree scripts were not run again there. The checks that
need the top's final netlist have not run.
