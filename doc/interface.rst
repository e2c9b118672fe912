Cluster merge unit: interface
==============================

This is what the cluster merge unit (``cmu``) shows at its ports and
registers. It is written so that a testbench can be built from it alone.
Sizes are given for ``SITES`` = 25, the value the unit is built with. The
sizing parameter ``SITES`` (16 to 32) lives in ``cmu_pkg``.

Clocks and resets
-----------------

=========== ===== ============================================================
Port        Dir   Meaning
=========== ===== ============================================================
``clk``     in    Core clock, 1.0 GHz. Everything but the APB bridge runs on it.
``rst_n``   in    Core reset, active low, asynchronous assertion.
``pclk``    in    APB clock, 100 MHz, asynchronous to ``clk``.
``presetn`` in    APB reset, active low, asynchronous assertion.
=========== ===== ============================================================

Each reset is synchronized in its own domain (asynchronous assertion,
release after two edges of its clock). The synchronized core reset reaches
the tiles through one register stage in the top and one in each tile.

Minimum reset length. Both ``rst_n`` and ``presetn`` must be held low for at
least 200 ns (20 ``pclk`` periods, 200 ``clk`` periods) with both clocks
running. That covers the two synchronizers, the two distribution stages, the
tile-to-top link pipeline, the APB request and acknowledge synchronizers and
the bridge's view of the core reset (three ``pclk`` edges).

What a reset of one domain alone does:

* ``rst_n`` alone. Every core register returns to its reset value: tables,
  rounds, export queues, link FIFOs, valid and counted bits, counters,
  ``CTRL`` and ``ERROR``. SRAM contents are left as they are but are never
  read as live, because the valid bits are clear. From the third rising
  edge of ``clk`` after ``rst_n`` falls until the tiles leave reset,
  ``north_ready``, ``south_ready`` and ``result_valid`` are low. While the
  core is in reset, an APB access to any register completes after at most
  one wait state with ``apb_slverr`` high and ``apb_rdata`` zero. A window
  that was in flight is lost. The growth blocks
  share ``rst_n``, so both sides of every cut start again in the same window.
* ``presetn`` alone. Only the APB bridge is reset. An access in flight is
  abandoned (the APB master is in reset too). A write cut off by
  ``presetn`` takes effect whole or not at all. Core registers keep their
  values, and traffic on the descriptor and result ports goes on.

After a reset ends:

* Descriptor ports raise ``*_ready`` only once the tile behind them is out of
  reset (a few ``clk`` cycles after ``rst_n`` rises). A descriptor offered
  earlier waits.
* An APB access that starts in the first ``pclk`` cycle after ``presetn``
  rises is held with ``apb_ready`` low until the bridge leaves reset, and then
  completes normally.
* An APB access that starts within the first three ``pclk`` cycles after
  ``rst_n`` rises may complete with ``apb_slverr`` (the bridge still sees the
  core in reset) or normally. Which one is free. From the fourth ``pclk``
  cycle on, it completes normally.

Descriptor links
----------------

Eight cuts, numbered 0 to 7 from west to east. Cut ``k`` uses bits
``[48k+47:48k]`` of the data vectors and bit ``k`` of the others.

================= ===== ===== ============================================
Port              Dir   Width Meaning
================= ===== ===== ============================================
``north_valid``   in    8     descriptor offered, one per cut
``north_last``    in    8     last descriptor of this side in this window
``north_data``    in    384   descriptors
``north_ready``   out   8     descriptor taken when valid and ready are high
``south_*``       ...   ...   the same for the south side of each cut
================= ===== ===== ============================================

A transfer happens on a rising edge of ``clk`` where valid and ready are both
high. Valid, last and data must hold until the transfer. Each side of each
cut takes at most one descriptor a cycle.

Descriptor fields (48 bits):

========= ======== ==========================================================
Bits      Field    Meaning
========= ======== ==========================================================
[47:38]   root     window-local cluster number; bit 9 toggles every window
[37]      parity   the cluster's syndrome parity (1 = odd)
[36:22]   size     the cluster's vertex count, saturating at 32,767
[21:17]   vfirst   first site of this run of boundary vertices
[16:12]   vlast    last site of this run
[11:7]    gfirst   first site whose half-edge through the cut is grown
[6:2]     glast    last such site
[1]       cross    the cluster also reaches another cut, or has several runs
[0]       boundary the cluster touches the lattice boundary
========= ======== ==========================================================

