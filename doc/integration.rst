Cluster merge unit: integration
===============================

The chip carries four cluster merge units, one per patch quadrant. Each is
the same hard block (``cmu``), 815.994 x 129.06 um, placed between the
growth blocks of its quadrant and the peeling stage. Inside, eight hardened
tiles (``cmu_tile``, 74.52 x 110.70 um each) stand in a row from west to
east in cut order at a pitch of 86.4 um, with the link channel along their south
side. The top's own region at the east end holds the eight SRAMs, the union
unit, the emitter, the APB bridge, the registers and the memory BIST. The
growth blocks of cut ``k`` sit north and south of tile ``k``, the peeling
stage and the APB master to the east, and the clock, reset and test
controls to the west.

These notes give what the chip needs from the hand-off set. What the unit
does at its ports and registers is in the interface document, and the
reasons for its sizes and budgets are in the specification.

Signed runs
-----------

The figures in these notes come from the clean ``make signoff`` of the
release (README, Release 1.0): both levels built from an empty build
folder with the design and flow files of commit f3f7aa8, each signed off
by ``signoff run``, and the hand-off sets and own checks made from those
databases.

===================================== ======================= =======================
Figure                                Tile                    Top
===================================== ======================= =======================
sign-off verdict                      SIGNOFF PASS, 26 checks SIGNOFF PASS, 28 checks
release run (``--release``)           SIGNOFF PASS, 28 checks SIGNOFF PASS, 30 checks
setup at SS (0.63 V, 100 C)           +11.6 ps                +9.3 ps
hold at FF (0.77 V, 0 C)              +5.9 ps                 +3.6 ps
flat timing, top with tiles (own)     in the top's figure     +9.1 ps, +3.5 ps
power at power-virus activity, SS     3.884 mW                103.8 mW
static drop at power virus, VDD       1.04 mV (0.164%)        5.17 mV (0.820%)
static drop at power virus, VSS       1.00 mV (0.159%)        5.52 mV (0.876%)
routing, DRC, LVS                     pass                    pass
===================================== ======================= =======================

Building the hand-off set
-------------------------

From a clean checkout, with the tools listed in the README:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS="--record -j 6"

