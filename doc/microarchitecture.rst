Cluster merge unit: microarchitecture
======================================

The unit is eight hardened tiles (``cmu_tile``, instances ``u_tile0`` to
``u_tile7``, one per cut) and the top (``cmu``), which holds the link
receivers, the arbiter, the union unit, the emitter, the APB bridge and
registers, memory BIST and the eight SRAMs.

Tile ports
----------

==================== ===== ===== =============================================
Port                 Dir   Width Meaning
==================== ===== ===== =============================================
``clk``              in    1     core clock
``rst_n``            in    1     synchronized core reset from the top,
                                 registered again on entry
``north_valid``      in    1     the cut's north descriptor link
``north_last``       in    1
``north_data``       in    48
``north_ready``      out   1
``south_*``          ...         the same for the south side
``rec_valid``        out   1     one record beat
``rec_data``         out   30
``rec_credit``       in    1     one beat slot freed at the top
``cfg_run``          in    1     intake enable, registered on entry
``cfg_max_rounds``   in    3     regrow cap, registered on entry
``stat_idle``        out   1     tables and export queue empty, intake idle
``stat_rounds``      out   3     regrow steps of the last finished window
``stat_root_error``  out   1     one-cycle pulse on a root error, either side
``scan_en``          in    1
``scan_mode``        in    1
``scan_in``          in    1
``scan_out``         out   1     through a lockup latch
==================== ===== ===== =============================================

Descriptor inputs are registered on entry, and ``*_ready`` comes straight
from a register.

Record link
-----------

A record is 60 bits sent as two 30-bit beats, high beat (bits [59:30]) first.
``rec_valid`` marks a beat. The tile may send a beat only while it holds a
credit. It starts with ``LINK_CREDITS`` = 8 credits after reset, spends one
per beat, and regains one per cycle in which ``rec_credit`` is high. The top
frees a slot when a beat leaves its link FIFO. A core reset clears both ends
together.

========= ============= =====================================================
Bits      Field         Meaning
========= ============= =====================================================
[59]      marker        0 member record, 1 end of window
[58:49]   root          member root; in a marker, [58] is the window's root
                        bit 9 and [57:0] are zero
[48:39]   label         group label
[38]      parity        the run's parity
[37:23]   size          the run's size
[22]      side          0 north, 1 south
[21]      cross
[20]      boundary
[19:15]   gfirst        grown span as received
[14:10]   glast
[9:5]     rfirst        regrown span, empty as (31, 0)
[4:0]     rlast
========= ============= =====================================================

Each link crosses the channel south of the tile row with ``LINK_STAGES`` = 2
register stages each way, placed in the top. Both beats of a record arrive in
consecutive FIFO entries.

Tile pipeline
-------------

* Intake: one descriptor per side per cycle into that side's table of
  ``SITES`` slots (48 bits each, in flops, one clock gate per slot). Intake
  also writes, per site and side, the owning slot, an owned flag, the grown
  flag, and run start and end flags.
* Rounds: nine cycles each. Cycle 1 computes the joined sites and the site
  seeds. Cycles 2 to 6 are the five levels of the segmented scan (distance 1,
  2, 4, 8, 16), run left to right and right to left at once. Cycle 7 combines
  the two directions into each joined site's group. Cycle 8 gathers each run's
  group and its regrowth need. Cycle 9 regrows and decides whether another
  round follows.
* Load: runs move to the export queue (``EXPORT_DEPTH`` = 32 records) with
  their labels. The tables are free for the next window once every run has
  moved.
* Export: queue to link, two beats per record, then the end marker.

Scan element
~~~~~~~~~~~~

The two-flag segmented scan carries, per site and direction, a summary of
the segment of sites it covers: whether it holds a joined site; the
continuity from its open end to its first joined site on the north and the
south chain (or across the whole segment when it holds none); the label,
parity, boundary and cross of its first and last groups, and whether they are
one group; the continuity from its last joined site to its far end; and the
parity still pending on each chain from a run that started in the segment and
has not reached a joined site yet. Parity is the one aggregate that is not
idempotent, so each run's parity enters at its run start and is taken up by
the first joined site that the run reaches. The left-to-right scan counts at
site ``s`` every run whose first joined site is at or before ``s``; the
right-to-left scan every run whose last joined site is at or after ``s``. Both
count exactly the two runs that meet at ``s``, so their parities are removed
once when the directions are combined in cycle 7.

Top
---

* Link receivers: a FIFO of ``LINK_CREDITS`` beats per tile, reassembly into
  records, and per-link window tracking from the end markers.
* Arbiter: round robin over the eight links, one record per cycle, holding
  records of an epoch that is still being emitted.
* Union unit: one record at a time through read-modify-write of the parent
  store. Unions are serialized: a record's finds start only after the
  previous record's link has been written, and a read of a word written in
  the previous cycles is forwarded from the write.
* Parent store: four ``fakeram7_256x32`` macros. Bank ``{root[9], root[0]}``,
  word ``root[8:1]``, so the two epochs use different banks and merging one
  window never competes with emitting the other.
* Descriptor store: four ``fakeram_256x64`` macros holding each record's
  member data at its arrival number. Bank ``{epoch, arrival[0]}``, word
  ``arrival[8:1]``.
* Valid and counted bits: 2 x 512 of each, in flops. An epoch's half is
  cleared when its first record is granted, by reset and after BIST.
* Emitter: walks the arrival numbers of the window, finds each member's set
  root, and sends a word for every member of an emitted set.
* APB bridge in the ``pclk`` domain with a four-phase request and acknowledge
  handshake to the core-domain registers.
