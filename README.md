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

![Routed top (run 8, commit cd69ba1): eight tiles (grey), SRAMs (orange), the link receivers along the south channel (blue), union unit (red), emitter (green)](runs/top_route.png)

![Routed tile, M4 to M6 shown (commit 862ebe4)](runs/tile_route.png)

**Status: the tile is signed off; the unit is not.** The RTL meets the sustained rate, and all
twelve bench runs, coverage and mutants pass at both levels. The tile
(commit 0437177, its ECO stage rerun with input hold counted as sign-off
counts it and slow clock leaves split by group) is routed and through a
whole `signoff run`: SIGNOFF PASS, 26 checks passed (runs/signoff.csv). The top's records below are of run 8, built on the previous
tile views (commit 9dc2d29); its scripts have changed since (commits
3bfd67f and 1d25069, see below), and no top run on them has reached
sign-off yet. Run 8 is routed to no marker and streamed to GDS without its ECO stage,
whose run on it stalled at 289 markers and was not adopted. Its whole
`signoff run` passes 19 checks, now with the grid, macros and clocks clean;
it misses setup by 56.1 ps and hold by 28.5 ps from the routed clock
tree's skew between zones, VSS drops 2.16% in the link channel against
2.0%, and one short at a grid via stack and 21 V7 enclosure markers at
the SRAM grid's M7 straps remain. The open items are listed below and in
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
| Tile size as placed | about 26,000 | 26,420 instances after the ECO stage, taps and fill aside, at `SITES` = 25 | 0437177, tile ECO stage | met |
| Top size of its own | about 15,000 | 44,576 cells from synthesis (sign-off's count), 54,109 after routing | cd69ba1, run 8 sign-off and `scripts/vt_share.py` | over the estimate |
| Tile outline | 3:2 at 58% | 3:2, 57.7% of a 7,854 um2 core at global placement | 862ebe4, tile route | met |
| Top channels | at most 12 um | 11.88 um between tiles and in the link channel, 11.77 um from the tile row to the SRAM region | cd69ba1, `scripts/channels.tcl` on run 8 | met |
| Tile timing, routed, SS setup / FF hold | not negative | setup +4.0 ps at SS, hold +1.4 ps at FF after the ECO stage, both modes | 0437177, tile sign-off | met |
| Tile clock tree (plan: 200 ps, 40 ps skew) | unit: 600 ps, 100 ps | tile alone: 215.1 to 276.3 ps, 61.3 ps skew at SS, 125.6 to 170.7 ps, 45.0 ps at FF; clock slew 54.0 ps at TT (limit 60), port skew 37.1 ps at SS (limit 50) | 0437177, `scripts/clock_tree.tcl` (func mode) and tile sign-off | within the unit's limits, over the tile's share |
| Top setup (SS) / hold (FF) | not negative | run 8: +1.3 ps / +10.0 ps at global route; -56.1 ps / -28.5 ps routed without the ECO stage (sign-off) | cd69ba1, runs/top_route.rst and runs/signoff.csv | missed |
| Clock insertion and skew, flat | 600 ps, 100 ps | clk 494.6 to 610.0 ps, 115.4 ps skew at SS; 338.4 to 419.4 ps, 81.0 ps at FF; pclk 5.0 ps skew (run 8's final netlists) | cd69ba1, `make -f mk/checks.mk check-clock` | missed at SS, met at FF |
| SLVT share | at most 25% | tile 0.05% (12), top 1.15% (624), unit 0.27% of 262,805 cells | 9dc2d29 tile, cd69ba1 top (run 8), `scripts/vt_share.py` on the final netlists | met |
| Routing, DRC, LVS | no violation | tile: routing, drc and lvs pass; top (run 8): one short between VSS and `net10275` at a grid via stack (routing, lvs), 21 V7.AUX.1 markers at the SRAM grid's M7 straps on the 214 windows drawn (drc) | 0437177 tile, cd69ba1 top, runs/signoff.csv | tile met, top open |
| Static IR drop at 1.25 x power virus | 0.4% tile, 2.0% top | tile: 0.229% (1.44 mV) at the power virus's 3.88 mW, fed at its M6 pins (commit 0437177; runs/tile_drop.png is of 9dc2d29); top: VDD 0.55%, VSS 2.16% (13.6 mV in the link channel under tile 7) at 103.8 mW from the bumps (runs/top_drop.png) | 0437177 tile, cd69ba1 top (run 8) | tile met, top VSS over |
| Scan shift on the final netlist | every chain | tile: one chain of 6,984 flops; unit: all 10 chains (8 x 6,984, 8,619 and 65 flops), 640 bits compared, none wrong | 9dc2d29 tile, cd69ba1 top (run 8), `tests/scan_shift/run.sh` | met |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 26 passed; top: SIGNOFF FAIL, 19 passed (run 8, on the previous tile views; see below) | 0437177 tile, cd69ba1 top (run 8), runs/signoff.csv | tile met, top open |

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

- Top timing (run 8, routed, no ECO stage): setup -56.1 ps at SS and hold
  -28.5 ps at FF. Both come from the routed clock tree: the zones were
  balanced at the clock-tree stage on M6 estimates to within 16 ps, but
  routed, the east zone arrives about 80 ps after the link-channel zones
  (setup, epoch control into the arbiter), and tile 4's link receiver,
  whose gated registers hang on zone 3 and ungated ones on zone 4, sees
  93 ps between them at FF (hold). The east half of the trunk's second
  level carries 45.2 fF of routed net against 21.9 fF on the west half.
  The balance needs the routed or global-route parasitics, or a trunk
  routed first on fixed layers, and one link receiver in one zone
  (runs/top_route.rst).
- The committed ECO stage ran on run 8 and did not converge: 269 hold
  buffers and a few setup moves, 756 nets rerouted, 289 markers left in the
  link channel after many passes, and setup worse (-108.5 ps) through a
  cloned buffer. It needs its repair on global-route estimates of the nets
  it changes, no cloning, and a full detailed route from its guides when
  the incremental one stalls (runs/top_route.rst).
- In shift mode `rst_n` misses its 1 ns bound to `core_reset_n` by 45.9 ps,
  since that register now stands at the die's centre.
- Electrical: 21 pins over the slew limit, the worst the core reset
  synchronizer's tied pins (679 ps, one TIEHI 400 um away); the ECO stage's
  tie step covers them once it is adopted.
- IR: VSS rises 2.16% (13.6 mV) in the link channel under tile 7, over
  2.0%; the nearest VSS feed points are 28 um away, the VDD ones 3.4 um
  (runs/top_drop.png).
- Routing and LVS: one short on M4 between VSS and `rst_n`'s net into
  `u_tile7` at the end of a link-channel M5 strap, which the router did not
  report. DRC: 21 V7.AUX.1 markers at the end of the SRAM grid's M7 straps.
- The flat clock tree is 494.6 to 610.0 ps at SS with 115.4 ps of skew,
  over 600 ps and 100 ps; at FF it meets both (338.4 to 419.4 ps, 81.0 ps).
- The tile's clock tree is 215 to 276 ps deep with 61.3 ps of skew at SS
  (own script, tile alone), over the plan's share of 200 ps and 40 ps and
  within the unit's 600 ps and 100 ps. Its hold at FF has 1.4 ps left,
  and flat timing at the top has read hold inside a tile a few ps worse
  than the tile alone.
- Top scripts changed after run 8, aimed at its items, and not yet shown
  by a run that reached sign-off (runs/top_route.rst): via stacks for the
  link channel's top VSS rail (the IR hot spot), removal of the six 24 nm
  V7 arrays (V7.AUX.1), a double-spacing rule on the trunk nets (the
  routed trunk's imbalance), `scan_mode` freed and a 10% slew margin at
  global route (the shift-mode reset bound and routed slew), and tie cells
  beside the reset synchronizer. Run 9 (commit 3bfd67f, with the trunk
  also at double width) reached +0.4 ps / +10.1 ps at global route, but
  its detailed route stalled at 167 to 278 markers, nearly all Rect Only on
  M5 at the wide trunk's joints, and was stopped in its 52nd pass. Run 10
  (commit 1d25069, double spacing only) was started and has not landed.
- The top's records (run 8) were made on the tile views of commit 9dc2d29;
  the tile has since been rebuilt from its routed database (commit
  0437177), so the top is to be built again on the new views.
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
  the final netlists of the tile (commit 9dc2d29) and of top runs 7 and 8.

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
top run 8; on the tile of commit 0437177 only the clock-tree script has run,
for the tile alone (figures above). On top run 8 (commit cd69ba1, routed
without its ECO stage) the SLVT share,
channel widths, four-state reset on RTL and netlist, scan shift through all
10 chains and BIST from APB pass. Flat timing fails (setup -56.1 ps at SS,
hold -35.7 ps at FF with -13.4 ns in all, most of it on descriptor inputs
into tile 7, against -56.1 ps and -28.5 ps in sign-off's timing of the top
with the tile's views), and so does the flat clock tree at SS (clk 494.6 to
610.0 ps, 115.4 ps of skew); at FF it meets both limits. The tile alone
meets the unit's limits and exceeds its own share (215.4 to 269.9 ps, 54.5
ps of skew).