``make signoff`` builds both levels from RTL to GDS, runs ``signoff run``
on each, makes each level's hand-off set in ``build/LEVEL/handoff`` and
then runs the project's own checks. Stages restart from the one whose
inputs changed, so a second call redoes only what changed. ``make
LEVEL=cmu handoff`` alone makes the unit's set again from the final
databases. Its last steps are the drop maps and hot-spot tables of both
levels (from the sign-off runs' IR results), the power-virus activity with
its power, and the SDC session that times the set's SDC in sta alone and
compares it with the sign-off run. The activity run takes about 26 minutes
on four threads, most of it in compiling the gate-level netlists
(16 minutes) and in the power report (5 minutes), and Verilator holds
about 7.5 GB while it reads both netlists.

Pins
----

All signal pins are on the die edge, 0.2 um deep. The power pins are the
M9 straps (51 for VDD, 48 for VSS), and the chip connects to them only
through the bumps described under Power. The three VDD straps at the west
end (x = 1.2 to 13.2 um) have no bump over them and are fed through the
grid.

====== ===== ===================================================================
Edge   Layer Pins
====== ===== ===================================================================
north  M5    For each cut ``k``, within tile ``k``'s width: ``north_valid[k]``
             at x = 2.32 + 86.4k um, ``north_last[k]`` at 4.28 + 86.4k,
             ``north_ready[k]`` at 5.53 + 86.4k, then ``north_data[48k]`` to
             ``north_data[48k+47]`` from west to east over 6.64 + 86.4k to
             74.75 + 86.4k
south  M5    The same for ``south_*``, at the same x, with the tile's chain
             pins ``scan_out[k]`` at 1.36 + 86.4k and ``scan_in[k]`` at
             1.40 + 86.4k
east   M6    ``result_valid`` (y = 1.30), ``result_ready`` (1.74),
             ``result_data[63:0]`` (3.34 to 62.67); ``pclk`` (64.72),
             ``presetn`` (65.04), ``apb_sel``, ``apb_enable``, ``apb_write``,
             ``apb_ready``, ``apb_slverr`` (65.36 to 66.64), ``apb_addr``
             (66.96 to 73.62), ``apb_wdata`` (73.94 to 109.14), ``apb_rdata``
             (112.59 to 127.38)
west   M4    ``scan_in[8]`` (y = 1.84), ``scan_in[9]`` (3.32), ``scan_en``
             (4.81), ``rst_n`` (6.30), ``clk`` (7.74), ``scan_mode`` (9.23),
             ``scan_out[8]`` (10.72), ``scan_out[9]`` (12.20)
====== ===== ===================================================================

Positions are pin centres in um from the die's lower left corner, as the
final LEF gives them. A descriptor link stays short and straight when the
growth blocks of cut ``k`` are placed straight north and south of tile
``k``. The LEF obstructs M1 to M8 over the whole outline, so no chip
signal crosses the unit. Inside, top signals are routed up to M7, and M8
and M9 carry the supply only. On M9 the obstruction covers the outline
except the supply pins and 1.0 um round each (M9's spacing beside a wide
strap), so that the chip's tools see the pins free; the hand-off step
checks that no obstruction comes nearer.

Neighbours and timing budgets
-----------------------------

The growth blocks must keep the descriptor rules of the interface document.
In short, they send one descriptor per contiguous run, give every run of a
multi-run cluster the same root, parity, size and boundary with ``cross``
set, number roots uniquely across the quadrant and toggle root bit 9 every
window, close an idle side with one empty descriptor, and send at most
``SITES`` = 25 descriptors per side and window. They must also share the
unit's ``rst_n``, so that both sides of every cut start again in the same
window after a core reset.

=================== ============================== ============ ============
Neighbour           Ports                          Outside      Inside
=================== ============================== ============ ============
growth blocks       ``north_*``, ``south_*`` in    400 ps       570 ps
growth blocks       ``north_ready``,               400 ps       570 ps
                    ``south_ready`` out
peeling stage       ``result_*``                   450 ps       520 ps
APB master          ``apb_*``                      5 ns         4.97 ns
=================== ============================== ============ ============

The budgets come from the specification (Timing budgets). Of the 1,000 ps
cycle, 30 ps go to setup uncertainty, the growth block gets 400 ps, and the
unit keeps 570 ps, of which the top's route to the tile (under 20 um) takes
30 ps and the tile 540 ps. The result ports come from the emitter's
registers near the east pins, ``result_valid`` through a few gates (about
300 ps at SS), so the peeling stage gets 450 ps. APB has half of the 10 ns
``pclk`` period each way. Every budget counts from the mean clock arrival
at the unit's port registers, so the chip's clock tree must give the growth
blocks and the peeling stage that same arrival at their registers. The
hand-off SDC names the reference register of each clock and its arrival at
each corner in its comments. Hold is checked with no external delay, so a
neighbour's register may drive a pin directly. Sign-off timed every input
behind a ``BUFx4_ASAP7_75t_L`` driver and every output into 5 fF.

The scan ports have a quarter of their clock's period outside: 2.5 ns in
shift mode, and in functional mode 250 ps on ``scan_in[0]`` to
``scan_in[8]`` and a token 10 ps on ``scan_out[0]`` to ``scan_out[8]``,
which nothing samples there. Chain 9 runs on ``pclk`` and has 2.5 ns in
both modes.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other
and must both run whenever either reset is asserted. The unit's insertion
delay from the ``clk`` pin to every flop and SRAM is budgeted at 600 ps in
both modes, with at most 100 ps of skew. The final netlists, timed flat
with the tiles, give 471.6 to 553.4 ps (81.9 ps of skew) at SS and 321.6
to 375.2 ps (53.6 ps) at FF in both modes, and 4.7 ps of skew on
``pclk``. The Liberty views time every port from the ``clk`` or ``pclk``
pin, so their arcs include this latency (``clk`` to ``result_valid`` is
about 770 ps at SS into 5 fF, for example).

``rst_n`` and ``presetn`` are active low, asserted asynchronously and
released inside the unit after two edges of their own clock. Each must be
held low for at least 200 ns (200 ``clk`` and 20 ``pclk`` periods) with
both clocks running. The longest chain that a reset has to clear is 45 ns
(specification, Minimum reset length), so 200 ns covers it more than four
times and serves both resets alone or together, in any order.

============ ================================================================
Reset alone  What it does
============ ================================================================
``rst_n``    Every core register returns to its reset value: tables, rounds,
             export queues, link FIFOs, valid and counted bits, counters,
             ``CTRL`` and ``ERROR``. A window in flight is lost. SRAM
             contents stay but are never read as live. From the third
             rising edge of ``clk`` after ``rst_n`` falls until the tiles
             leave reset, ``north_ready``, ``south_ready`` and
             ``result_valid`` are low. While the core is in reset, an APB
             access ends after at most one wait state with ``apb_slverr``.
``presetn``  Only the APB bridge is reset, and an access in flight is
             abandoned. A write cut off by ``presetn`` takes effect whole or
             not at all. Core registers keep their values, and descriptor
             and result traffic goes on.
============ ================================================================

After ``rst_n`` rises, the descriptor ports raise ``*_ready`` a few ``clk``
cycles later, and an APB access that starts in the first three ``pclk``
cycles may end with ``apb_slverr``. Software that must not see the error
waits four ``pclk`` cycles.

Power
-----

The unit has one supply, VDD and VSS, signed off at 0.63 V at the SS
corner. Sign-off feeds the grid at the bumps' footprint on M9 and takes the
bumps as ideal supplies. Each rail has its own 50 um bump array, and the
VSS array is offset from the VDD array by 25 um in both directions.

===== ===== ============= ========================== ==========================
Rail  Bumps Feed points   Bump centres, x            Bump centres, y
===== ===== ============= ========================== ==========================
VDD   48    576           57.232 + 50i, i = 0 to 15  20.2, 70.2, 120.2
VSS   32    384           32.232 + 50i, i = 0 to 15  45.2, 95.2
===== ===== ============= ========================== ==========================

Each bump feeds the M9 strap under it at twelve 2 x 2 um points (three
columns 6 um apart, four rows 4 um apart), and the chip's bumps must sit at
exactly these positions. Every SRAM has a VDD bump within 24.4 um and a VSS
bump within 24.4 um of its centre.

At the power virus the unit draws 103.8 mW (the top's sign-off), which is
103.8 mW / 0.63 V = 165 mA per rail, and 206 mA at 1.25 times. That is
4.3 mA per VDD bump and 6.4 mA per VSS bump on average at 1.25 times. The
bumps over the SRAM region carry more, because the SRAMs are the densest
load, and the solver's bump currents were not extracted. The limit of the
specification is a static drop of 3% of the supply per rail inside the
unit at 1.25 times the power-virus power, 2.5% for the top and 0.5% for the
tile. The drop scales with the current, so the figures at 1.25 times are
the measured drops times 1.25:

============ ========= ========= ========== ===========================
Rail         Tile      Top       Unit       Limit at 1.25 x
============ ========= ========= ========== ===========================
VDD          0.206%    1.026%    1.231%     0.5%, 2.5%, 3% (18.9 mV)
VSS          0.199%    1.094%    1.293%     0.5%, 2.5%, 3% (18.9 mV)
============ ========= ========= ========== ===========================

The unit's figure adds the worst terminal of each level, wherever they lie,
so it is an upper bound. The drop above the bumps (package, board and the
chip's own bump connections) is outside this budget. The chip's grid must
therefore hold 0.63 V between VDD and VSS at every bump, at SS, with the
currents above flowing, and any drop it takes before the bumps comes out
of the chip's margin, not out of the unit's 3%.

The worst spots lie over the east SRAMs. At the top, the five worst 10 um
squares of VSS are the SRAMs themselves (5.52 mV at ``u_desc_ram2.u_macro``,
24.4 um from its VSS bump), and VDD's worst is ``u_parent_ram1.u_macro``
(5.17 mV, about 24 um from its VDD bump), then the SRAMs' clock and port
buffers (3.8 mV). The top's M8 gives VSS three straps of every five for
these SRAMs (specification, Hot spots). In the tile, the worst squares hold
clock leaf buffers (1.04 mV at ``clkbuf_leaf_8_clk_regs``), each on or
within 2.5 um of an M6 strap. The tables in
``ir/ir.txt`` give every square with its cells and nearest feed. Sign-off
takes each macro, SRAM or tile, as one load at its centre, so the drop
inside a tile is the tile's own run, and the unit adds the two.

Power virus
-----------

Sign-off's power and drop use the bench's ``test=power_virus`` as the
workload. It feeds 150 windows of 56 descriptors (8,400 in all) from
``tests/cases/power_virus.desc.hex`` at one window every 62 cycles with
``result_ready`` held high. In every window each tile holds a wide chain of
five runs that regrows exactly four times, and only one run per side
besides, away from the chain. Each tile therefore goes from one window's
five rounds (45 cycles) through its load and the next window's intake (17
cycles) into the next window's rounds. Counted on the round sequencers in
an RTL run of the bench, every tile ran its rounds in all 150 windows, all
of them to four regrows, and spent 72.7% of the 9,283 cycles from the first
round to the last in rounds. The whole run, reset and the APB checks at the
end included, is 11,458.7 ns, or 11,458 ``clk`` cycles.

The activity of that run on the final netlists of the clean build is in
``power_virus/power_virus.saif``, from time 0 to 11,458.7 ns, with every
one of the 1,084,077 cell pins annotated. The run uses the kit's cell
models without delays, so glitch power is left out, as it is in sign-off.
OpenSTA gives at SS with the SS parasitics:

==================================== ======== ============= ================
Group                                Cells    Gate level    Sign-off
==================================== ======== ============= ================
top's own cells                      53,779   18.07 mW      18.07 mW
eight tiles                          210,632  31.09 mW      8 x 3.884 mW
eight SRAMs, from their Liberty      8        22.62 mW      22.70 mW
eight SRAMs, 4 mW each on top                 not included  32.0 mW
**unit**                                      **71.78 mW**  **103.84 mW**
==================================== ======== ============= ================

Sign-off's power settings give each SRAM 4 mW, the specification's
estimate at one access per cycle, and its figure carries that on top of
the SRAMs' Liberty power. With the same 32 mW added, the gate-level
activity gives 103.78 mW, which agrees with sign-off within 0.1 mW (the
sign-off column's top row is its total less its macro power). A tile
takes 3.886 mW inside the unit, against 3.884 mW in its own sign-off run.
``power_virus/power.txt`` has the report, and ``power_virus/rounds.txt``
the rounds of every tile.

Views
-----

The hand-off folder ``build/cmu/handoff`` holds:

=============================== ================================================
File                            Contents and use
=============================== ================================================
``cmu.gds``                     layout of the unit, tiles and SRAMs included
``cmu.lef``                     outline, signal pins, power pins on M9 and
                                obstructions, for placement and routing
``cmu_SS.lib``, ``cmu_TT.lib``, timing models of the unit at each corner in
``cmu_FF.lib``                  functional mode, with the clock latencies in
                                their arcs and without the port budgets. The
                                SRAMs have a typical view only, so arcs
                                through them are estimates
``cmu_tile_SS.lib``, ``_TT``,   the tile's timing models, for timing the top
``_FF``                         with its tiles as cells, as sign-off does
``cmu.v``, ``cmu_tile.v``       final netlists with scan. ``cmu.v``
                                instantiates ``cmu_tile`` eight times
                                (``u_tile0`` to ``u_tile7``), so both files
                                are read together
``cmu_SS.spef``, ``_TT``,       parasitics of the top at each corner, tiles
``_FF``                         as instances. The kit has one set of RC
                                rules, so the three files differ only in
                                their date
``cmu_tile_SS.spef``, ``_TT``,  parasitics of one tile at each corner, read
``_FF``                         once under each of ``u_tile0`` to ``u_tile7``
``cmu_func.sdc``,               the unit's constraints in functional and shift
``cmu_shift.sdc``               mode, as the timer holds them on the final
                                database, with the port references in
                                comments
``liberty/``                    the kit's SEQ libraries of each Vt and corner
                                without the clock gates' condition
                                ``(ENA) + (!ENA * SE)`` on the CLK to GCLK
                                arc. Read them in place of the kit's files:
                                with ``scan_en`` held high, OpenSTA
                                otherwise leaves every register behind a
                                clock gate untimed in shift mode
``cmu_views.txt``,              how the timing views were written, and where
``cmu_parasitics.txt``          the tiles' parasitics go
``ir/``                         drop maps of both levels and both rails
                                (PNG), and ``ir.txt``, the hot-spot tables
``power_virus/``                the power-virus activity on the final
                                netlists (SAIF), its power at SS, and the
                                rounds of every tile
=============================== ================================================

For chip timing in functional mode, the LEF, the Liberty views and the
GDS are enough, with the port budgets above applied on the chip's side.
Shift mode has no view. It is timed on the netlists with their parasitics
and ``cmu_shift.sdc``, and ``cmu_func.sdc`` times functional mode the same
way, which can serve to check the views. Read for the corner the kit's AO,
INVBUF, OA and SIMPLE libraries at RVT, LVT and SLVT from
``$FLOW_HOME/platforms/asap7/lib/NLDM`` (at FF the SIMPLE_RVT file of
211120), the SEQ libraries from ``liberty/`` of this folder, and the SRAMs'
``fakeram_256x64.lib`` and ``fakeram7_256x32.lib`` from the same platform
folder, which are typical views used at every corner. Then, at SS:

.. code-block:: tcl

   read_verilog cmu_tile.v
   read_verilog cmu.v
   link_design cmu
   read_sdc cmu_func.sdc
   read_spef cmu_SS.spef
   foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
     read_spef -path $tile cmu_tile_SS.spef
   }

The SDC goes in first, as its header says, because OpenSTA times a load set
after the parasitics only once they are read again. Leave
``cmu_tile_SS.lib`` out of this session, or ``u_tile0`` to ``u_tile7`` link
to it and the tiles' netlist and parasitics go unused. This flat session
gives the own checks' figures (setup +9.1 ps at SS, hold +3.5 ps at FF).
Sign-off instead times the tiles as cells of ``cmu_tile_SS.lib``, without
``cmu_tile.v`` and the tiles' parasitics, and gives +9.3 ps and +3.6 ps.
OpenSTA reports 32 drivers without parasitics: the unused inputs
``apb_wdata[31:8]`` and, in each tile, a buffer (``wire3658``) whose
output drives nothing.

``make LEVEL=cmu handoff`` ends with the sign-off kind of session, one for
each mode and corner from the folder alone. It fails when a worst slack
differs from the level's last sign-off run by more than the reference
register's offset from the mean clock arrival at that corner plus 1 ps,
because the hand-off SDC keeps one reference register a clock for every
corner. At TT and FF the hand-off SDC of the top gives up to 4.9 ps less
setup in functional mode than sign-off; at SS, and for hold at every
corner, the slacks are equal.

Scan
----

The unit has full scan with ten chains. Scan flops (``SDFH*``, QN output
only) replace the functional flops after the floorplan, and the chains are
stitched after global placement in placement order, one chain per clock
domain in the top and one per tile. Each chain ends in a lockup latch
(``DLLx1``, transparent while its clock is low), so ``scan_out`` changes
half a cycle after the chain's last flop and a chain may feed another
unit's chain directly.

======== ======================== ====== ====== =========================== ==========
Chain    Pins                     Clock  Flops  Lockup latch                Output
======== ======================== ====== ====== =========================== ==========
0 to 7   ``scan_in[k]``,          clk    6,984  ``u_scan_lockup.u_latch``   as shifted
         ``scan_out[k]``, south          each   in tile ``k``
         edge under tile ``k``
8        ``scan_in[8]``,          clk    8,619  ``u_core_lockup.u_latch``,  inverted
         ``scan_out[8]``, west                  by the west pins
9        ``scan_in[9]``,          pclk   65     ``u_apb_lockup.u_latch``,   inverted
         ``scan_out[9]``, west                  by the chain's last flop
======== ======================== ====== ====== =========================== ==========

Every flop inverts, so a chain of an odd length shows its data inverted at
``scan_out``. Chain 8 runs east along the south half of the link channel,
through the top's region in columns and back west along the north half, so
it ends by the west pins. The lengths are those of the final netlists,
as ``tests/scan_shift/chains.py`` traced them, and the scan
shift check on those netlists compared 640 bits through all ten chains with
none wrong.

============ =========== ============= ========================================
Mode         ``scan_en`` ``scan_mode`` Clocks
============ =========== ============= ========================================
functional   0           0             ``clk`` 1 ns, ``pclk`` 10 ns
shift        1           1             both 10 ns, resets held high
capture      0           1             one pulse of each clock
============ =========== ============= ========================================

``scan_mode`` takes both resets straight from their pins past the
synchronizers, so the tester controls them, and ``scan_en`` opens every
clock gate. A full load of chain 8 takes 8,619 shifts, 86.2 us at 10 ns.
The unit is signed off in both modes. Because the flow adds the scan
flops and chains, sign-off compares the layout with the RTL while
``scan_en`` and ``scan_mode`` are held at 0. The lockup latches are the
only latches in the unit: one in each tile and one for each of the top's
two chains.

Memory BIST
-----------

The BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) with solid backgrounds of all zeros and all ones on all eight SRAMs
at once. ``BUSY`` is 1 for 2,560 ``clk`` cycles (ten operations on each of
the 256 words) and at most two more. It is started and read over APB:

======= ============ ====== ==================================================
Address Register     Access Fields used
======= ============ ====== ==================================================
0x004   CTRL         RW     [0] RUN (reset 1), [6:4] MAX_ROUNDS (reset 4)
0x008   STATUS       RO     [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE
0x020   BIST_CTRL    WO     [0] START
0x024   BIST_STATUS  RO     [7:0] FAIL, [8] BUSY, [9] DONE
======= ============ ====== ==================================================

The sequence:

#. Write ``CTRL`` = 0x0000_0040 (``RUN`` = 0, ``MAX_ROUNDS`` kept at 4) to
   stop intake. The write may land inside a window, which the unit then
   still takes whole at every side (interface, ``CTRL.RUN``).
#. Read ``STATUS`` until ``IDLE`` is 1, which means every window begun at
   any side has been taken whole at every side and emitted. The growth
   blocks must go on offering the rest of that window.
#. Write ``BIST_CTRL`` = 0x0000_0001. The write ends with ``apb_slverr``,
   and nothing starts, if the unit is not idle or BIST is already running.
#. Read ``BIST_STATUS`` until ``DONE`` (bit 9) is 1. ``BUSY`` is then 0, and
   ``FAIL`` has one bit per SRAM that read a wrong value: bits 0 to 3 for
   the descriptor RAMs 0 to 3, bits 4 to 7 for the parent RAMs 0 to 3.
   A pass reads 0x0000_0200.
#. Write ``CTRL`` = 0x0000_0041 to take descriptors again.

After BIST every valid and counted bit is clear, so nothing the test wrote
is read as live, and the next window starts clean. ``tests/bist_netlist``
runs this sequence on the final netlists and passes.

Limitations
-----------

These items are open at the release (README, Open items, and the pending
list of the sign-off):

* The timing margins are thin: 9.3 ps of setup and 3.6 ps of hold at
  sign-off, 9.1 ps and 3.5 ps flat. The chip's timing of the unit through
  the Liberty views should keep the derates and uncertainties of the
  specification.
* Every Liberty view here, the unit's and the tile's, gives each input's
  setup and hold as one scalar, written by OpenSTA's
  ``write_timing_model`` at one input slew, so a slow edge at an input pin
  is not charged to the unit. Inside the unit, the tiles' views read the
  top's paths into the tiles up to 50.3 ps better in setup at SS and
  17.2 ps better in hold at FF than flat timing, on pins that the top
  reaches with up to 216 ps of slew; the top keeps 80 ps of setup margin
  on those paths, and flat timing passes. At the chip, keep the edges at
  the unit's inputs sharp (the views were written from constraints
  without a driving cell), or time the unit from its netlists and SPEF
  with ``cmu_func.sdc`` as shown above.
* The unit's TT and FF views give ``max_clock_tree_path`` at the tiles'
  clock pins, not at their registers; the SS view includes the tiles'
  trees. Take the clock latency from the SS view or from the figures
  under Clocks and resets.
* The unit's GDS repeats the shapes of the library and via cells that it
  shares with the tile's GDS; DRC and LVS pass on it.
* The unit has 264,411 instances as placed against the specification's
  about 223,000; its own top has 53,779 against a first estimate of
  15,000.
* The SRAMs have only a typical timing view, so every figure through them
  (timing, power and drop) is an estimate.
* Sign-off's power and drop come from a run without cell delays, so glitch
  power is left out.
