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
``cfg_windows``      in    7     windows begun in the unit, registered on
                                 entry
``stat_idle``        out   1     tables and export queue empty, intake idle,
                                 no window owed to the unit
``stat_rounds``      out   3     regrow steps of the last finished window
``stat_root_error``  out   1     one-cycle pulse on a root error, either side
``stat_windows``     out   7     windows begun at the tile, the later side's
                                 count
``scan_en``          in    1
``scan_mode``        in    1
``scan_in``          in    1
``scan_out``         out   1     through a lockup latch
==================== ===== ===== =============================================

Descriptor inputs are registered on entry, and ``*_ready`` comes straight
from a register.

Stopping at a window boundary
-----------------------------

Each side counts the windows it has begun at its port. A transfer begins a
window when the side is not inside one, or when its root bit 9 differs from
the window's (a root error, whose descriptor is the first of the next
window). The tile reports the later of its two sides' counts on
``stat_windows``, and the top keeps the unit's count, which steps by one a
cycle while any tile reports more. It reaches every tile on
``cfg_windows``. With ``cfg_run`` low a side still takes descriptors while
it is inside a window or while its count is behind the unit's, so intake
stops at the same boundary at every side, and a tile is not idle while a
side is behind.

The counts are compared modulo 128 (``WINDOW_BITS`` = 7 in ``cmu_pkg``).
One side can lead another by at most 41 windows: two at the top, which
takes a link's end marker only once the window two before it has been
emitted, one in a link's head, ``LINK_CREDITS`` / 2 end markers in its FIFO,
``EXPORT_DEPTH`` markers of empty windows in the export queue, one window
in the tables and, after a root error, the first descriptor of one more in
the entry register. An assertion in the intake holds the lag to that bound.
The unit's count reaches a tile a few cycles late and can only lag, so a
side may lower ``*_ready`` and raise it again, but never takes a descriptor
of a window beyond the last one begun anywhere.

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
  also writes, per site and side, the owning run's root, parity, boundary and
  cross flags, and owned, run-start, run-end and grown flags.
* Rounds: nine cycles each. In the cycle before a round (the cycle that
  starts the rounds, or cycle 9 of the previous round, with its regrow) the
  joined sites and the reach of each chain within blocks of eight sites are
  registered. Cycle 1 carries that reach across the blocks, so that a one-bit
  prefix along each chain in each direction tells for every joined site
  whether its north or south run already holds a joined site further left or
  right. That marks where each group begins and ends, and each run's parity
  is taken up by its first joined site. Cycles 2 to 6 are the five levels of
  a segmented scan (distance 1, 2, 4, 8, 16), run left to right and right to
  left at once. Cycle 7 combines the two directions and gives every owned
  site the group of its run. Cycle 8 makes the per-site regrow flags, and
  cycle 9 applies them and decides whether another round follows.
* Load: runs move to the export queue (``EXPORT_DEPTH`` = 32 records) with
  their labels, north slots first and then south slots, each in arrival
  order. A run's label is read at its first site, and its regrown flag is the
  OR over its span. The tables are free for the next window once every run
  has moved. Then the end marker follows, with root bit 9 of the north side.
* Export: queue to link, two beats per record, then the end marker.

Scan element
~~~~~~~~~~~~

