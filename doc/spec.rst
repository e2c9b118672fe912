Cluster merge unit: specification
=================================

The cluster merge unit (``cmu``) sits in the surface-code decoder between
the growth blocks of one patch quadrant and the peeling stage. The decoder
works on syndrome windows with a union-find method. Growth blocks grow
clusters of syndrome defects half an edge at a time and merge them where
they meet. Each growth block owns a region of the lattice, so a cluster
that grows up to a region border has to be merged with the clusters on the
other side of it. The quadrant has eight such borders, which we call cuts.

At every cut the growth blocks on the north and south side send one 48-bit
descriptor for each run of a cluster's boundary vertices at the cut. For
each cut the unit finds which clusters now touch through a fully grown edge
and joins them into groups. A group that is odd and does not touch the
lattice boundary, or that reaches another cut, gets one more half-edge of
growth through the cut, and the search repeats. The top then joins the groups of all eight cuts wherever
they share a root, with a union-find over parent pointers held in SRAM,
and sends every set that is even or touches the lattice boundary to the
peeling stage, one 64-bit word per member run. An odd set is withheld,
because the next window decodes it again.

The chip carries four of these units, one per quadrant. The unit is built
in ASAP7 at 1.0 GHz. What is visible at the ports and registers is in the
interface document, the exact function in the function document, and the
tile ports, record link and store addressing in the microarchitecture
document.

Partitions
----------

The unit has two levels. Each level is signed off on its own.

=============== ======================= ======================================
Level           Instances               Contents
=============== ======================= ======================================
``cmu_tile``    ``u_tile0`` to          one cut each: intake, two run tables,
                ``u_tile7``             rounds, load, export queue, record link
``cmu``         the unit                link receivers, arbiter, union unit,
                                        parent and descriptor stores, emitter,
                                        APB bridge and registers, memory BIST
=============== ======================= ======================================

The tile is hardened once and placed eight times. It is signed off alone on
M1 to M6. The top is then signed off with the tile's LEF, Liberty and GDS.
Top signals route on M1 to M7 and cross the tiles only on M7. M8 and M9
carry power only.

Tile
----

A tile holds one window in its tables and the previous window's records in
its export queue, so the intake and rounds of window ``w+1`` overlap the
export of window ``w``. The four steps are shown below for ``SITES`` = 25,
the value set from the trial placement (see Size).

============ ================================================================
Step         What happens
============ ================================================================
Intake       One descriptor per side per cycle, through an entry register,
             into that side's table of 25 slots of 48 bits. Each slot has its
             own clock gate. Intake also marks the sites the run owns.
