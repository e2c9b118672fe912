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

![Routed top on the RTL after release 1.0 (commit 39751b7): tiles (grey), SRAMs (orange), link receivers (blue), union unit (red), emitter (green)](runs/top_route_rate.png)

![Routed top of the clean make signoff (commit f3f7aa8): eight tiles (grey), SRAMs (orange), the link receivers along the south channel (blue), union unit (red), emitter (green)](runs/top_route_closure.png)

![Routed tile of the clean make signoff, cells coloured by unit](runs/tile_route_closure.png)

**Status: not signed off at this commit.** Release 1.0 (below) is the
last signed-off state. Since then the RTL has changed for three faults
(RTL freeze, below): intake now stops at a window boundary decided for the
whole unit, the top's union unit and emitter were reworked toward one run
a cycle (decisions out of arrival order, per-set member trees, the parent
store spread over four banks per epoch), and the tile's descriptor ports
are held to the specification's 430 ps. Both levels are laid out on the
new RTL and meet timing: the tile at +16.8 ps setup at SS and +5.2 ps hold
at FF, the top at +0.4 ps and +4.8 ps (runs/top_placement.rst, "The flow
of 39751b7 and the top's sign-off"). `make signoff SIGNOFF_FLAGS="-j 8"`
on commit 2e2eb9b gave SIGNOFF OPEN at both levels (tile 24 checks passed,
top 23), every failing item on the pending list, built both hand-off sets
and passed every own check (table below). Two
targets are missed and listed in signoff/pending: the sustained rate (`test=throughput` fails at both levels, and with it
coverage, mutants, gate-level simulation of that run and the top's rate
goals), and the top's size at synthesis, 60,005 cells against at most
45,000 (1.5 times the planned 30,000).

Release 1.0
-----------

Release 1.0 is the commit tagged `v1.0`. One `make signoff
SIGNOFF_FLAGS="--record -j 6"` on an empty build folder gave SIGNOFF PASS
at both levels (tile 26 checks, top 28), built both hand-off sets, and
every own check passed (runs/closure.rst, "The clean make signoff");
`signoff run --release` on its databases gave SIGNOFF PASS at both levels
(tile 28 checks, top 30). Its figures all come from those runs, made with the design,
constraint and flow files of commit f3f7aa8; the commits after f3f7aa8 up
to the tag change only documents, run records, the pending list and the
CI script's installation of pytest. The
hand-off set is `build/cmu/handoff` after `make signoff` (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF per corner, one SDC a mode, drop
maps and the power-virus activity); doc/integration.rst describes it and
how to use it.

| Level | Verdict | Setup at SS | Hold at FF | Drop at the power virus (VDD, VSS) | Power |
| --- | --- | --- | --- | --- | --- |
| tile | SIGNOFF PASS, 26 checks; release 28 | +11.6 ps | +5.9 ps | 1.04 mV, 1.00 mV (0.16%) | 3.88 mW |
| top | SIGNOFF PASS, 28 checks; release 30 | +9.3 ps | +3.6 ps | 5.17 mV (0.82%), 5.52 mV (0.88%) | 103.8 mW |
| unit, flat (own checks) | all pass | setup +9.1 ps at SS | hold +3.5 ps at FF | VDD 1.23%, VSS 1.29% at 1.25 times, against 3% | |

Since release 1.0
-----------------

These figures are of the RTL after release 1.0. The bench figures are of
commit 40d6a2c (`signoff run signoff/cmu.toml --only design,bench`, and
`tests/sites16/run.sh` at 16 sites); the tile figures are of its layout
at commit 7a83a3c, on the frozen outline that its flow holds since c424fa4
(`make LEVEL=cmu_tile finish`, then `signoff run --record -j 4
signoff/cmu_tile.toml`), which an empty build folder repeated at 39751b7;
the top's figures are of `make LEVEL=cmu finish` on the flow of 39751b7
with the views of that tile layout. The sign-off verdicts, hand-off sets
and own checks are of `make signoff SIGNOFF_FLAGS="-j 8"` on 2e2eb9b,
which read those two layouts: the build folder held them from builds of
the same inputs, so no stage ran again. Records are in runs/window_stop.rst,
runs/tile_stop_layout.rst, runs/throughput.rst and runs/top_placement.rst.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Stop inside a window (interface, `CTRL.RUN`) | every window begun is taken whole, none later, `IDLE` rises | `test=bist` passes at 25 and 16 sites (failed on c4e9e69) | met |
| Sustained rate, throughput windows of 256 x `SITES` / 24 runs | 267 cycles at 25 sites (266.67), 171 at 16 | 269 at 25 sites (266 at intake, 269 at the result port; 266.73 over 64 windows at intake); 172 at 16 (277 and 181 on c4e9e69, measured at intake) | missed, listed in signoff/pending |
| Sustained rate, spanning windows (64% of runs in clusters of several runs) | 267 at 25 sites, 171 at 16 | 281 at 25 sites, 178 at 16 (430 and 260 on c4e9e69, 314 and 193 on 756afd2) | missed, listed in signoff/pending |
| Sustained rate, dense windows (85% of runs in clusters of several runs) | 267 at 25 sites, 171 at 16 | 284 at 25 sites, 183 at 16 (317 and 206 on 756afd2) | missed, listed in signoff/pending |
| Bench on the RTL | 12 runs pass | 11 pass, `test=throughput` fails at both levels; listed in signoff/pending with coverage, mutants and gate-level simulation, so those checks report OPEN | missed, listed |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | not judged: sign-off measures them only when every run passes | not run |
| Tile descriptor ports | 430 ps outside, 540 ps to the tile | the tile's SDC and sign-off configuration give 430 ps | met |
| Tile layout checks | sign-off | `make signoff SIGNOFF_FLAGS="-j 8"` on 2e2eb9b (the layout of 7a83a3c, built again on an empty build folder at 39751b7): 24 checks pass, among them slack, electrical, clocks, routing, DRC, LVS, equivalence, crossings, power (4.06 mW), IR and record, die 8,249.4 um2; bench, coverage, mutants and gate-level simulation are open on `test=throughput` alone, listed in signoff/pending; the hand-off set passed its comparison with the sign-off run | SIGNOFF OPEN on listed misses alone |
| Tile timing, SS setup / FF hold | not negative | +16.8 ps / +5.2 ps (sign-off); 26,513 instances, taps and fill aside | met |
| Tile clock tree (share: 285 ps, 65 ps skew at SS) | unit: 600 ps, 100 ps | 223.1 to 277.2 ps, 54.1 ps skew at SS; 129.1 to 168.1 ps, 39.0 ps at FF, both modes (`scripts/clock_tree.tcl` in the own checks of `make signoff` on 2e2eb9b); the unit flat: clk 484.9 to 551.6 ps, 66.7 ps skew at SS, 327.3 to 375.2 ps, 47.9 ps at FF | met |
| Top layout on the new RTL | not negative at SS and FF | setup +0.4 ps at SS (TNS 0), hold +4.8 ps at FF, 70,559 instances, 4.6% SLVT; 0 routing markers. The ECO stage's Vt swaps (429 cells) left -3.0 ps, and its register swaps (12 registers to SLVT) +0.4 ps (runs/top_placement.rst) | met |
| Top sign-off | sign-off | `make signoff SIGNOFF_FLAGS="-j 8"` on 2e2eb9b (layout of 39751b7): SIGNOFF OPEN; 23 checks passed, among them slack (setup +0.4 ps at SS, hold +4.8 ps at FF), equiv, rtl, crossings, drc, lvs, routing, power (110.06 mW), ir and record; size, bench, coverage, mutants, gatesim (`test=throughput` alone), goals (the four rate goals, not measured) and levels (the tile's report is OPEN) are open on listed misses. The hand-off set was built and its SDC in sta alone equalled the sign-off run (hand-off drop at the power virus: VDD 5.33 mV, 0.85%, VSS 5.78 mV, 0.92%; unit at 1.25 times VDD 1.29%, VSS 1.41%, against 3%). The own checks passed on the final netlists: flat timing +0.4 ps at SS and +4.5 ps hold at FF; clk 484.9 to 551.6 ps, 66.7 ps skew at SS; SLVT 1.20% of the unit; scan shift through all 10 chains (longest 10,884 flops), four-state reset and BIST from APB | open on listed misses |
| Top size at synthesis | at most 1.5 times the planned 30,000 cells, buffers and ties aside | 60,005 (44,576 at release 1.0); 10,955 registers, 3,907 of them the union unit's, 3,240 the link receivers', 1,599 the emitter's | missed, listed in signoff/pending |
| Unit size as placed | about 223,000 | 8 x 26,513 + 70,559 = 282,663 (26.8% over) | over, listed in signoff/pending |

Targets at release 1.0
----------------------

Figures name the commit and the run that made them. "Clean build" is the
clean `make signoff` of commit f3f7aa8 (layout stages unchanged since
96c3ff7; the tile's since 2efc147). Runs are described in `runs/`
(runs/index.rst has the table of runs).

| Target | Limit | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Bench on the RTL | 12 runs pass | 12 pass at each level | clean build, both sign-off runs (bench) | met |
| Coverage, all runs | 90% of lines and branches | 100% of lines and branches at both levels | clean build, both sign-off runs | met |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 19 of 20, tile 30 of 30 and 20 of 20 | clean build, both sign-off runs | met |
| Sustained rate, power virus (scaled to 24 sites) | 256 cycles a window | 62 at 25 sites (59.52 at 24) | clean build, sign-off (bench) | met |
| Sustained rate, 256 runs a window | 267 cycles at 25 sites | 267 | clean build, sign-off (bench) | met |
| Throughput window over the scaled window | at most 0.999 cycles | 267 - 256 x 25 / 24 = 0.33 | clean build, top sign-off (goals) | met |
| Tile size as placed | about 26,000 | 26,329 instances, taps and fill aside, at `SITES` = 25 | clean build, tile sign-off | met |
| Unit size as placed | about 223,000 | 8 x 26,329 + 53,779 = 264,411 (18.6% over; the top's own 53,779 against the first estimate of 15,000) | clean build, both sign-off runs | over, listed in signoff/pending |
| Die area | tile at most 8,300 um2, top at most 105,500 um2 | tile 8,249 um2, top 105,312 um2 | clean build, sign-off (goals) | met |
| Tile outline | 3:2 at 58% | 3:2, 57.7% of a 7,854 um2 core at global placement | 862ebe4, tile route | met |
| Top channels | at most 12 um | 11.88 um between tiles and in the link channel, 11.77 um from the tile row to the SRAM region | clean build, `scripts/channels.tcl` | met |
| Tile timing, SS setup / FF hold | not negative | +11.6 ps / +5.9 ps, both modes | clean build, tile sign-off | met |
| Top timing, SS setup / FF hold | not negative | +9.3 ps / +3.6 ps, both modes (global route -2.4 / +9.6, routed -13.6 / +2.2, after the ECO stage +9.3 / +3.6) | clean build, top sign-off, runs/closure.rst | met |
| Flat timing, top with its tiles | not negative | setup +9.1 ps at SS, hold +3.5 ps at FF, func mode (run 12: +6.5 ps, +1.2 ps) | clean build, `make -f mk/checks.mk check-flat-timing` | met |
| Clock insertion and skew, flat | 600 ps, 100 ps | clk 471.6 to 553.4 ps, 81.9 ps skew at SS; 321.6 to 375.2 ps, 53.6 ps at FF, both modes; pclk 4.7 ps skew at SS | clean build, `make -f mk/checks.mk check-clock` | met |
| Tile clock tree (share: 285 ps, 65 ps skew at SS) | unit: 600 ps, 100 ps | tile alone 214.7 to 270.8 ps, 56.1 ps skew at SS; 125.1 to 163.4 ps, 38.3 ps at FF, both modes; clock slew 52.2 ps at TT (limit 60), port skew 18.8 ps at SS (limit 50) | clean build, `scripts/clock_tree.tcl`, tile sign-off | met |
| SLVT share | at most 25% | tile 0.03% (8), top 0.88% (475, after the ECO stage's Vt swaps), unit 0.20% of 264,411 cells | clean build, `scripts/vt_share.py` | met |
| Static IR drop per rail at the power virus | 0.4% tile, 2.0% top; at 1.25 times 0.5% and 2.5%, unit 3% | tile VDD 1.04 mV (0.164%), VSS 1.00 mV (0.159%) at 3.88 mW; top VDD 5.17 mV (0.820%), VSS 5.52 mV (0.876%) at 103.8 mW from the bumps; at 1.25 times: tile 0.206% / 0.199%, top 1.026% / 1.094%, unit VDD 1.231%, VSS 1.293% | clean build, both sign-off runs, hand-off `ir/ir.txt` | met |
| Power-virus hot spots cleared (specification, Hot spots) | at 1.25 times at most half the share: tile 0.25%, top 1.25% | tile 0.206% (a clock leaf buffer), top 1.094% (VSS at `u_desc_ram2`); before: tile 0.28%, top 1.30% (tile 7fac3ff, run 12) | clean build, runs/closure.rst | met |
| Routing, DRC, LVS | no violation | both levels: routing, drc and lvs pass (the deck ran on 36 of the tile's 96 windows and 214 of the top's 1,066; 16,903 and 304,959 markers lie in rules that stock blocks break too, which sign-off does not judge) | clean build, both sign-off runs | met |
| Scan shift on the final netlist | every chain | tile: one chain of 6,984 flops in each tile; unit: all 10 chains (8 x 6,984, 8,619 and 65 flops, 64,556 scan flops), 640 bits compared, none wrong | clean build, `tests/scan_shift/run.sh` | met |
| Hand-off SDC in sta alone | sign-off's worst slack per mode and corner, within the reference register's offset from the mean clock arrival plus 1 ps | hold equal in every mode and corner at both levels; setup equal at SS at the top, up to 4.9 ps less at TT and FF (func mode, one reference register for all corners); the tile within 0.41 ps | clean build, `make LEVEL=... handoff` | met |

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
| `make ci` | model and case checks, the bench at both levels through `signoff`, four-state reset and BIST on the RTL, the bench's stop and rate runs at 16 sites (`tests/sites16/run.sh`; a run named as `test=NAME` in the row `sites16` of signoff/pending is a listed miss, which may fail on its rate figures alone, and fails the check if it passes), the tile through global placement with its floorplan and scan check, early sign-off at both levels |
| `make LEVEL=cmu_tile finish` | the tile from RTL to its final database, GDS and views (`synth`, `floorplan`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `finish` are its stages) |
| `make LEVEL=cmu finish` | the top, with the tile's views from `build/cmu_tile` |
| `make LEVEL=... handoff` | a level's hand-off set in `build/LEVEL/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, one SDC a mode; at `LEVEL=cmu` also drop maps and the power-virus activity), ending with its SDC timed in sta from the folder alone against the level's last sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, both hand-off sets and the own checks; `SIGNOFF_FLAGS` (empty by default, for instance `"--record -j 6"`) goes to each `signoff run`. The release's run took three starts on one build folder; stage times are in runs/closure.rst |
| `make -f mk/checks.mk own-checks` | the project's own checks on the final netlists (below) |
| `make -f mk/reports.mk tile-inputs` | a report, no check: the slack through every tile input pin with the tiles' views and flat |
| `python3 model/cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |
| `tests/rate/run.sh SITES FOLDER` | the sustained rate over join shares: writes streams of 266 runs a window (170 at 16 sites) in which each run joins an earlier cluster with a chance of 8, 20, 40, 60 or 90%, runs `test=throughput` on them with a copy of the bench that prints each window's last result word, and fails when a stream takes more than 256 x `SITES` / 24 cycles a window from window 4 on; not part of `make ci` |

Stages restart from the one whose inputs changed; the stamps hash the
inputs' content, not their dates. Build output goes to `build/`.

Open items
----------

- The sustained rate is missed on the RTL after release 1.0: the bench's
  spanning windows take 281 cycles against 267 at 25 sites (178 against
  171 at 16 sites) and its dense windows (60% of runs joining an earlier
  cluster) 284 (183), so `test=throughput` fails and sign-off does not
  judge coverage and mutants. Its throughput windows take 269 cycles at
  the result port (172 at 16 sites), and `tests/rate/run.sh` reads 265.9
  to 287.8 cycles a window at 25 sites and 170.3 to 185.2 at 16 over join
  shares of 8 to 90%. An RTL with three windows in the stores, one
  descriptor number ring, emission overlapping window boundaries and two
  union decisions a cycle (commit feaa22f, kept in the history by a merge
  without its changes) meets the rate on every share at 16, 25 and 32
  sites and passes all twelve bench runs. It synthesizes to 68,268 cells
  with the macros and is placed on the committed floorplan at -189.4 ps
  setup at SS (TNS -116.9 ns), so it is not in the top's RTL
  (runs/throughput.rst, "Two decisions a cycle, one descriptor ring and
  overlapped emission" and "Cutting the rate RTL to size").
- The union unit of the laid-out RTL has a race: a side that follows a
  link onto a node relinked by the same cycle's decision keeps the node,
  and a read issued before the decision can hand it the old set word. No
  bench run or rate stream shows it on this RTL; with the descriptor ring
  one stream at 32 sites gave wrong words. The mend (commit dbd79dc) is
  part of the RTL of feaa22f and not of the top's.
- The top's cells at synthesis are 60,005, buffers and ties aside,
  against at most 45,000 (1.5 times the plan's 30,000); they were 44,576
  at release 1.0. The rate rework grew the union unit and the emitter,
  and no change has yet brought the count down. The unit is 282,663
  instances as placed (8 x 26,513 + 70,559), 26.8% over the
  specification's about 223,000, against the top's first estimate of
  15,000 (the specification counts them by unit, Size).
- The top's setup margin at SS is +0.4 ps on its final database. The
  ECO stage reaches it by taking 12 launch and capture registers of the
  worst paths to SLVT; its combinational Vt swaps alone left -3.0 ps
  (runs/top_placement.rst). At placement density 0.85 the top needs the
  root flag registers held in the east logic column during global
  placement and the scan chains taking each gated clock's registers
  together along the link channel, or its global route does not converge
  (runs/top_placement.rst).
- The tiles' timing views read the top's paths into the tiles better than
  flat timing does: by up to 50.3 ps of setup at SS on the clean build
  (`u_tile0/cfg_max_rounds[0]`; 65.1 ps on run 12) and 17.2 ps of hold
  at FF (`make -f mk/reports.mk tile-inputs`). The port buffers now placed
  at the tiles' pins made the pin capacitance right, but
  `write_timing_model` writes each input's setup and hold as one scalar at
  one input slew, and the top delivers up to 216 ps of slew at those pins.
  The top's ECO stage keeps 80 ps of setup margin on paths into the tiles,
  and flat timing (an own check) passes, so the unit is not affected; a
  view with slew-dependent constraints, or a slew limit at the tiles' pins,
  would rebuild the top. The unit's own Liberty views carry the same
  scalar constraints at its inputs (doc/integration.rst, Limitations).
- Margins are thin: at release 1.0 hold +3.6 ps at FF at the top, +3.5 ps
  flat, and setup +9.3 ps at SS at the top.
- The unit's TT and FF views give `max_clock_tree_path` at the tiles' clock
  pins rather than at their registers (SS includes the tiles' trees).
- The unit's GDS repeats the shapes of the library and via cells that it
  shares with the tile's GDS (the merge adds the tile's copies to the
  same cells); DRC and LVS pass on it.
- Each tile keeps one long-wire buffer (`wire3658`) whose output drives
  nothing, so timing reports it among the drivers without parasitics.
- Left in the flow, because mending them would run signed stages again:
  the pin-break procedures live in the ECO route script behind a
  procedures-only switch that the top's ECO stage uses; the reason for
  taking those nets' wires off is written at the procedure and at both
  call sites; the top's global route repairs slew in its fourth round and
  again after it; the top's ECO stage repeats a twin check in its hold and
  setup swap loops; the fan-out tree settings sit in the top's placement
  script; the ECO route copies its database to 6_final.odb; the slew
  stage keeps an unused stage timer; the guide check loop is written
  twice.

RTL freeze
----------

Release 1.0 was built on the RTL frozen at commit e935bcc. It had changed
after the first freeze (commit 1a99ce7) for the failing `test=throughput`
run, and after the second (commit 88e276a) for the top's setup miss of
94.1 ps after its clock tree on `granted_valid` (run 5, runs/top_route.rst).

After release 1.0 the RTL changed again for three faults found against the
specification, each with a bench test that failed before the change:

- With `CTRL.RUN` written to 0 inside a window, a side that had taken part
  of the window, or had not begun it, could never close it, and
  `STATUS.IDLE` never rose, so the BIST sequence of the integration notes
  did not end. Intake now stops at a window boundary decided for the whole
  unit (commit 1f8a8a7; `test=bist`, runs/window_stop.rst).
- The sustained rate is one run a cycle, windows of 256 x `SITES` / 24
  runs whatever their make-up, which the bench's throughput windows (266
  runs) and spanning windows missed. The top's union unit, emitter and
  arbiter were reworked (commits 94b2067 to d9b2bfa, merged in b89be78),
  and again for decisions out of arrival order and per-set member trees
  (commits 4a1764d to bf82295, merged in 6b89ae1; `test=throughput`,
  runs/throughput.rst). The union unit's bank accesses were then chosen
  a cycle ahead for the top's setup (commits f306224 to 42a0f91, merged in
  40d6a2c; runs/top_placement.rst). The rate is still missed.
- The tile's descriptor ports were constrained to 420 ps outside where the
  specification derives 430 ps (commit bf02642).

A later change needs a reason from a report, a review or a failing test.

Known weaknesses of the bench
-----------------------------

- The sustained runs measure 13 windows, from window 10 to the last of
  24, both at intake (the first descriptor of each window at cut 0 north)
  and at the result port (the last word of each window), and report the
  larger. A rate within a cycle of the bound can still differ over a
  longer run: on commit 756afd2 the throughput windows took 268 cycles
  over 64 windows in a debug copy of the bench, where the bench read 270
  at the result port, and on c9339e4 266.73 at intake over 64 windows of a
  scratch copy of the case, where the bench reads 269.

- The tile intake's assertion on the lead of the unit's window count is
  judged only after a reset of four cycles or more, and not during or
  after a scan shift until the next such reset, because gate-level
  simulation starts from random register values and a shift loads the
  top's count with chain data. A violation before the first reset is not
  caught; the bench drives each reset for the specification's 200 cycles.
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
  12,288 shifts of zeros (the longest chain, the top's, has 10,884
  flops) as its reference, because a stitched chain of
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

All of them ran on the final netlists of the clean build, as the last step
of `make signoff`, and all pass: the flat clock tree meets both limits in
both modes (figures above), flat timing meets setup at SS by 9.1 ps and
hold at FF by 3.5 ps, and the SLVT share, channel widths, four-state reset
on RTL and netlist, scan shift through all 10 chains (640 bits, none
wrong) and BIST from APB pass. Flat timing takes the top's port reference
registers from a session of the top with the tiles' views
(`scripts/port_reference.tcl`); that step was seen to fail on a missing
tile view, on an SDC without the reference for `clk`, and on one that
calls `at_mean_arrival` twice. The tile alone meets its own share of the
clock (214.7 to 270.8 ps, 56.1 ps of skew at SS, against 285 ps and
65 ps).