Rules the growth blocks keep (the unit's behaviour is unspecified otherwise,
except where an error flag is named):

* One descriptor per contiguous run of a cluster's boundary vertices at the
  cut. A cluster with several runs at one cut sends one descriptor per run,
  every one with the same root, parity, size and boundary, and with
  ``cross`` set on every run.
* Runs of one side do not overlap. ``vfirst <= vlast < SITES``. A grown span
  lies inside its run's vertex span, or is empty (``gfirst > glast``).
* Roots are unique within the window across the quadrant, a cluster that
  reaches two cuts has the same root at both, and bit 9 toggles from one
  window to the next. The first window after a reset may carry either value
  of bit 9.
* A side with no boundary cluster closes the window with one empty descriptor:
  ``last`` set and ``vfirst > vlast``. The empty descriptor carries the
  window's root bit 9, and the unit drops it.
* At most ``SITES`` descriptors per side and window.

Error detection. A descriptor whose root bit 9 differs from the window's
first descriptor on that side, with no ``last`` seen in between, sets the
cut's bit of ``ERROR.ROOT``. The descriptor is then taken as the first of
the next window.

Result stream
-------------

================= ===== ===== ============================================
Port              Dir   Width Meaning
================= ===== ===== ============================================
``result_valid``  out   1     word offered
``result_data``   out   64    result word
``result_ready``  in    1     word taken when valid and ready are high
================= ===== ===== ============================================

A set is the union of all clusters joined at any cut in the window (joined
groups of all tiles, joined again wherever two records share a root). A set is
emitted when its parity is even or it touches the lattice boundary. The
unit then sends one word per member run of the set. A set that is odd and does
not touch the boundary is withheld and counted in ``ODD_SETS``.

========= =============== ===================================================
Bits      Field           Meaning
========= =============== ===================================================
[63:54]   set_root        smallest root in the set
[53:44]   member_root     root of this member run
[43:41]   cut             cut of this run
[40]      side            0 north, 1 south
[39:35]   gfirst          grown span as received
[34:30]   glast
[29:25]   rfirst          span regrown by the unit: the run's vertex span if
                          any of its half-edges was grown by a regrow, else
                          empty (31, 0)
[24:20]   rlast
[19:5]    set_size        sum of the sizes of the set's distinct roots,
                          saturating at 32,767
[4]       set_boundary    the set touches the lattice boundary
[3]       last_of_set     last word of this set
[2]       last_of_window  last word of this window
[1:0]     reserved        zero
========= =============== ===================================================

Order. All words of window ``w`` come before any word of window ``w+1``.
Within a window the order of the words is free, and ``last_of_set`` marks
whichever word of a set comes last. A window with no emitted set sends no
word, and so no ``last_of_window``. A word that is offered and not taken
stays the same until it is taken.

Throughput. The unit takes one window of at most 256 x ``SITES`` / 24
member runs per 256 x ``SITES`` / 24 cycles (266 runs in 266.67 cycles at
``SITES`` = 25), whatever the make-up of the window, with ``result_ready``
held high. A denser window, or a stalled result stream, lowers ``*_ready``
on the descriptor ports. Nothing is dropped.

APB
---

APB3 slave on ``pclk``. ``apb_addr`` is a byte address of 12 bits; registers
are 32 bits wide on word addresses. ``apb_ready`` may stay low for several
``pclk`` cycles, because every register lives in the core domain and is
reached through a request and acknowledge handshake.

============== ===== ===== ==================================================
Port           Dir   Width
============== ===== ===== ==================================================
``apb_addr``   in    12
``apb_sel``    in    1
``apb_enable`` in    1
``apb_write``  in    1
``apb_wdata``  in    32
``apb_rdata``  out   32    valid with ``apb_ready`` in a read
``apb_ready``  out   1
``apb_slverr`` out   1     valid with ``apb_ready``
============== ===== ===== ==================================================

An access completes with ``apb_slverr`` high, and changes nothing, when it
reads or writes an unmapped address, writes a read-only register, starts BIST
while the unit is not idle or BIST is already running, or finds the core in
reset. ``apb_rdata`` is zero with ``apb_slverr``.

Registers
~~~~~~~~~