Rounds       Nine cycles each. The joined sites, and how far each run's
             joins reach within blocks of eight sites, are registered in the
             cycle before (the start, or the previous round's regrow cycle).
             Cycle 1 carries the reach across blocks and seeds the sites,
             cycles 2 to 6 are the five scan levels (distance 1, 2, 4, 8, 16)
             in both directions, cycle 7 combines the directions, cycle 8
             gathers each run's group, cycle 9 regrows.
Load         One run per cycle from the tables into the export queue, with
             its group label and regrown flag, then the end marker.
Export       Two 30-bit beats per record over the credit link to the top.
============ ================================================================

Five scan levels cover 2^5 = 32 sites, so every group is found exactly for
up to 32 sites. The rounds stop after the first round whose regrow adds no
half-edge, and at most ``MAX_ROUNDS`` = 4 regrows happen, so a window takes
at most five rounds (45 cycles). The scan element and the parity bookkeeping
are described in the microarchitecture document.

A window of a full tile (24 runs per side) holds the tables for at most
24 + 1 cycles of intake, 45 cycles of rounds and 48 + 1 cycles of load,
about 120 cycles in all. That is well inside the 256 cycles of a window,
so the tile is never the limit of the sustained rate. The load waits only
when the export queue is full.

The export queue has ``EXPORT_DEPTH`` = 32 records. A window of 256 member
records puts 32 records on each tile on average, and with all eight links
busy the arbiter takes one record from each tile every eight cycles, so a
tile's 32 records leave in about 256 cycles. The queue therefore holds one
average window while the tables already work on the next.

Top
---

Each tile's link crosses the channel south of the tile row through
``LINK_STAGES`` = 2 register stages each way and lands in a receiver FIFO of
``LINK_CREDITS`` = 8 beats. A beat takes about eight cycles to go round the
credit loop (tile output register, two stages, the FIFO write, the credit
register and two stages back, and the tile's credit input register), so
eight credits keep a link busy every cycle. The receiver rebuilds records
from beat pairs and follows each link's window from its end markers.

The arbiter grants one record per cycle over the eight links, records of
the oldest merging window first and the lowest cut first among them.
It holds records of epoch ``e`` while the emitter is still reading the used
roots of the previous window of epoch ``e``, and every record while the
descriptor numbers run short. The union unit decides one record a cycle. A record
whose root is not yet valid is linked under its group label. A record whose
root is already valid (a cross member, or a later run of a multi-run
cluster) joins the set roots of its root and of its label, the larger
linked under the smaller. The finds of the next records run ahead of the
decision in a window of six, and the oldest record whose finds are done is
decided next, so a long find does not hold up the records behind it.
Records that share a root keep their order. Every decision tells the
records in the window which set roots it joined, so a find never keeps a
set root that another union relinked. Set words and links wait in
write-back entries and link rings until their bank is free, and a read that
hits them takes their word instead of the store's. Read data from an SRAM
is used only in the cycle after the read.

The parent store is four ``fakeram7_256x32`` macros with bank
``root[1:0]`` and word ``{root[9], root[8:2]}``, so the window being merged
and the window being emitted share the four banks at different words. The
emitter reads a bank for which no record of the window asked and no write
was held in the last cycle, and goes first there. The union unit reads the
other banks, and links and cleaning take the cycles left.
The descriptor store is four ``fakeram_256x64`` macros that hold each
record at a descriptor number given when its record is granted, from one
ring of 1,023 numbers shared by both epochs, with bank ``number[1:0]`` and
word ``number[9:2]``. Each descriptor also holds the heads (descriptor
numbers) of the sets that its decision joined, so the descriptors of a set
form a tree from the set's newest record. A window's numbers stay in use
until its walks end. Valid and counted bits (2 x 512 of each) are
in flops, so stale or random SRAM words are never taken as live. An epoch's
half is cleared when its first record is granted, by reset and after BIST.

Once all eight tiles have sent the end marker of window ``w`` and its
records are merged, the emitter reads the parent word of every root that
the window used. A set word there is a set root, and the emitter counts
the set if it is withheld, or walks its tree from the head and sends one
word for every member. The APB bridge runs on ``pclk`` and reaches the registers, which all
live in the core domain, through a four-phase request and acknowledge
handshake. Memory BIST runs March C- on all eight SRAMs at once from APB.

Throughput
~~~~~~~~~~

Requirement 1 fixes one window per 256 cycles at ``SITES`` = 24, and the
window's time scales with the sites. A window's runs scale with the sites
as its time does, so the rate per run does not depend on ``SITES``. The
sustained rate is therefore one run a cycle: a window of at most
256 x ``SITES`` / 24 member records per 256 x ``SITES`` / 24 cycles (266
records in 266.67 cycles at ``SITES`` = 25, 170 in 170.67 at 16), whatever
the make-up of the window. At 25 sites that is 33 records per tile on
average. Each store has four banks of 256 words, so it offers 1,024 bank
cycles per window. The four banks of each store serve both the windows
being merged and the window being emitted, because a window's descriptors
spread over all four descriptor banks as its parent words do over the
parent banks.

Each record costs the parent store one read for every side (root or
label) that is already valid and not held in an entry, and one more for
every link on its way to the set root. Its set word is summed in a
write-back entry and costs a write when the entry is cleaned, and every
link costs a write. A root whose find took hops is linked again straight
to the new set root, where the link ring has room. In emission every root
that the window used costs one parent read, every member of an emitted set
one descriptor read, and a withheld set nothing more. Counted at 25 sites
on windows of 266 records, against the banks' cycles in 266.67 cycles:

==================== ============================================== ==== =========
Store and activity   Accesses per window                            Used Available
==================== ============================================== ==== =========
Parent, merging      20% joins: 133 reads, 126 links, 234 cleanings 493  1,067
Parent, merging      60% joins: 250 reads, 220 links, 96 cleanings  566  1,067
Parent, emission     one read a used root, at most one a record     266  shared
Descriptor, merging  266 writes                                     266  1,067
Descriptor, emission one read a word, 202 at 20% and 261 at 60%     261  shared
==================== ============================================== ==== =========

The arbiter grants at most one record a cycle and the union unit decides
at most one, so a window of 266 records keeps the union unit busy for at
least 266 cycles, and at ``SITES`` = 25 the window of 266.67 cycles leaves
less than one cycle a window in which no record is decided. A side needs
three cycles from entering the window to the head when it reads one word,
and five when it follows a link. Because the head takes the oldest ready
record of the window of six, the union unit waits only when no record of
the window is ready, 0.2 cycles a window on the bench's throughput windows
and 4 to 16 cycles at 20 to 60% joins. Most of those come at the end of a
window, while the next window's records wait for their epoch.

None of these cycles holds a lookup in series with the decision. The valid
and counted bits are looked up when a record is queued, a read checks the
entries and link rings in the cycle its data come back, and the decision
takes both set words, so the sum a cycle later starts from flops. The head
is filled from the side registers' states, so the choice of the next
record starts from flops.

Window ``w+2`` starts merging in its half as soon as the emitter has read
the used roots of window ``w``, while the walks of ``w`` go on, and the
emitter may scan window ``w+1`` during those walks. The walks of ``w+1``
start in the cycle in which the last walk of ``w`` ends, so with ``W``
words a window needs about ``W`` cycles at the result port, and the port
waits between windows only when the next window's merge ends late. The
scan reads two roots a cycle and stops while the ring of 32 found sets is
full, so at 20 to 40% joins, where large sets hold the walks, it can take
most of a window period, and window ``w+2``'s records then wait for their
half. Counted in a copy of the bench over the streams of ``tests/rate``,
the records waited that way with the union unit ready for at most 2.3
cycles a window, the result port was empty while the emitter held work
(and had started it more than eight cycles before) for at most 2.4 cycles
a window at 25 sites and 2.2 at 16, and the walks lost a descriptor bank
to a queued write in at most 2.6 cycles a window. No record waited for a
descriptor number.

The present structure therefore still misses the rate on windows with
joins. On the bench, the throughput windows (266 runs, about 16% of runs
reusing an earlier root) take 269 cycles at the result port, the spanning
windows (64% of runs in clusters of several runs) 270 and the dense
windows (85%) 274, against 266.67, and at 16 sites 171, 172 and 175
against 170.67. The bench times thirteen windows, and over the longer
streams of ``tests/rate`` (8 to 90% joins) a window takes 264.3 to 276.2
cycles at 25 sites and 169.1 to 173.4 at 16. What is left is in the
merge: at 40 and 60% joins the emitter waits for the next window's merge
to end, and no merged window waits for the emitter (record "Shared reads
and early moves" for the union unit's waits). The three-window stores
missed setup at placement by 243.9 ps or more (record "Three windows in the
stores").

The real figure comes from the testbench. The power-virus run prints
``FIGURE window_cycles`` and the throughput run prints
``FIGURE throughput_window_cycles``, and the README quotes both. A denser
window, or a stalled result stream, lowers ``*_ready`` on the descriptor
ports, so nothing is lost when the rate is missed.

Clocks and resets
-----------------

====== ========== ===================================================
Clock  Period     Drives
====== ========== ===================================================
clk    1.0 ns     everything but the APB bridge
pclk   10 ns      the APB bridge and its synchronizers
====== ========== ===================================================

The clocks are asynchronous to each other. Only three kinds of signal
cross, each through ``cmu_sync`` (two flops): the request and the
acknowledge of the four-phase handshake, and the core reset as the bridge
sees it. Address, write data and read data are held stable from one
handshake edge to the next, so they cross without synchronizers. Every functional flop has a synchronous
reset, because the ASAP7 scan flops have no reset pin. Each domain has one
``cmu_reset_sync`` with asynchronous assertion and release after two edges
of its clock. In ``scan_mode`` the synchronizer is bypassed and the reset
comes straight from the pin, so that the tester controls it. The
synchronized core reset goes through one register stage in the top and one
more on entry to each tile. Configuration (``cfg_run``,
``cfg_max_rounds``) and the unit's window count (``cfg_windows``) are also
registered on entry, and the tiles' status outputs on arrival at the top,
so no multicycle or false path is needed inside ``clk``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must be held until every register, pipeline and handshake that it
clears has seen it, counted from the assertion with both clocks running.
The core reset has the longest chain:

=============================================== ========== =========
Element                                         Edges      Time
=============================================== ========== =========
core reset synchronizer, asynchronous assertion none       0
distribution stage in the top                   1 clk      1 ns
entry stage in each tile                        1 clk      1 ns
synchronous reset of tile and top registers     1 clk      1 ns
link pipeline, two stages each way, drained     2 clk      2 ns
wait for the first ``pclk`` edge                1 pclk     10 ns
bridge's view of the core reset (two-flop       3 pclk     30 ns
synchronizer and one register)
**total**                                                  **45 ns**
=============================================== ========== =========

The steps are counted one after the other, which is conservative, because
the ``pclk`` side starts as soon as the core synchronizer asserts. While the
bridge takes its three edges, the core's acknowledge also drops and passes
the two-flop acknowledge synchronizer, so the handshake is idle when the
reset ends.

The APB reset needs its first ``pclk`` edge (up to 10 ns) and one more edge
to reset the bridge (10 ns). The bridge's request then falls and reaches
the core through the request synchronizer (2 ``clk`` edges), and the core
drops its acknowledge one edge later, which adds 3 ns. The chain is 23 ns.

We specify 200 ns for both resets (20 ``pclk`` periods, 200 ``clk``
periods). That is more than four times the longest chain, and one figure
serves both resets whether they are asserted alone or together. The reset
tests hold each reset for exactly this length.

Test
----

The unit has full scan. Scan flops replace every functional flop (the
reset synchronizers' own flops excepted), and the chains are stitched per
clock domain after global placement, in placement order. In the link
channel a chain takes the registers behind each clock gate together, in
steps of 10 um along it, so that few hops join two of a link receiver's
entries, each of which has a clock gate of its own; such a hop needs hold
buffers in shift mode. There are ten chains:

======= ======== =================================== ==========================
Chain   Clock    Registers                           Length (estimate)
======= ======== =================================== ==========================
0 to 7  clk      tile ``k``, inside the hard block   about 7,100 each
8       clk      the top's core registers            about 10,900
9       pclk     the APB bridge                      about 100
======= ======== =================================== ==========================

Every chain ends in a ``cmu_lockup`` latch (DLLx1, transparent while its
clock is low) before ``scan_out``. The latch keeps hold safe where a chain
meets a register on another clock branch, for example when chains of
several units are joined on the chip. Clock gates are ICG cells behind
``cmu_clock_gate``, and ``scan_en`` drives their test enable, so every gate
is open during shift. The slot gates also include the reset in their
enable.

There are two timing modes. In ``func`` the clocks run at their own periods
with ``scan_mode`` and ``scan_en`` at 0. In ``shift`` both clocks run at
10 ns with ``scan_mode`` and ``scan_en`` at 1. A full load of the longest
chain, the top's, takes about 10,900 shifts, or 109 us.

Size
----

Tile
~~~~

The flop count follows from the structures at ``SITES`` = 24:

================================ ========================================== ========
Structure                        Count                                      Flops
================================ ========================================== ========
run tables                       2 sides x 24 slots x 48 bits               2,304
site state                       2 x 24 x 9 at intake (slot, owned, grown,  960
                                 run start, run end), 2 x 24 x 11 for the
                                 round results (label, regrown)
scan state                       48 elements (24 sites x 2 directions)      1,632
                                 x 34 bits
export queue                     32 records x 60 bits                       1,920
link and control                 entry registers, load hold register,       250
                                 beat and credit state, sequencer,
                                 configuration and status
**total**                                                                   **7,066**
================================ ========================================== ========

A scan element carries 34 bits: whether it holds a joined site (1), the
continuity from its open end on each chain (2), the label, parity, boundary
and cross of its first and last groups (2 x 13), whether they are one
group (1), the continuity from its last joined site on each chain (2), and
the pending parity on each chain (2).

We expect 15,000 to 18,000 other gates, most of them in the 48 compose and
select elements of the scan, the rest in the table and queue read
multiplexers and the intake decoders. That makes about 7,000 flops and
16,500 gates per tile, 23,600 cells from synthesis. Scan, hold buffers and
repair add 8 to 24% by the end of routing, so we expect 25,500 to 29,200
cells as placed, around the planned 26,000.

Cell area:

============================== ====================== ============
Cells                          Unit area              Area
============================== ====================== ============
7,066 scan flops (SDFHx1)      0.36 um2 (1.35 x 0.27) 2,544 um2
16,500 gates                   0.09 um2 on average    1,485 um2
**total**                                             **4,029 um2**
============================== ====================== ============

A plain flop (DFFHQNx1) is 0.29 um2, so scan adds about 0.07 um2 per flop,
which is already counted. At 58% utilization the core needs
4,029 / 0.58 = 6,950 um2. A 3:2 outline with the long side north to south
gives a width of sqrt(6,950 / 1.5) = 68 um and a height of 102 um. With 8%
growth the core becomes 71 x 106 um, and with 24% it becomes 76 x 114 um.
The site pitch across the tile is 68 / 24 = 2.8 um, so the distance-16 scan
level spans about 45 um, the longest wire in the tile.

Because the growth from synthesis to routing is so wide, ``SITES`` and the
tile outline are set from a trial placement of the full tile, not from
synthesis. Its cell count is recorded with the runs, and the outline above
is replaced by the one that the trial placement supports.

The estimate above was made for the first form of the scan element. The
tile as built carries 14 bits per scan element (see the microarchitecture
document) and synthesizes to about 6,800 flops and 21,900 cells at 24 sites.
The trial placements, at SS with ideal clocks, gave:

========= ================= ============== =============================
``SITES`` Placed instances  Core area      Worst flop-to-flop setup
========= ================= ============== =============================
24        24,841            7,598 um2      +143.6 ps
25        25,617            7,854 um2      +157.1 ps
26        26,427            8,090 um2      +160.4 ps
========= ================= ============== =============================

``SITES`` = 25 comes nearest the planned 26,000 instances as placed, so the
unit is built with 25 sites. The core follows the placed area at 58%
utilization with the 3:2 outline (7,854 um2, about 72 x 109 um, at 25 sites). The
throughput bound scales with the sites, so at 25 sites a window of 266
runs may take 256 x 25 / 24 = 266.67 cycles, which the testbench, counting
whole cycles, reads as 267.

Top
~~~

The first estimate counted the top's flops by structure:

================================= ======================================= =======
Structure                         Count                                   Flops
================================= ======================================= =======
link receivers                    8 x (8 beats x 30 + 30 + 60)            2,640
link stages                       8 links x 2 stages x 32                 512
valid and counted bits            2 x 2 x 512                             2,048
union unit, arbiter, emitter                                              400
registers, counters, snapshots,                                           500
BIST, APB bridge
**total**                                                                 **6,100**
================================= ======================================= =======

With about 9,000 gates the top has about 15,000 cells of its own and about
2,200 + 800 = 3,000 um2 of cell area. The unit then has about
8 x 26,000 + 15,000 = 223,000 cells as placed, and that is the size the
unit is specified at. The eight SRAMs add
4 x (16.72 x 42.0) + 4 x (8.36 x 42.0) = 2,809 + 1,404 = 4,213 um2.

The estimate above was made for the first form of the top. The top as
built synthesizes to 44,576 cells of its own, three times the estimate,
and before the union unit got its find window it synthesized to 32,434
(see the record "Sustained rate on the RTL", section "The find window").
The counts below are those of the release's clean build (scripts of commit
f3f7aa8, RTL of commit e935bcc), taken from its synthesized netlist and its
final database:

=========================== ============ ============ =======
Unit                        Cells at     Instances    Flops
                            synthesis    as placed
=========================== ============ ============ =======
union unit                  14,569       14,569       1,840
emitter                     7,508        7,508        964
link receivers              7,334        7,334        2,745
link stages                 1,058        1,058        512
stores' flag arrays (valid  9,154        9,154        2,048
and counted bits)
epoch control and arbiter   2,930        2,930        198
APB registers and BIST      1,946        1,946        376
test and clock cells        66           813          0
repair buffers              0            8,453        0
other                       11           14           5
**total**                   **44,576**   **53,779**   **8,688**
=========================== ============ ============ =======

The cells are counted by these rules:

* Only the top's standard cells count. The tiles and the SRAMs are macros,
  and taps and fill (372,432 in the final database) are left out.
* A register belongs to the unit in its name. Yosys names a register after
  the signal it drives, so the output registers of a unit carry the top's
  signal name and are counted with the unit that drives it (for example
  ``result_data`` with the emitter, ``granted_*`` and ``desc_write_*`` with
  the arbiter). The link stages are ``stage_*``, ``push``, ``credit_stage``
  and ``rec_credit`` of each link receiver.
* Synthesis names every gate and ten registers by number (35,832 of the
  44,576 cells). Such a cell takes the unit of the nearest register,
  counted in gates through its loads or through its drivers, and the loads
  win a tie. The reset synchronizers and the core reset register lend
  their unit to no gate, because they reach nearly every register.
* The 64 clock gates of the link receivers' FIFOs, the two lockup latches,
  the clock tree buffers (``clkbuf_*``, 746) and the ``scan_mode`` port
  buffer are test and clock cells.
* Every synthesized cell is found by its name in the final database, so a
  unit's placed count equals its count at synthesis. The cells added
  after synthesis are counted by the names that their stages give them: hold buffers
  (``hold*``, 2,599), placement and timing repair (``place*``,
  ``rebuffer*``, ``clone*``, 3,983), slew and long-wire buffers
  (``load_slew*``, ``wire*``, 490), port buffers (``input*``, ``output*``,
  959) and the reset and flag-clear trees (``fanout_*``, 422). One
  ``split*`` cell has no known stage and is counted as other.
* The row "other" holds the reset synchronizers, the core reset register
  and their tie cells.
* Flops are flip-flops. Scan replaces them one for one, so the count is the
  same as placed.

With the clean build's tile, the unit as placed is:

============================== ====================
Part                           Instances as placed
============================== ====================
tiles, 8 x 26,329              210,632
top, its own cells             53,779
**unit**                       **264,411**
specified                      about 223,000
============================== ====================

The unit is 41,411 instances (18.6%) over its specified size. The tiles
come within 1.3% of their planned 26,000 (2,632 over in all), and the
other 38,779 are the top's.
The union unit and its flag arrays take 23,723 of the top's 44,576 cells at
synthesis. The union unit's window of six records, its sixteen write-back
entries and its link rings (see the microarchitecture document, section
"Union unit") hold 1,840 flops, and the flag arrays hold
2,048 flops with their set decoders and three lookups over 1,024 roots
each. The emitter's window of ten members adds 7,508 cells. The link
receivers (7,334) keep most of their flops in the beat FIFOs. Placement,
the clock tree and the repairs then add 9,203 instances (21%), most of them
hold and placement buffers.

The tables were made by ``openroad -no_init -no_splash -python -exit
scripts/cell_census.py --netlist build/cmu/1_synth.v --top
build/cmu/6_final.odb --tile build/cmu_tile/6_final.odb``.

The RTL after release 1.0 is larger. At commit 3515969 the top synthesizes
to 60,023 cells of its own, at commit c9339e4 to 60,079, at commit bf82295 to 58,856, 10,659 of them
flops, and at commit 4a1764d,
which only deepened the emitter's output queue, to 55,308 (``make
LEVEL=cmu synth``), against 50,244 for the rate RTL of commit b89be78
(record "Sustained rate on the RTL"). The output queue of sixteen words and
the union unit's head register, wider sides and per-bank lanes make most
of the growth. At the placement density of 0.70 the logic columns of
36 um no longer hold the top's cells. At 0.80 global placement laid the
union unit's two 1,024-bit root flag arrays out along the south edge,
half of them in the link channel under tile 7, whose east end the record
links already three quarters fill, and the global route did not
converge. The flow therefore holds the 2,048 flag registers on a grid in
the logic column east of the parent RAMs, next to the emitter that scans
them, while it places the rest around them, at a density of 0.85 (record
"Top placement and its timing", sections "Bank accesses chosen a cycle
ahead" and "The global route at 0.80 and the root flag registers").

Floorplan
---------

The eight tiles stand in one row from west to east in cut order, with 12 um
channels between them. Each cut's north and south descriptor pins lie
straight above and below its tile, so a descriptor travels only a few
micrometres before its entry register. A 12 um link channel runs along the
south side of the row and carries the record links east to the top's region
at the east end of the die, which holds the SRAMs, union unit, arbiter,
emitter, APB bridge, registers and BIST, next to the east-edge result and
APB pins. Clock, reset, the test controls and the top's own chain pins
are on the west edge. Each tile's chain pins sit on the south edge under
its tile, because a tile's lockup latch launches half a cycle late and
could not reach the west edge within a functional-mode cycle.

Inside a tile the north table and intake sit against the north edge, the
south table and intake against the south edge, and the scan network between
them, with the sites running west to east. The tile's clock and scan pins
are on its west edge. Its record link, configuration and status pins are on
its south edge next to the south descriptor pins.

In the top's region the SRAMs stand in four columns of two macros each,
one above the other, with their pin edges toward the logic. The macros have all their signal
pins on the west edge on M4. From west to east:

============================= ============ =========== =======================
Column                        Width        Orientation Pins face
============================= ============ =========== =======================
descriptor RAMs, epoch 0      16.72 um     MY          east, toward the logic
logic, epoch 0 side           36 um
parent RAMs, epoch 0          8.36 um      R0          west, toward the logic
parent RAMs, epoch 1          8.36 um      MY          east, toward the logic
logic, epoch 1 side           36 um
descriptor RAMs, epoch 1      16.72 um     R0          west, toward the logic
============================= ============ =========== =======================

The parent columns stand back to back in the middle. Each window's parent
words lie in all four banks, so the union unit reads and writes both
parent columns, from the logic strips on either side of the seam. The
columns keep their epoch names from the layout of release 1.0.

The region's width is the macros (2 x 16.72 + 2 x 8.36 = 50 um), the logic
(about 2,800 um2 at 58% over a height of 117 um, so 41 um) and about 10 um
of macro halos, 101 um in all. The die is then about
8 x 68 + 7 x 12 + 12 + 101 + 3 = 744 um wide and 102 + 12 + 3 = 117 um high,
with 1.5 um at each die edge for the port buffers. With 24% tile growth it
becomes about 808 x 129 um.

The find-window union unit made the region's logic about 4,900 um2 of
cells, which at 58% over the region's 127 um of height needs about 66 um.
With logic columns of 30 um the placer pushed about 1,300 of its cells into
the port strip above the last three tiles, where no horizontal layer
crosses a tile, and global routing could not clear its overflow. The logic
columns are therefore 36 um each, and the die is about 816 x 129 um.

The link channel holds the link stages and carries, at its east end,
8 x 32 link wires, 8 x 5 status wires, 4 shared configuration wires, the
clock trunk, the reset and the scan chains, about 320 wires. The channel's
M4 and M6 give 12 / 0.048 + 12 / 0.064 = 250 + 187 = 437 horizontal tracks,
so the east end uses about three quarters of them. The global route keeps
15% of them in reserve for the detailed router, and the receivers' own
wires and the hold buffers beside them share what is left under each
tile (Test, for the scan chains' order in the channel). A link segment starts at
a register and ends at a register. The first segment has the 470 ps that
the tile leaves to the top, and we expect that to cover about 300 um of
buffered wire at SS after setup, so we place one stage per 300 um. The
longest link, from tile 0 to the top's region, is about 620 um, which needs
two stages (three segments of about 207 um). Every link gets
the same two stages so that one credit count fits all.

Clock
-----

The clock enters at the west edge and must reach every flop and SRAM
within 600 ps in both modes, with a skew of at most 100 ps, both held flat
across the tiles. The trunk is a binary tree of buffers along the link
channel, with a tap under each tile's west edge that drives the tile's
clock pin. The top's register zone under tile ``k`` hangs behind that
tile's tap, and the east region's zone has a branch of its own from the
trunk's root. Each zone gets delay buffers at its root until its registers
arrive with the tiles' flops. The trunk is balanced to the same delay at
every tap, because sign-off also holds the clock arrivals of the port
registers close to their mean.

The first plan gave the trunk 300 ps and each local tree 200 ps, with 40 ps
of skew inside a tile. The built trees divide the time differently. The
trunk reaches its latest tap in 266 ps at SS, but the tile's own tree takes
up to 279 ps, because 6,719 of its 6,985 sinks sit behind 186 clock gates,
each with a tree of its own under the tree that reaches the gates. The
tree builder gives the 266 ungated sinks five delay buffers (113.7 ps at SS
on the path to ``u_tile5/level[3]``) to meet them, and the top's zones are
padded in the same way to meet the tiles' flops. The budgets below are set from these trees, measured flat on the final
netlists of top run 12 and the tile of commit 7fac3ff with the unit's own
clock check (``make -f mk/checks.mk check-clock``, the same in shift mode
as in functional mode). The arrivals at the taps and along the latest
paths were read in the same flat timing, with ``report_checks -format
full_clock_expanded`` on the latest sinks.

================================ ========== =========== ==================================
Insertion delay, pin to any      Budget     Built at SS From
flop or SRAM
================================ ========== =========== ==================================
driver of the ``clk`` port       5 ps       4.3 ps      the SDC's BUFx4 to the trunk's
                                                        feed buffer
trunk, feed buffer to the tap    270 ps     266.2 ps    the tap of tile 5, the latest
outputs                                                 (the taps span 247.1 to
                                                        266.2 ps)
local tree, tap output to the    285 ps     283.5 ps    the top's zone under tile 4 to
sinks                                                   ``g_link[6]``, the latest sink
                                                        (tiles 212.8 to 278.4 ps, the
                                                        tile alone 215.2 to 278.9 ps)
buffer spreading over hot spots  35 ps      none        kept for the power grid
margin                           5 ps
**total**                        **600 ps** **552.9**   the flat check (FF: 377.9 ps)
================================ ========== =========== ==================================

The latest sink hangs on the tap of tile 4, 1.1 ps before that of tile 5,
so the rows' own maxima add up to 1.1 ps more than the total. The built
trees leave 47.1 ps under the limit at SS, so the spreading row is 35 ps
where the first plan gave it 50 ps. Buffers spread over the tiles' scan
networks for IR drop (see Power) must come out of it.

============================== ========== =============== ================================
Skew                           Budget     Built at SS     From
                                          (FF)
============================== ========== =============== ================================
inside a tile                  65 ps      63.7 (45.8)     tile 5 flat, and 63.6 (45.2)
                                                          for the tile alone
trunk, between the tiles       22 ps      21.0 (16.3)     earliest sinks of tile 0
                                                          (464.2 ps) and tile 5 (485.2 ps)
the top's zones past the       5 ps       4.0 (none)      ``g_link[6]`` at 552.9 ps
tiles' latest sink                                        against tile 5's 548.9 ps (at
                                                          FF the top's sinks lie inside
                                                          the tiles')
margin                         8 ps
**total**                      **100 ps** **88.7 (62.1)** the flat check
============================== ========== =============== ================================

The trunk row is the taps' own spread (19.1 ps at SS) and 1.9 ps from the
wires and loads behind them. Spread buffers that move a branch by more than the skew margin need
the zones balanced again.

The tile is built alone, so its share is checked there, with the SDC's
driver on its ``clk`` port: at most 285 ps of insertion and 65 ps of skew
at SS. Its clock-tree stage gave 207.3 to 256.4 ps with 49.2 ps of skew at
SS, and routing and the ECO stage added 22.5 ps to the latest sink and
14.4 ps to the skew. The tile's clock-tree stage therefore has to end
about 25 ps inside its share.

The release's clean build, with the tile's clock buffers spread over the
M5 straps for the hot spots, stays inside these budgets. Flat, the clock
reaches the sinks in 471.6 to 553.4 ps at SS with 81.9 ps of skew (321.6
to 375.2 ps and 53.6 ps at FF), and the tile alone takes 214.7 to
270.8 ps with 56.1 ps of skew at SS, in both modes.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C), hold at SS and at FF (0.77 V,
0 C). Uncertainty is 30 ps for setup and 10 ps for hold, and 5% OCV derates
cells and nets early and late. The SRAMs have only a typical timing view,
so their arcs carry a 10% derate and any figure that rests on them is an
estimate. Port budgets count from the mean clock arrival at the port
registers. SLVT cells may make up at most 25% of the instances, so timing
repair uses LVT first and RVT where leakage has to come back down.

================================ ========= ============ ============================
Unit ports                       Outside   Inside       Notes
================================ ========= ============ ============================
``north_*``, ``south_*`` inputs  400 ps    570 ps       1,000 - 400 - 30 ps, of
                                                        which the top's route
                                                        (under 20 um) takes 30 ps
                                                        and the tile 540 ps
``*_ready`` outputs              400 ps    570 ps       straight from a tile
                                                        register
``result_*``                     450 ps    520 ps       registers next to the east
                                                        pins
``apb_*``                        5 ns      4.97 ns      against ``pclk``
================================ ========= ============ ============================

The tile's own constraints give the top its share. The record link,
configuration and status ports are registered at both ends, so the tile and
the top each get 500 ps of the cycle.

================================ ================= ==========================
Tile ports                       External delay    Left to the tile
================================ ================= ==========================
``north_*``, ``south_*``         430 ps            540 ps
``rec_valid``, ``rec_data``,     500 ps            470 ps
``stat_*``
``rec_credit``, ``cfg_*``,       500 ps            470 ps
``rst_n``
================================ ================= ==========================

Power
-----

The first estimate at power-virus activity is about 7 mW per tile, 8 mW for
the top's logic and 4 mW per SRAM at one access per cycle, 96 mW for the
unit. The SRAM region is the densest load, at
8 x 4 mW / 4,213 um2 = 7.6 W/mm2, against about 1 W/mm2 over a tile
(7 mW over 6,950 um2). The power-virus run replaces these figures with the
simulated activity.

We treat static IR drop the way a resistive-grid model does. The grid is a
network of resistors fed at the bumps and loaded by the cells' currents, and
the drop at a cell is the sum of branch currents times resistances along its
path. See "Design Methodology for On-Chip Power Grid Interconnect: AI/ML
Perspective", sections "Power Grid Modeling" and "Problem Formulation: IR
Drop Minimization". The load is the worst-case stress workload, in the way
"Surrogate-based Analysis and Design Optimization of Power Delivery Networks
for Cloud Computing Server Applications" sizes a network against the
heaviest load current in section 2.4, "Target Impedance Method", and checks
it under workload stress in section 2.2.2, "Time Domain Analysis". Our
stress load is the power-virus run, and the limit applies at 1.25 times its
power.

Drop budget per rail:

============== =============== ================ ==============
Level          At power virus  At 1.25 times    mV at 1.25 x
============== =============== ================ ==============
tile           0.4%            0.5%             3.15
top            2.0%            2.5%             15.75
**unit**       **2.4%**        **3.0%**         **18.9**
============== =============== ================ ==============

The drops of the two levels add, so the limit of 3% is shared between them.
At 1.25 times the power-virus power the unit draws 120 mW / 0.63 V =
190 mA, so the whole path from the bumps to the worst cell must look like
at most 18.9 mV / 190 mA = 0.1 ohm. Most of the budget goes to the top,
because the SRAM region is the densest load.

VDD and VSS bumps each form a 50 um array over the unit, the two arrays
offset by 25 um. The die of about 744 x 117 um holds about 15 x 2 = 30
bumps per rail, 6.3 mA each on average at 1.25 times the power-virus power.
The SRAMs are spread so that every macro has a VDD and a VSS bump within
25 um. The SRAM region (about 101 um wide) sits under about four bumps per
rail and draws about 40 mW at power-virus activity, so each bump there
feeds about 10 mW (15.9 mA). To stay within the top's 12.6 mV at that
power, the top grid from such a bump to the SRAM pins must look like at
most 12.6 mV / 15.9 mA = 0.8 ohm. Over the tiles a bump feeds only about
2 mW.

================ ============================================================
Level            Grid
================ ============================================================
tile             M1 and M2 rails, M5 and M6 straps, power pins on M6
top, over tiles  M9 and M8 from the bumps (M8 three VSS straps of every
                 five), M7 straps down to the tiles' M6
top, own region  M9, M8 and M7 as above, M5 and M6 straps, M1 and M2 rails.
                 The SRAMs' VDD and VSS pins are M4 stripes across their full
                 width, reached by vias from the M5 straps
================ ============================================================

The mesh is densest over the SRAM columns. In the power virus every tile
runs back-to-back regrow rounds, so the top's other hot spots lie over the
tiles' scan networks, where the top adds M7 straps. Clock buffers spread
there for IR come out of the 35 ps spreading budget of the clock tree.

Hot spots
~~~~~~~~~

A hot spot is a 10 um square whose drop stands well above the rest of its
level because of something local: a cluster of large cells on a few rail
segments, or a load far from the feed of its own rail. We count a hot spot
as cleared when its drop at 1.25 times the power-virus power is at most half
of its level's share, that is 0.25% (1.58 mV) in a tile and 1.25% (7.9 mV)
at the top, so that the unit's worst stays within 1.5% on each rail. Half
of each share is kept back because the static analysis loads the grid with
the power virus's mean power, while the eight label networks switch in the
same cycles, so a cycle's own drop is larger than the mean's. The hot spots
are the five worst squares of each rail in sign-off's drop map, listed with
their cells and nearest feed by ``scripts/drop_map.py``.

Before the changes below (tile of commit 7fac3ff, top run 12), the worst
squares were:

======= ==== ======================================= ========== =========
Level   Rail Worst square and its largest cell        Drop       At 1.25 x
======= ==== ======================================= ========== =========
tile    VDD  (30, 70) um, ``clkbuf_1_1__f_clk``       1.42 mV    0.28%
tile    VSS  (30, 70) um, ``clkbuf_1_1__f_clk``       1.35 mV    0.27%
top     VDD  (800, 60) um, the east SRAMs' clock      3.50 mV    0.69%
             buffer
top     VSS  (800, 90) um, ``u_desc_ram3``            6.53 mV    1.30%
======= ==== ======================================= ========== =========

The tile's five worst squares on each rail all hold the upper levels of
its clock tree (the root's two children, the five delay buffers that
balance the ungated registers against the gated ones, and the register
tree's first levels), which stand together near the tree's root and draw
the largest currents of any cells. A cell's drop is mostly along its 18 nm
rails to the nearest M5 strap, up to 2.7 um away. The fix spreads the clock
buffers: each keeps four sites free on both sides, and each moves along its
row onto the nearest pair of M5 straps that no clock buffer in the same or
a neighbouring row has taken, so that its current goes straight up the via
stacks there. Halving the M5 pitch gave the same drop, but its via stacks
took the M3 and M4 tracks that the clock nets use, and the tile's tree then
reached 361 ps at SS after global route. The clock-tree trial gave:

======= ======== =========== ============= ==========================
Tile    Worst    Worst VSS   Skew at SS,   Global route, SS setup and
        VDD                  global route  FF hold
======= ======== =========== ============= ==========================
before  1.63 mV  1.67 mV     67.2 ps       -21.0 ps, -14.9 ps
after   0.83 mV  0.90 mV     59.3 ps       +7.8 ps, +8.0 ps
======= ======== =========== ============= ==========================

(Both with the power of the sign-off run of commit 7fac3ff on each cell,
by ``scripts/ir_trial.tcl`` on the clock-tree databases; on the routed
tile the same script gives sign-off's 1.42 mV.)

At the top, the four SRAM squares lead on VSS. The VDD bump columns run
over every SRAM, so VDD reaches them down M9, but the nearest VSS column to
the east descriptor RAMs lies 18 um west, and their VSS current crosses
that on M8. VSS also has two bump rows to VDD's three. The fix gives VSS
three M8 straps of every five, at the layer's widest. On run 12's routed
database with the grid built again, the worst drop became 5.52 mV on VSS
(``u_desc_ram3``) and 5.17 mV on VDD (``u_parent_ram1``), 1.10% at 1.25
times. Two VSS straps of every three gave 5.35 mV and 5.94 mV, which moves
the hot spot to VDD. Wider straps are not possible, since M8 is drawn at
its 2 um maximum with the 1 um spacing that the deck asks beside a long
edge.

The clean ``make signoff`` of the release measured both levels' drop at
sign-off, with every hot spot cleared:

======= ==== ========================================= ========== =========
Level   Rail Worst square and its worst terminal        Drop       At 1.25 x
======= ==== ========================================= ========== =========
tile    VDD  (30, 10) um, ``clkbuf_leaf_8_clk_regs``    1.04 mV    0.21%
tile    VSS  (30, 10) um, ``clkbuf_leaf_8_clk_regs``    1.00 mV    0.20%
top     VDD  (740, 90) um, ``u_parent_ram1``            5.17 mV    1.03%
top     VSS  (800, 40) um, ``u_desc_ram2``              5.52 mV    1.09%
======= ==== ========================================= ========== =========

The tile's former worst square, the clock root's, fell from 1.42 mV to
0.87 mV, and the unit's worst at 1.25 times is 1.23% on VDD and 1.29% on
VSS, within the 1.5% that the halved shares give.

Figures from the runs
---------------------

Several figures above are estimates that the runs replace. The trial
placement of the tile (``make place`` at tile level) sets ``SITES`` and the
tile outline. ``make signoff`` measures the window figures of the
power-virus and throughput runs, power at power-virus activity, static IR
drop at both levels, and insertion delay and skew at both corners. The
README and the run records carry the measured values.