Each site and direction carries a segment flag and the group's label,
parity, boundary and cross (14 bits). A site that starts a group (no joined
site of its runs lies before it in the scan's direction) starts a segment.
Each level combines a site with the one at its distance unless a segment
start lies between them, so after five levels every joined site holds the
aggregate of its group on its own side. The group's label and flags are the
minimum and OR of both directions. Parity is the one aggregate that is not
idempotent, so each run enters it only once, as the seed of its first joined
site, and the combined parity removes the site's own seed, which both
directions hold.

Top
---

* Link receivers: a FIFO of ``LINK_CREDITS`` beats per tile, reassembly into
  records, and per-link window tracking from the end markers.
* Arbiter: up to two records a cycle over the eight links, holding records of
  an epoch whose last window the emitter is still scanning, and every
  record while the descriptor numbers run short. Records of the oldest
  window that is still merging go first, so that a window is complete before the next
  one's records are taken, and among them the lowest cut goes first. That
  fixed order drains the tiles about two at a time, so the runs of a
  tile's groups reach the union unit close together, while their set
  words are still in the entries (about 2 stalls a window against 10 with
  round robin on the bench's throughput windows). Which links hold such records
  is registered beside the arbiter. The second grant goes to the next
  link in the same order and has its own enable. Both grants are
  registered before they are given their descriptor numbers (n and n+1)
  and passed to the union unit, the first into its intake queue and the
  second into a queue of its own. The run fields of a record in the intake
  queue wait in a queue of sixteen beside the union unit, written at the
  push and read at the decision by a number that travels with the record,
  because decisions pass one another. The arbiter waits while one of the
  next three places of that queue still holds a record. A second record
  carries its own run fields until it is decided or pushed. The
  descriptor store is written a cycle after the decision. The grant is also
  registered decoded by epoch (``granted_half``, and ``desc_write_half`` a
  cycle later), so that the epoch control's start and emission decisions
  and the records in flight start from flops with few loads rather than
  from the registered grant, which fans out into the union unit.
* Union unit: decides one record a cycle, the oldest ready one of a window
  of six records whose finds run ahead of the decision (see below).
* Parent word: bit 31 set marks a link, with the parent root in [9:0]. With
  bit 31 clear the word is a set root holding the rank of its member tree
  [30:27], parity [26], boundary [25], size [24:10] and the descriptor
  number of the set's newest record [9:0], which is the tree's head.
* Parent store: four ``fakeram7_256x32`` macros. Bank ``root[1:0]``, word
  ``{root[9], root[8:2]}``, so both epochs use all four banks. The union
  unit drives each bank from registers that hold the access chosen in the
  last cycle. The emitter reads a bank that the union unit did not hold in
  the last cycle (a registered flag, set for every bank that a side asked
  for, whose read was chosen or whose write is urgent), and goes first
  there, so its reads start from flops. A link or cleaning chosen for that
  bank then waits for another cycle.
* Descriptor numbers: one ring of 1,023 numbers (0 to 0x3FE) shared by
  both epochs, given in grant order by the epoch control, which can give
  two consecutive numbers a cycle. 0x3FF marks a missing child. A window's
  numbers stay reserved from the end of its scan until its walks end, and
  the link heads wait once the ring has come within eight numbers of such a
  window's first one.
* Descriptor store: four ``fakeram_256x64`` macros holding each record at
  its descriptor number, bank ``number[1:0]`` and word ``number[9:2]``, so
  every window spreads over all four banks. The word is laid out as the
  result word where it can be, and bit 9 of both roots, which is always the
  window's epoch, holds the children's valid flags instead:

  ========= ================================================================
  Bits      Field
  ========= ================================================================
  [63]      first child present
  [62:54]   set root of the record's decision, bits [8:0]
  [53]      second child present
  [52:44]   member root, bits [8:0]
  [43:20]   run fields, as in the result word
  [19:10]   first child: descriptor number of the lower-ranked joined set's
            head, 0x3FF if none
  [9:0]     second child, 0x3FF if none
  ========= ================================================================

* Descriptor writes: a decision's descriptor is registered a cycle after
  the decision and offered to its bank from flops. A walk goes first, and
  a write it blocks waits in a pool of seven entries, four for decisions
  and three for quick decisions, whose descriptors have no children and
  are kept as their two roots and run fields. Every
  registered write takes an entry, which is let go a cycle later if the
  write went. The pool writes one waiting entry back a cycle on a shared
  bus, beside the walks. When the decisions' entries hold three writes,
  counting the one registered, the next write back is picked a cycle ahead
  and takes its bank from the walks with a registered flag, so those four
  entries never overflow and the decisions never wait. Quick decisions
  wait while their entries hold a write, counting the one registered,
  because two more can be on their way, and their writes always go
  through the pool.
* Valid and counted bits: 2 x 512 of each, in flops. An epoch's half is
  cleared by a registered strobe in the cycle after the half starts merging
  (lookups of that half read clear in that cycle), by reset and after BIST.
* Emitter: reads the parent word of every root that the window used, up
  to two a cycle. Each lane (root bit 0) looks at sixteen roots at a time
  and keeps its next used root in a register. A link is passed over, a
  withheld set is counted in ``ODD_SETS``, one a cycle, and an emitted set
  (epoch, head, size, boundary) waits in a ring of 32. Once the scan has
  read every used root, the half is released (``released`` for that
  epoch), and the next window's scan may start while the walks of this one
  go on, its sets queued behind this window's. Two walks take a set each
  and read its descriptors from the head down the tree, one a cycle each,
  taking the next member from the read data as they arrive. A member with
  two children walks its lower-ranked child first and keeps the other on
  the walk's stack of ten, and the member with nothing left to walk gives
  ``last_of_set``. A walk takes a new set while it is idle in its flops,
  and in the cycle it reads its last member only when the other walk could
  not take the set from its flops, so walk 1's choice sees walk 0's read
  data only through the bank that walk 0 reads next. Up to two words a
  cycle go into a queue of eight words, and the walks wait while it holds
  more than four. The next window's first set starts only once the other
  walk is idle in its flops, so every word of a window leaves before any
  word of the next, and it can start in the cycle in which the last walk
  of the window ends.
* Last word of a window: a member with nothing left to walk carries
  ``last_of_window`` when no set of its window is left in the ring and the
  other walk is idle. Walk 1's word goes into the queue after walk 0's, so
  it also carries the flag when walk 0 ends in the same cycle. If the
  window's scan is still running then, the member is read again a cycle
  later instead of being given, until the scan ends or finds another set
  of the window. The window is done (``done`` for its epoch) once its scan
  is over, its sets are walked and its withheld sets counted, and the done
  windows come in order. The window after next merges in the same half
  from the end of the scan and is launched only once this window is done,
  so the emitter holds at most two windows.
* APB bridge in the ``pclk`` domain with a four-phase request and acknowledge
  handshake to the core-domain registers. After the acknowledge it waits two
  more ``pclk`` edges and answers with ``apb_slverr`` if the core went into
  reset meanwhile, because a core reset clears the held response.

Union unit
~~~~~~~~~~

Records pass from a queue of six into a window of six, and the oldest
record of the window whose sides are both resolved moves to the head,
where it is decided in the next cycle. The move is chosen from the side
registers' states, so it starts from flops. A record has a root side and a
label side, and a record whose root is its own
label uses only the root side. The valid and counted bits of a record are
looked up when it is pushed into the queue and travel with it, and every
decision and clear that lands while it waits updates them there. That keeps
the 1,024-way lookup off the path from the queue head into the window.

The arbiter's second record waits in a queue of three, with only the valid
bit of its root looked up. The head of that queue is decided at once (a
quick decision) when its root is its own label, that root is not valid and
no record in the intake queue's head, the window or either apply stage
holds it. It becomes a set of one record in a free or clean entry that was
picked a cycle ahead and that no side holds, and its descriptor goes out
through the second port of the descriptor writes. Any other record is
marked for the intake queue. The arbiter then leaves out its first grant
for a cycle, and the record is pushed in the next cycle through the same
port and flag lookup as a granted record (``hold_push``), so the intake
queue takes one push a cycle.

When
a record enters the window, each side is compared with the records ahead of
it and with the entries, and it starts in one of these states:

============ ==============================================================
State        Meaning
============ ==============================================================
fresh        the root is not seen before in the window
follow       a record ahead holds the same root; its decision gives the set
             root
done         the set root is known: the root is held in an entry, or it was
             in the record decided in the last cycle
need         the parent word must be read
============ ==============================================================

A side that needs its word asks for a read on its bank (root bits 1 and 0).
Each bank takes one access a cycle, and the union unit chooses it a cycle
ahead: the read of the oldest side that asks, a link or a cleaning. The
choice is held in registers next to the parent store, which drive the bank
in the next cycle, and the data come back a cycle after that. A side that
enters the window needing its word takes a bank that no side of the window
wants in its entry cycle already. A link sends the side on to its parent's
node, and the parent's read is chosen in the same cycle on a bank that no
side wants, unless an entry holds the parent. The side looks the node up in
the entries a cycle later, which ends the find if the decision of that
cycle made an entry for it, and otherwise asks for the read if it has not
been chosen yet. A set word leaves the side done with that word's
parity, boundary and size. A decided side that followed links leaves its
root linked straight to the new set root, written only into spare room
of the link ring, so that later finds from that root take one hop. A record
therefore reaches the head with one read when it entered the window at
least three cycles earlier, and with two when it entered five cycles
earlier, as long as the banks it needs are free.

The finds run ahead of decisions that change the sets, so every decision
tells the sides in the window what it did. A decision joins its two set
roots under the smaller one, and every side whose node is one of them, or
whose root follows the decided record, becomes done with that parent. So a
find that started before another union never keeps a set root that the
union relinked, which is the case of two unions in flight in the second
review of the design review document. A record passes only records with
other roots: a side whose root is held by a record ahead follows it and is
not ready before that record is decided, and the counted bit of a root
therefore still goes with its first record.

Each decision also makes its record the head of the joined set's member
tree. The heads of the two sets it joined (the newest records of their set
words) become the record's children in its descriptor, the lower-ranked
first. A tree's rank is the larger of its children's, one more when both
are equal, so a tree of rank ``k`` holds at least ``2^k`` records, and
taking the lower-ranked child first keeps a walk's stack to one entry a
rank, at most nine for a window of 512 records.

Every read also looks up the entries and the link rings, and a hit replaces
the read data, so a word not yet in the store is never used. The lookup is
made against the entries and rings of the cycle in which the store is read
and registered, which keeps it off the read grant and off the read data.
Until the data come back, an entry or a ring changes for the node that was
read only through the decisions since the read was chosen, which have
already told the side, or through the reuse of a clean entry, whose word is
handed to the side anyway. The entries that the last decision wrote are
left out of the lookup for that reason. A link of that node cannot drain
meanwhile, because the read holds its bank.

Set words are summed in fourteen write-back entries. The decision picks the
parent's entry (its own, the child's, or a free or clean one in round-robin
order), and the sum is added a cycle later. The decision also takes both
set words, from the entries or from the sides, so that the sum starts from
flops, and an entry that the previous sum writes in that cycle passes its
new word straight on. When a clean entry is reused,
its set word is handed to every side that holds its root, because such a
side relied on the entry for its data. A dirty entry is cleaned, that is
written to the store, on any bank that no read wants. A decision needs a
spare entry and waits unless four were spare in the last cycle, because it
may hit two entries itself and a cycle turns at most one entry dirty.

Links wait in a ring of four per bank and drain on any cycle in which
their bank is not read. A full ring, or fewer than five spare entries,
holds reads back on the bank that the link or the next cleaning needs.
A drain or cleaning that the emitter takes the bank from is chosen again,
and its link or entry stays in place until it is written. A drain on a
bank held against the emitter cannot lose it, so its place in the ring
counts as free already, and an entry cleaned in a cycle counts as spare.
Every link is written, also that of a fresh root that no find looks up
again, because emission takes a used root whose word is a set word for a
set root.

The busy flags that tell the epoch control whether a half still holds work
are registered, because the emitter's launch decision hangs off them. A
record pushed in a cycle counts at once, so the flags cover everything the
unit holds in the next cycle, and a link or cleaning written to the store in
a cycle no longer counts. A half is therefore released one cycle after its
last write.

At 25 sites and 266 records a window, a window in which 20% of the runs
join an earlier cluster takes about 133 reads, 126 link and shortening
writes and 234 cleaning writes, 493 of the 1,067 bank cycles of a scaled
window, and at 60% 250 reads, 220 writes and 96 cleanings, 566 bank
cycles. The union unit then waits 4 to 16 cycles a window for a ready
record, mostly at the end of a window (specification, Throughput).
