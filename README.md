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

![Routed top (run 7, commit b053087): eight tiles (grey), SRAMs (orange), the link receivers along the south channel (blue), union unit (red), emitter (green)](runs/top_route.png)

![Routed tile, M4 to M6 shown (commit 862ebe4)](runs/tile_route.png)

**Status: not signed off.** The RTL meets the sustained rate, and all
twelve bench runs, coverage and mutants pass at both levels. The tile is
routed, repaired by its ECO stage and through a whole `signoff run`: 24
checks pass, and setup (3.7 ps on `scan_out`), hold (4.6 ps at FF) and clock
slew at TT (71.8 ps) stay open. The top (run 7) is routed to no marker and
streamed to GDS without its ECO stage, and has been through a whole
`signoff run`: it misses setup by 68.5 ps on the core reset's fan-out and
hold by 20.6 ps, its parent RAMs' VDD is cut off from the grid, so the IR
check cannot run, and it has one short into a tile from being routed on the
tile's global-route abstract. The open items are listed below and in
`signoff/pending`.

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
| Tile size as placed | about 26,000 | 26,087 instances after the ECO stage, taps and fill aside, at `SITES` = 25 | 9dc2d29, tile ECO stage | met |
| Top size of its own | about 15,000 | 44,576 cells from synthesis (sign-off's count), 55,697 after routing | b053087, run 7 sign-off and `scripts/vt_share.py` | over the estimate |
| Tile outline | 3:2 at 58% | 3:2, 57.7% of a 7,854 um2 core at global placement | 862ebe4, tile route | met |
| Top channels | at most 12 um | 11.88 um between tiles and in the link channel, 11.77 um from the tile row to the SRAM region | b053087, `scripts/channels.tcl` on run 7 | met |
| Tile timing, routed, SS setup / FF hold | not negative | setup -3.7 ps at SS (`scan_out` only), hold -4.6 ps at FF (32 endpoints) after the ECO stage | 9dc2d29, tile sign-off | missed by a few ps |
| Tile clock tree (plan: 200 ps, 40 ps skew) | unit: 600 ps, 100 ps | tile alone: 215.4 to 269.9 ps, 54.5 ps skew at SS; clock slew 71.8 ps at TT on 3 pins (limit 60) | 9dc2d29, tile finish and sign-off | over the tile's share; clock slew open |
| Top setup (SS) / hold (FF) | not negative | run 7: +0.1 ps / +9.9 ps at global route; -68.5 ps / -20.6 ps routed without the ECO stage, with the final tile views (sign-off) | b053087, runs/top_route.rst and runs/signoff.csv | missed |
| Clock insertion and skew, flat | 600 ps, 100 ps | clk 498.5 to 637.1 ps, 138.5 ps skew at SS, 330.8 to 444.0 ps, 113.2 ps at FF; pclk 4.5 ps skew (run 7's final netlists) | b053087, `make -f mk/checks.mk check-clock` | missed |
| SLVT share | at most 25% | tile 0.05% (12), top 0.43% (238), unit 0.13% of 264,393 cells | 9dc2d29 tile, b053087 top, `scripts/vt_share.py` on the final netlists | met |
| Routing, DRC, LVS | no violation | tile: routing, drc and lvs pass; top: routing passes, lvs finds one short into `u_tile7` and the parent RAMs' VDD open, drc passes on the windows it drew | 9dc2d29 tile, b053087 top, runs/signoff.csv | tile met, top open |
| Static IR drop at 1.25 x power virus | 0.4% tile, 2.0% top | tile: 0.229% (1.44 mV) at the power virus's 3.87 mW, fed at its M6 pins (runs/tile_drop.png); top: not computed, VDD is not in one piece | 9dc2d29 tile, b053087 top | tile met, top open |
| Scan shift on the final netlist | every chain | tile: one chain of 6,984 flops; unit: all 10 chains (8 x 6,984, 8,619 and 65 flops), 640 bits compared, none wrong | 9dc2d29 tile, b053087 top, `tests/scan_shift/run.sh` | met |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF OPEN, slack and clocks open; top: SIGNOFF FAIL (see below) | 9dc2d29 tile, b053087 top, runs/signoff.csv | open |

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

- The top (run 7) went from its route to GDS without the ECO stage. Timed
  with the final tile views it misses setup by 68.5 ps at SS (165
  endpoints), from the core reset's distribution register at the east end,
  clocked 616 ps after the pin, into the link receivers in the west, and
  hold by 20.6 ps at FF in the link receivers (runs/top_route.rst). The
  reset fan-out needs a register nearer its loads or a tree of them, and
  the ECO stage has to run on the top. A trial of it on run 7 asked for
  2,351 hold buffers and its route did not converge in five passes, so it
  was stopped (runs/top_route.rst). Nineteen pins are over the slew
  limit, 83 clock pins over the clock slew limit at TT, and one port
  register is 0.8 ps over its skew.
- Run 7's parent RAMs' VDD is cut off from the top's grid: each parent
  RAM's M6 straps reach only one M7 strap, of VSS, so the IR check could
  not run and the top has no drop map. Commit afb0211 gives the SRAM grid
  M7 straps of its own (both rails pass `check_power_grid` at the
  floorplan, which now stops on a floating rail) and moves the bump
  lattice for the wider region; no routed run has used them yet.
- Run 7 was placed and routed on the tile's global-route views, whose
  obstructions end 0.33 um short of the final tile's, and LVS finds one
  short from the top's net9898 into `u_tile7` there. The next top run is
  built on the final tile views (`make LEVEL=cmu`, `TILE_VIEWS` at its
  default).
- The flat clock tree is 498.5 to 637.1 ps at SS with 138.5 ps of skew,
  over 600 ps and 100 ps.
- The tile's `scan_out` misses setup by 3.7 ps, because its lockup latch,
  which the resizer may not size, drives 15.8 fF of wire, and 32 endpoints
  miss hold at FF by up to 4.6 ps. Three clock pins reach 71.8 ps of clock slew at
  TT below a driver that the ECO stage sized up (runs/tile_route.rst).
- The tile's clock tree is 215 to 270 ps deep with 54.5 ps of skew at SS,
  over the plan's share of 200 ps and 40 ps.
- The top's own size is about three times the specification's estimate of
  15,000 instances (44,576 cells at synthesis with the find-window union
  unit, 32,434 before).
- The locked `cells` of both levels (52,000 and 30,000) are twice the
  specification's planned sizes (26,000 and 15,000 instances), so the size
  check's bound is twice as loose as the specification implies. It is listed
  in `signoff/pending`.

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
  the final netlists of the tile (commit 9dc2d29) and of top run 7.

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

All of them ran on the final netlists of the tile (commit 9dc2d29) and of
run 7 (commit b053087, routed without its ECO stage): the SLVT share,
channel widths, four-state reset on RTL and netlist, scan shift through all
10 chains and BIST from APB pass. Flat timing fails (setup -79.8 ps at SS,
hold -32.0 ps at FF, against -68.5 ps and -20.6 ps in sign-off's timing of
the top with the tile's views), and so does the flat clock tree (clk 498.5
to 637.1 ps, 138.5 ps of skew at SS). The tile alone meets the unit's
limits and exceeds its own share (215.4 to 269.9 ps, 54.5 ps of skew).
