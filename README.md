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

**Status: not signed off.** Both levels are placed at full size from the
RTL; neither has been routed to GDS, and no whole `signoff run` has been
made. The open items are listed below and in `signoff/pending`.

Targets
-------

Figures name the commit and the run that made them. Runs are described in
`runs/`.

| Target | Limit | Measured | Commit, run | State |
| --- | --- | --- | --- | --- |
| Bench on the RTL | 12 runs pass | 11 pass; `test=throughput` fails | 3cd3bf5, `make ci` | open |
| Sustained rate, power virus (scaled to 24 sites) | 256 cycles a window | 101 at 25 sites, 97 at 24 | 0f0d386, `test=power_virus` | met on the RTL |
| Sustained rate, 256 runs a window | 267 cycles at 25 sites | 644 | 0f0d386, `test=throughput` | missed |
| Tile size as placed | about 26,000 | 25,617 at `SITES` = 25 | 8130adc, tile placement | met |
| Top size of its own | about 15,000 | 30,976 cells from synthesis, 16 macros included | 0f0d386, top synthesis | over the estimate |
| Tile setup at placement (SS, ideal clocks) | within 50 ps of 1.0 ns | +16.6 ps | 8130adc, tile placement | met |
| Top setup at placement (SS, ideal clocks) | within 50 ps of 1.0 ns | -176 ps on three chain outputs, internal paths +0.5 ps; -58.3 ps at global placement once the chain pins moved under their tiles | 0f0d386, top placement; 4d658df, top global placement | open |
| Tile outline | 3:2 at 58% | 3:2, 57% of a 7,854 um2 core | 8130adc, tile placement | met |
| Top channels | at most 12 um | 11.99 um, link channel 11.88 um | 1d8cfd3, top placement | met |
| SLVT share | at most 25% | tile 0.0%, top 2.0% after placement | 8130adc, 0f0d386 | met so far |
| Tile clock tree (budget 200 ps, 40 ps skew) | unit: 600 ps, 100 ps | tile alone: 207 to 255 ps, 47 ps skew at SS | 86c8b7a RTL, tile clock tree | over the tile's share; unit not measured |
| Tile hold after the clock tree | not negative | +3.6 ps at FF | 86c8b7a RTL, tile global route | met so far |
| Routing, DRC, LVS | no violation | tile detailed route not finished | 3cd3bf5 | open |
| Static IR drop at 1.25 x power virus | 0.5% tile, 2.5% top | not run | | open |
| Scan shift and BIST on the final netlist | pass | scan shift through the placed 24-site tile's 6,687 flops; BIST passes on the RTL | 9d97705 | partial |
| Sign-off | SIGNOFF PASS at both levels | no whole run | | open |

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
| `make LEVEL=cmu_tile place` | the tile from RTL through detailed placement (`synth`, `floorplan`, `gpl`, `place` are its stages) |
| `make LEVEL=cmu place` | the top, with the tile's views |
| `python3 model/cases.py` | regenerates the bench cases in `tests/cases/` from the reference model |

Stages restart from the one whose inputs changed; the stamps hash the
inputs' content, not their dates. Build output goes to `build/`.

Open items
----------

- The sustained rate at 256 member runs a window is missed by a factor of
  2.4 (644 cycles against 267 at 25 sites). Records whose root is already
  valid still take the union unit's find path, and the emitter needs one
  cycle per member plus its hops (runs/throughput.rst). The power virus,
  which keeps every tile in back-to-back regrow rounds, meets the rate.
- Mutants and coverage are not in the landing checks yet. The mutant check
  needs every bench run to pass with no mutant on, and `test=throughput`
  fails. The RTL is not frozen.
- Neither level is routed. The tile's clock tree and global route are done
  on the 24-site netlist, and its first detailed route was stopped after 77
  minutes without converging (runs/index.rst). The top is placed only.
- The tile's clock tree is 207 to 255 ps deep with 47 ps of skew at SS, over
  the plan's share of 200 ps and 40 ps for a tile.
- Static IR drop, power, DRC, LVS, equivalence and the netlist runs of scan,
  BIST and the four-state reset check have not been run on a final netlist.
- The locked `cells` of both levels (52,000 and 30,000) are twice the
  specification's planned sizes (26,000 and 15,000 instances), so the size
  check's bound is twice as loose as the specification implies. It is listed
  in `signoff/pending`.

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
to fail on a bad input. Those that need a routed database have only been
run on small test inputs.