========== ============ ====== ==============================================
Address    Name         Access Fields
========== ============ ====== ==============================================
0x000      ID           RO     0x434D_0100
0x004      CTRL         RW     [0] RUN (reset 1), [6:4] MAX_ROUNDS (reset 4)
0x008      STATUS       RO     [0] IDLE, [1] BIST_BUSY, [2] BIST_DONE,
                               [3] ERROR (any ERROR bit set)
0x00C      ERROR        RW1C   [7:0] ROOT, one bit per cut
0x010      SNAPSHOT     WO     any write copies the counters to their
                               read registers
0x014      WINDOWS      RO     windows emitted, at the last snapshot
0x018      RESULTS      RO     result words sent, at the last snapshot
0x01C      ODD_SETS     RO     sets withheld as odd, at the last snapshot
0x020      BIST_CTRL    WO     [0] START
0x024      BIST_STATUS  RO     [7:0] FAIL, [8] BUSY, [9] DONE
0x040+4k   TILE_STATUS  RO     k = 0..7: [2:0] ROUNDS, [3] IDLE
========== ============ ====== ==============================================

Unlisted bits read as zero and are ignored when written. The whole 12-bit
address is decoded, so an address that is not a multiple of four is
unmapped. Reading a write-only register returns zero without an error.
Counters are 32 bits and wrap. They reset to zero with ``rst_n``, and so do
their snapshots. ``WINDOWS`` counts every window that has been emitted,
including a window that sent no word. ``ODD_SETS`` counts each withheld set
once.

``CTRL.RUN`` stops intake at a window boundary when 0. Every window that any
side of any cut has begun (one of its descriptors taken) is still taken whole
at every side of every cut, finished and emitted, and no descriptor of a
later window is taken. A side that has closed that window keeps ``*_ready``
low from then on, while a side that is inside it, or has not yet begun it,
keeps taking descriptors until its ``last``. Its ``*_ready`` may fall and
rise again meanwhile. While BIST runs, intake is stopped whatever ``RUN``
holds.

``CTRL.MAX_ROUNDS`` caps the regrow steps of a window at every tile (0 to 4;
5 to 7 act as 4). It is sampled by a tile when it starts the rounds of a
window. A tile starts the rounds of a window once both of its sides have
closed it and its tables are free, within three ``clk`` cycles of the
closing transfer when they already are.

``STATUS.IDLE`` is 1 when ``RUN`` is 0 and no window is held anywhere in the
unit: every window begun at any side has been taken whole at every side,
every tile's tables and export queue are empty, the link FIFOs are empty,
and every window taken has been emitted.

``ERROR.ROOT[k]`` is set by a root error at cut ``k`` (either side) and
cleared by writing 1 to it. An error in the same cycle as the clearing write
leaves the bit set.

``TILE_STATUS.ROUNDS`` is the number of regrow steps of the last window
finished at that tile that added at least one half-edge (0 to 4). ``IDLE``
is that tile's idle flag. The register reads 0x8 after reset.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST_CTRL.START`` runs a March C- test (up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0) with solid backgrounds of all zeros
and all ones on all eight SRAMs at once. The start is accepted only while
``STATUS.IDLE`` is 1 and BIST is not running; otherwise the write completes
with ``apb_slverr`` and nothing starts. ``BUSY`` is 1 for 2,560 ``clk``
cycles (ten operations on each of the 256 words) and at most two more. At
the end ``BUSY`` falls, ``DONE`` rises and stays until the next start or
core reset, and ``FAIL`` holds one bit per SRAM that read a
wrong value: bits 0 to 3 for the descriptor RAMs 0 to 3, bits 4 to 7 for the
parent RAMs 0 to 3. A start clears ``DONE`` and ``FAIL``. After BIST every
valid and counted bit is clear, so no word written by the test is read as
live.

Test ports
----------

=============== ===== ===== ================================================
Port            Dir   Width Meaning
=============== ===== ===== ================================================
``scan_en``     in    1     shift enable; opens every clock gate
``scan_mode``   in    1     test mode; bypasses both reset synchronizers
``scan_in``     in    10    chain inputs
``scan_out``    out   10    chain outputs
=============== ===== ===== ================================================

Chains 0 to 7 run through tiles 0 to 7, chain 8 through the top's ``clk``
registers, chain 9 through its ``pclk`` registers. Each chain ends in a
lockup latch. In functional use ``scan_en`` and ``scan_mode`` are held at 0.
