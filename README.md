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

![Routed top (run 11, commit 7fac3ff, after its ECO and slew stages): eight tiles (grey), SRAMs (orange), the link receivers along the south channel (blue), union unit (red), emitter (green)](runs/top_route.png)

![Routed tile, M4 to M6 shown (commit 862ebe4)](runs/tile_route.png)

**Status: the tile is signed off; the unit is not.** The RTL meets the sustained rate, and all
twelve bench runs, coverage and mutants pass at both levels. The tile
(commit 7fac3ff: an 8 ps hold margin, the ECO stage's route in new
processes and the slew stage after it) was rebuilt by make from RTL and is
through a whole `signoff run`: SIGNOFF PASS, 26 checks passed, setup +4.4
ps at SS, hold +3.8 ps at FF (runs/signoff.csv, runs/tile_route.rst).
The top's run 11 (scripts of commit 7fac3ff, on the signed tile's views)
was built by make from its netlist: global route met timing (+3.9 ps at
SS, +9.7 ps hold at FF) with its new rounds, detailed route ended with no
marker, and its whole `signoff run` gives SIGNOFF FAIL with 27 checks
passed: slack fails on setup at SS by 68.7 ps on 72 endpoints, the 40
worst of them (all that were listed) on the core reset's way into the link
receivers, and electrical fails only on its
pending row, whose slew and capacitance misses are gone (every electrical
item passes, where run 10 had three pins over). Hold at FF +0.8 ps, IR
drop VSS 1.04% and VDD 0.58%, routing, LVS and DRC pass. The reset
fan-out's buffer chain and the late clock of its register are the next
change (runs/top_route.rst). With the pending row for electrical replaced
by one for this setup miss, `signoff run signoff/cmu.toml --only
slack,electrical` on the same database gives electrical PASS and slack
OPEN; the whole run has not been repeated with the new rows. The open items are listed below and in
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
| Tile size as placed | about 26,000 | 26,706 instances after the ECO stage, taps and fill aside, at `SITES` = 25 | 7fac3ff, tile ECO stage | met |
| Top size of its own | about 15,000 | 44,576 cells from synthesis (sign-off's count), 53,725 in the final netlist | 7fac3ff, run 11 sign-off and `scripts/vt_share.py` | over the estimate |
| Tile outline | 3:2 at 58% | 3:2, 57.7% of a 7,854 um2 core at global placement | 862ebe4, tile route | met |
| Top channels | at most 12 um | 11.88 um between tiles and in the link channel, 11.77 um from the tile row to the SRAM region | 7fac3ff, `scripts/channels.tcl` on run 11 (same figures on run 10) | met |
| Tile timing, routed, SS setup / FF hold | not negative | setup +4.4 ps at SS (scan_out; +7.1 ps between registers), hold +3.8 ps at FF after the ECO and slew stages, both modes | 7fac3ff, tile sign-off | met |
| Tile clock tree (plan: 200 ps, 40 ps skew) | unit: 600 ps, 100 ps | tile alone: 215.2 to 278.9 ps, 63.6 ps skew at SS, 128.7 to 173.9 ps, 45.2 ps at FF, both modes; clock slew 53.2 ps at TT (limit 60), port skew 43.5 ps at SS (limit 50) | 7fac3ff, `scripts/clock_tree.tcl` and tile sign-off | within the unit's limits, over the tile's share |
| Top setup (SS) / hold (FF) | not negative | run 11: +3.9 ps / +9.7 ps at global route; -90.4 ps / +0.8 ps routed; -68.7 ps / +0.8 ps after the ECO stage's Vt swaps, sign-off (core reset into the link receivers); flat timing (own check): setup -68.9 ps at SS, hold -11.7 ps at FF on input ports counted from a tile register, +0.8 ps register to register (run 10: +5.7 ps / +0.17 ps at sign-off, flat hold -1.0 ps inside tile 3) | 7fac3ff, runs/top_route.rst, runs/signoff.csv and `make -f mk/checks.mk check-flat-timing` | setup open; flat port hold open |
| Clock insertion and skew, flat | 600 ps, 100 ps | clk 472.5 to 558.5 ps, 86.0 ps skew at SS; 323.0 to 385.6 ps, 62.6 ps at FF, both modes; pclk 5.6 ps skew (run 11's final netlists) | 7fac3ff, `make -f mk/checks.mk check-clock` | met |
| SLVT share | at most 25% | tile 0.05% (13), top 3.52% (1,891, after the ECO stage's Vt swaps), unit 0.75% of 267,373 cells | 7fac3ff tile and top (run 11), `scripts/vt_share.py` on the final netlists | met |
| Routing, DRC, LVS | no violation | tile: routing, drc (36 of 96 windows drawn) and lvs pass; top (run 11): routing, drc and lvs pass | 7fac3ff, runs/signoff.csv | met |
| Static IR drop at 1.25 x power virus | 0.4% tile, 2.0% top | tile: 0.225% (1.42 mV) at the power virus's 3.88 mW, fed at its M6 pins (commit 7fac3ff, runs/tile_drop.png); top: VDD 0.58%, VSS 1.04% (6.54 mV at the east descriptor RAMs) at 104.1 mW from the bumps (runs/top_drop.png) | 7fac3ff tile and top (run 11) | met |
| Scan shift on the final netlist | every chain | tile: one chain of 6,984 flops; unit: all 10 chains (8 x 6,984, 8,619 and 65 flops), 640 bits compared, none wrong | 7fac3ff tile and top (run 11), `tests/scan_shift/run.sh` | met |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS, 26 passed; top (run 11): SIGNOFF FAIL, 27 passed, slack failed (setup -68.7 ps at SS), electrical failed on its stale pending row alone, which is now replaced by one for slack | 7fac3ff, runs/signoff.csv | tile met, top open |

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

- Setup at the top (run 11, sign-off): -68.7 ps at SS on 72 endpoints
  (TNS -3.55 ns); the 40 worst, all that were listed, are the synchronous
  resets of the link receivers behind `core_reset_n`. That register is clocked about 80 ps after the receivers,
  and its path runs through ten buffers along the link channel and a chain
  of four buffers from the placement repair, each driving 26 to 59 loads
  as well as the next. The global route met it (+3.9 ps), the routed wires
  lost about 70 ps, and the ECO stage's Vt swaps found nothing left to
  swap. The reset fan-out needs a buffer tree of its own and its register
  an earlier clock (runs/top_route.rst).
- Electrical at the top is met on run 11 (every slew and capacitance item
  passes at sign-off), after the global-route rounds that route the whole
  block again (commit d57758c); run 10 had three pins over. The top's ECO
  stage still cannot add cells without its router stopping (DRT-1231), so
  it keeps the routed wires (Vt swaps), and the slew stage after it swaps
  drivers only.
- The shared ECO stage does not converge on the top (run 8: 289 markers;
  run 10: 1,947 markers after taking off two scan enable nets), and the top
  now has an ECO stage of its own that keeps the wires (Vt swaps).
- The routed east zone comes up to 30 ps before the zones under tiles 4 to
  7 at SS, where the clock-tree stage balanced it 6 ps early on estimates;
  the setup paths from the epoch control into the arbiter carry that skew,
  and the ECO stage's Vt swaps absorbed it on run 10.
- The tile's clock tree is 215 to 279 ps deep with 63.6 ps of skew at SS
  (own script, tile alone), over the plan's share of 200 ps and 40 ps and
  within the unit's 600 ps and 100 ps.
- Flat timing (own check) on run 11's final netlists fails: setup at SS
  on the reset paths above (-68.9 ps), and hold at FF by 11.7 ps (TNS
  -385.8 ps) on input ports alone (`result_ready`, and `north_data` and
  `south_data` into tile 5). The SDC counts their minimum input delays from
  the register at the mean clock arrival, which in the flat netlist is one
  inside `u_tile0` (296.7 ps at FF), not one of the top's own, so the flat
  check holds those ports to another budget than the top's sign-off, which
  meets them. Register to register, flat hold at FF is +0.8 ps, and +1.3
  ps inside the tiles, where run 10 missed by 1.0 ps (the tile's hold
  margin is 8 ps since commit 536e1ec).
- `make signoff` has not run end to end from a clean checkout: the stages
  of both levels, both `signoff run`s and the own checks ran from their own
  make targets. The signed tile (commit 7fac3ff) was built by make from RTL
  through its hand-off views, in two runs (to detailed route, then the rest)
  and a third after the slew stage was added. Top run 11 was built by
  `make LEVEL=cmu handoff` from the synthesized netlist that an earlier run
  of the same target had written, through its hand-off views, stopped once
  in placement to take up the slew stage and started again.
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

All of them ran on the final netlists of the tile and of top run 11
(commit 7fac3ff, `make -f mk/checks.mk own-checks`). The flat clock tree
meets both limits in both modes (figures above), and the SLVT share,
channel widths, four-state reset on RTL and netlist, scan shift through all
10 chains (640 bits, none wrong) and BIST from APB pass. Flat timing fails:
setup -68.9 ps at SS on the core reset paths, and hold -11.7 ps at FF on
input ports counted from a tile register (see the open items); register to
register it meets hold at FF by 0.8 ps. The tile alone meets the unit's
clock limits and exceeds its own share (215.2 to 278.9 ps, 63.6 ps of
skew).
