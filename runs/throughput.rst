Sustained rate on the RTL
=========================

The testbench measures the cycles per window between the acceptance of the
first descriptor of window 10 and of the last window at cut 0 north. Two runs
print it: ``test=power_virus`` (56 runs a window, every tile four regrows),
whose figure the locked goal scales to 24 sites, and ``test=throughput``
(exactly 256 runs a window, 32 per cut, about 15% of the clusters shared
between cuts or with several runs), which checks the bound of the
specification, 256 x ``SITES`` / 24 cycles.

The first RTL (commit edd088d) gave::

    FIGURE window_cycles 153
    ERROR: 26858.7 ns: 1040 cycles per window, more than 256

Counters in a debug copy of the bench showed the union unit's queue full
most of the time. About 105 records a window took the find path at about 7
cycles each, mostly records whose root was already valid and whose set-root
word had left the write-back entries, because each cut's entry is replaced
by that cut's next record. The emitter was busy 555 to 700 cycles a window
with about 125 hops of 3 cycles.

Two rounds of changes followed. The find path stopped waiting for unrelated
writes to drain, and the emitter starts each find at the member's group
label, which is usually the set root (commit 0a7d97e). Then a record reads
its label's parent word ahead while it waits at the head of the queue, so a
record whose valid side is a set root in the store merges in one cycle
(commit 6c62f79).

============================ ========== ========== ========== ========== ==========
Run (cycles per window)      edd088d    0a7d97e    6c62f79    read-ahead find
                                                              kept       window
============================ ========== ========== ========== ========== ==========
power_virus                  153        114        95         96         62
throughput                   1040       764        586        554        267
============================ ========== ========== ========== ========== ==========

The power-virus figures from 6c62f79 on are at 25 sites, and the
throughput bound is 267 cycles.

With the tiles unchanged the same run later measured 644 cycles, and a
debug copy of the bench then counted the cycles each record spends in the
union unit's decide stage. They added up to 626 cycles a window: 154
records at 1.1 cycles, 57 records read ahead at 2.1 cycles and 45 records on
the find path at 7.5 cycles. Two costs were plain waste. A find-path record
first read again the words that had already been read ahead for it, and a
word read for the queue head was dropped whenever the record ahead of it
did not finish in that cycle. The find path now starts from the words read
ahead (the root's step in the cycle that sends the record there), and the
head keeps its word, updated by later writes, until it moves on::

    FIGURE throughput_window_cycles 554
    ERROR: 15408.7 ns: 554 cycles per window, more than 267

The decide stage now takes 534 cycles a window (1.8 cycles for a record
read ahead, 5.9 on the find path), and the other eleven runs still pass.
The case is still missed by a factor of 2.1, and the emitter (357 to 645
cycles a window, about 59 hops) is now nearly as slow as the union unit,
so neither change alone can reach the bound. Counters on the recorded
record streams give the sizes for the next structure. A table of 32 nodes
that maps each linked root and each relinked set root to its current set
root would leave about 0.5 records a window that still need a hop, and
about 5 records a window touch a set that one of the two records ahead
of them is changing. The emitter needs a second parent read for about 59
members a window whatever its cache, because a cache of the last 16 set
roots would catch only half of them, so it has to walk two members a cycle.
The miss is listed in signoff/pending with its figure.

A further structure was tried and not adopted. A 32-entry table in flops
mapped every root linked in the window to its current set root, looked up
when a record is queued, and the emitter got a second read lane with six
hop slots and a six-word output queue. The bench passed the other eleven
runs with it and measured::

    FIGURE throughput_window_cycles 469
    FIGURE window_cycles 82

========================== ============== ==============
Figure                     committed      set-root table
========================== ============== ==============
throughput (cycles)        554            469
power_virus (cycles)       96             82
top cells at synthesis     32,434         41,972
union unit worst path      990 ps         1,057 ps
========================== ============== ==============

The unit timing is Yosys against the SS LVT libraries with buffering only,
at a 1,000 ps clock, so it is a first look and not a placed figure. The
table cost 29% more cells and a 65 ps setup miss for a rate still 1.8
times the bound, so the committed RTL keeps the simpler union unit. The
decide stage then set the figure (about 465 cycles a window), because a
record read ahead still costs two cycles when its word leaves in the cycle
it moves. Meeting the bound needs the read-ahead at least two records ahead
of decide, with forwarding.

The find window
---------------

Counters on the committed RTL showed where the 554 cycles went: the decide
stage took 534 cycles a window and the emitter 357 to 645, so both had to
change. The union unit now decides the head of a window of six records,
whose sides read their parent words and follow links while they wait. Each
decision tells the sides behind it which set roots it joined, and a reused
entry hands its set word to the sides that hold its root. Writes are taken
off the decision: set words are summed in sixteen entries that are cleaned
into the store on free bank cycles, and links wait in a ring of four per
bank pair. The emitter reads two descriptors a cycle into a window of ten
members, which resolve their labels on both parent banks of the epoch and
leave the head two a cycle, with at most one word. A fresh root without the
cross flag no longer writes its link, which cut the link writes from 95 to
31 a window.

Trials on the way showed that the parent store sets the limit. A window of
256 records costs about 139 reads, 31 links and 243 cleanings on the two
banks of its epoch. With a window of eight records, a write queue of eight
entries a bank pair in front of eight set-word entries measured 264 cycles,
and one of twelve 261, but the queues alone took about a thousand flops, so
the entries themselves now hold the pending writes. A window of six with
eight such entries measured 279 cycles and with sixteen 267.
The debug bench counted, per window, 1 to 29 cycles in which the head waited
(10 on average) and 200 to 271 cycles of emission::

    FIGURE throughput_window_cycles 267
    FIGURE window_cycles 62

All twelve runs of the bench pass on the RTL. Coverage measured 100% of
lines and branches, and the mutant check caught 26 of 30 and 19 of 20. Two
of the surviving mutants are in the union unit: a stuck bit of the
round-robin mark, which changes only which clean entry is reused, and a
read that hits an entry and then takes the store word instead, which the
decision overrides with the entry's data.

========================== ============== ============== ==============
Figure                     committed      set-root table find window
========================== ============== ============== ==============
throughput (cycles)        554            469            267
power_virus (cycles)       96             82             62
top cells at synthesis     32,434         41,972         44,369
union unit worst path      990 ps         1,057 ps       909 ps
emitter worst path         not recorded   not recorded   745 ps
========================== ============== ============== ==============

The unit figures are Yosys against the SS LVT libraries and OpenROAD's
buffering at a 1,000 ps clock, with the read data arriving at 400 ps and
150 ps kept before the SRAM pins. The union unit's worst path runs from the
queue head through the valid-bit lookup into a new side's state, 59 ps over
the 850 ps wanted before placement, and read data reach the side flops
434 ps after they arrive. The rate is met with no margin, at 37% more cells
than the committed top and within 1,000 cells of the size check's bound of
45,000. Both of these are open.

The top was then synthesized and placed on this RTL with the committed
scripts and the 25-site tile's views: 44,369 cells, and setup at SS of
-441.4 ps after global placement and -253.3 ps (TNS -1.63 ns) after
placement, against +3.2 ps for the committed RTL in the same flow. That is
five times the 50 ps allowed at placement.

Placed timing of the find window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run was ``make LEVEL=cmu TILE_VIEWS=... place`` with the tile views of
the main build, and the paths were read with ``report_checks`` on
3_place.odb. One endpoint failed badly and about 200 more were within 20 ps
of failing::

    -253.3 granted_valid -> (epoch launch flop)
     -47.4 granted_valid -> u_epoch.oldest
     -36.3 u_union.queue[0].root -> u_union.side[1] (node)
     -30.4 u_union.queue[0].label -> u_union.side[0] (node)
       3.9 u_union.apply_root_index -> u_union.entry_data

The first two run from the granted record through the epoch control's
launch decision, whose merge-busy input was the union unit's OR over every
slot, queue entry, dirty entry and link. That cone spread the launch logic
across the union unit. The next group ran from the queue head through the
1,024-way valid-bit lookup into the new sides' states, and the apply stage
selected an entry's set word and summed it in the same cycle. We changed
four things in the union unit, none of which moves a decision by a cycle:

* The busy flags are registered, with a record pushed in the cycle counted
  at once.
* The valid and counted bits are looked up when a record is pushed into the
  queue and kept with it, updated by every set and clear while it waits.
* A read checks the entries and link rings in the cycle its data come back
  rather than behind the read grant.
* The decision takes both set words, forwarding the word that the apply
  stage writes in that cycle, so the sum starts from flops. The round-robin
  victim and the cleaning pick use a prefix OR instead of a carry chain.

The first two alone placed at -16.6 ps (TNS -0.25 ns), with the apply stage
then binding. With all four the top placed at -25.4 ps with a single
failing endpoint, the granted record's path into the epoch control::

    -25.4 granted_valid -> (epoch launch flop)
      1.4 core_reset_n -> u_union.entry_data
      1.5 granted_record -> u_union.queue[0]
      4.1 u_union.side[0] (node) -> u_union.apply_label_data

That path is 942 ps, of which about 500 ps are placement buffers on the
granted valid bit and its route to the epoch control. It lies in the top
and the epoch control and is left open. The bench gave the same figures as
before, and the debug bench the same counts per window, so the retiming
moved no decision.

========================== ============== ============== ==============
Figure                     find window    busy, flags    retimed
========================== ============== ============== ==============
throughput (cycles)        267            267            267
power_virus (cycles)       62             62             62
top cells at synthesis     44,369         44,657         44,476
setup at SS, global place  -441.4 ps      -419.6 ps      -180.2 ps
setup at SS, placed        -253.3 ps      -16.6 ps       -25.4 ps
TNS at SS, placed          -1.63 ns       -0.25 ns       -0.03 ns
union unit worst path      909 ps         919 ps         761 ps
========================== ============== ============== ==============

The unit figure is Yosys and OpenROAD's buffering at a 1,000 ps clock as
above. In the retimed union unit read data reach the side flops 396 ps after
they arrive, and the parent address leaves at 685 ps. The emitter is
unchanged (745 ps). The size is 107 cells over the find window's, because
the queued flags need four root comparators per queue entry. Routing, clock
tree and hold were not run on this RTL.

All twelve bench runs pass on the retimed RTL. Coverage measured 100% of
lines and branches, and the mutant check caught 27 of 30 and 19 of 20. The
one survivor in the union unit holds an entry's valid bit at 1 where the
cleaning picks dirty entries, which changes nothing because an entry is
dirty only while it is valid.

One run a cycle, whatever the make-up
-------------------------------------

A window's runs scale with the sites as its time does, so the rate is one
run a cycle: 266 runs in 266.67 cycles at 25 sites, whatever the make-up
of the window (specification, Throughput). The bench's throughput windows
now hold 266 runs, and a second sustained run (spanning windows) holds
266 runs a window of which 64% lie in clusters of several runs at cuts
drawn at random. On the RTL of commit c4e9e69 (bench of commit 182b0db)::

    FIGURE throughput_window_cycles 277
    ERROR: 8958.7 ns: throughput: 277 cycles per window, more than 267
    FIGURE spanning_window_cycles 430
    ERROR: 21588.7 ns: spanning: 430 cycles per window, more than 267

and at 16 sites (``tests/sites16/run.sh``) 181 and 260 cycles against 171.

A scratch generator (not committed) measured windows in which each run
joins a cluster drawn earlier with a given chance. Counters in a debug copy
of the RTL found three causes. Emission set the period: every member
followed the parent words from its group label to its set root, and with
links never shortened the chains grew with the sets (465 to 687 parent
reads a window at 40% joins, against 533 bank cycles). The union unit's
head waited for finds (13 cycles a window at 20% joins, 62 at 40%). And
about five cycles a window were lost even with no multi-run cluster,
because the arbiter mixed the next window's records into the current one,
so that the current window's emission ended later and the window after
next waited at the link heads.

The rework (commits 94b2067 to d9b2bfa) writes each record's descriptor at
its decision with the set root it had then, so that emission starts its
find there; keeps a table of four resolved finds in the emitter, where
every member waiting at a node takes that node's read; relinks roots that
took hops straight to the new set root; lets a side that follows a link
check the entries for its new node instead of reading it; queues the run
fields beside the union unit rather than through its window; and grants
the oldest merging window first. Cycles a window at the result port on the
scratch mixes (19 windows measured of 24):

================================== ========== ========== ==========
Mix                                bound      c4e9e69    d9b2bfa
================================== ========== ========== ==========
no joins, 171 runs, 16 sites       170.67     175.4      171.2
no joins, 266 runs, 25 sites       266.67     270.2      265.8
8% joins, 266 runs, 25 sites       266.67     280.3      268.8
20% joins, 266 runs, 25 sites      266.67     301.2      279.1
40% joins, 266 runs, 25 sites      266.67     465.9      313.9
60% joins, 266 runs, 25 sites      266.67     555.6      320.0
40% joins, 170 runs, 16 sites      170.67     256.0      191.4
================================== ========== ========== ==========

Two larger structures were tried and dropped for timing: a union window of
eight records with twenty entries (271.3, 301.9 and 300.7 cycles at 20, 40
and 60% joins, but placed at -341.6 ps with 53,298 cells at synthesis),
and an emitter window of sixteen members (4,900 cells for 8 cycles at 40%).

On the committed bench, merged with the unit-wide stop (commit b89be78),
the spanning windows went from 430 to 310 cycles, and at 16 sites from 260
to 189. The throughput windows stayed at 277 cycles (179 at 16 sites):
they are limited by something that the scratch mixes do not show, and the
merge commit's message, which gave 266 cycles, quoted the old bench's
256-run case. The top with this RTL has 50,244 cells at synthesis
(44,592 before) and placed at -184.2 ps at SS (TNS -172.4 ns), against
+1.7 ps for the RTL of c4e9e69 in the same flow, on tile views of a placed
tile. The worst path runs from ``u_union.hop_node`` through the entry
lookup, the read request and its grant to the parent-store address; the
next from the union unit's busy flags to ``top_idle`` through about 600 ps
of placement buffers, and from the window head to the entries' roots. The
rate is therefore still missed on every mix that the bench measures, and
the top has not been laid out on this RTL.

What is left, from the bank counts at 266 runs and 25 sites: merging
needs 465 bank cycles of 533 at 20% joins and 548 at 60%, so finds at the
head wait 8 to 48 cycles a window; the emitter is busy 273 to 277 cycles
a window at 40 to 60% joins; and with two epochs, merging, its start
latency and emission of one window must fit in two periods, which leaves
only about seven cycles when nearly every set is sent. Closing it needs
per-set member lists written at the decision, so that emission reads one
parent word per set, a third epoch or a result buffer, so that a window
can start merging before the window two back has been emitted, and a
parent word wide enough to link by rank while keeping the smallest root,
which bounds the finds.

The arbiter's order
~~~~~~~~~~~~~~~~~~~

Counters in a debug copy of the bench on the throughput windows of commit
b89be78 showed the union unit never empty: each window it made its 266
decisions and stalled about 10 cycles, 6 waiting for a find at its head
and 4 for a spare entry. The records had all entered at the sixth place of
the window, and 71 of 81 head waits and every spare wait fell on records
from the 128th on. With round robin, a tile's south runs, whose labels
point at its north roots, reached the union unit about 8 x 17 decisions
after the north runs, when those set words had left the entries. The
links always had records waiting, the tiles took 73 cycles a window, and
emission about 198. The case is heavier than the scratch 8% mix: 43 runs a
window reuse an earlier root (16%) against 22, and 126 sets against 160.

Granting the lowest cut first in place of round robin (commit 5a72de0,
merged in 756afd2) drains the tiles about two at a time, and the stalls
fell to about 2 a window:

=============================== ========== ==========
Run                             b89be78    756afd2
=============================== ========== ==========
bench, throughput windows       277        267
bench, spanning windows         310        314
16 sites, throughput windows    179        172
16 sites, spanning windows      189        193
64 throughput windows, debug    277        268
64 spanning windows, debug      319        318
=============================== ========== ==========

The bench's figure counts 13 windows from cut 0's first descriptor, and
with the fixed order cut 0 runs ahead of cut 7 by about 230 cycles, a
steady lag, so the bench reads 267 where 64 windows give 268 against the
266.67 allowed. The rate is still missed by about 1.3 cycles a window on
the throughput windows (1.6 head waits and 0.3 spare waits a window
remain) and by far more on the spanning windows.

Measuring at the result port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained runs timed only intake at cut 0 north, which with the fixed
grant order runs ahead of the other cuts by a steady lag. The bench now
also times the last word of each window at the result port and reports
the larger figure. On the RTL of 756afd2 (bench of commit 660ce59 plus
this change, ``signoff run signoff/cmu.toml --only design,bench``)::

    window timing from window 10: 267 cycles a window at intake, 270 at the result port
    FIGURE throughput_window_cycles 270
    window timing from window 10: 314 cycles a window at intake, 301 at the result port
    FIGURE spanning_window_cycles 314
    window timing from window 10: 62 cycles a window at intake, 63 at the result port
    FIGURE window_cycles 63

At 16 sites (``tests/sites16/run.sh``) the figures stay 172 and 193.

A third sustained run, the dense windows, has 60% of the runs join an
earlier cluster (85% of runs in clusters of several runs, ``spanning_case``
with ``join=0.6`` in model/cases.py). On the same RTL it reads 317 cycles a
window (312 at the result port), and 206 at 16 sites.

Decisions out of order and member trees
---------------------------------------

We measured the top of commit 660ce59 on scratch mixes that are not
committed: windows of 266 runs at 25 sites and 170 at 16 sites in which
each run joins a cluster drawn earlier with a chance of 0, 20, 40 or 60%
(never a cluster with a run on the other side of the same cut or a
touching run on the same side), and the bench's own throughput and
spanning generators run on for 75 windows. Each mix ran as
``test=throughput`` on a build of the bench, with the cycles a window
counted from window 10 to 74, that is over 64 windows. Counters bound into
a debug copy gave, per window:

============== ======= ====== ====== ====== ===== ===== ======== ======= =====
Mix            Period  Head   Spare  Epoch  Reads Links Cleaning Emitter Words
                       waits  waits  waits                       busy
============== ======= ====== ====== ====== ===== ===== ======== ======= =====
throughput     268.1   1.6    0.3    0.0    106   53    229      200     180
20% joins      276.5   7.0    2.9    0.0    135   68    232      217     202
40% joins      308.4   33.0   3.6    4.4    203   133   176      276     242
60% joins      319.5   49.4   0.2    1.4    271   169   93       279     261
spanning       312.1   32.6   3.4    8.3    204   132   176      280     240
============== ======= ====== ====== ====== ===== ===== ======== ======= =====

Epoch waits are cycles in which the union unit was empty while a link held
a record of an epoch still being emitted. The union unit made its 266
decisions a window, so the period is those plus the head's waits and, at
40% joins and more, the epoch waits. At 60% joins the merge took all 533
bank cycles of its two banks. On the 40% and 60% mixes we also sorted the
head's waits by the state of its sides: of 4,500 waiting cycles, 176 had a
side that still asked for its bank, about 1,900 a side whose read was in
flight and about 2,400 a side that had just followed a link. The head
therefore waited for the length of its own finds, while the records
behind it were mostly ready.

Four steps followed:

* The emitter's queue of result words holds sixteen words instead of four
  (commit 4a1764d), so that a window is done up to sixteen port cycles
  before its last word leaves.
* The union unit decides out of arrival order (commit 1b1a209). A head
  register is refilled from the oldest ready record of the window of six,
  so a record whose find is running lets the others pass. Records that
  share a root still keep their order. The run fields are found by a
  number that travels with the record, and the arbiter waits while the
  next places of their queue are held.
* Emission walks per-set member trees (commit aa5ec43). Each decision
  writes the heads of the sets it joins into its descriptor, and each set
  word keeps its head and a rank. The emitter reads every root that the
  window used once, counts the withheld sets and walks each emitted set
  from its head, two sets at a time, with one descriptor read a word and
  no finds. The parent store spreads each epoch over all four banks, and
  the union unit reads, links and cleans per bank, so the merge has twice
  the bank cycles. Every link is now written, because emission takes a
  used root's word as it finds it.
* The root scan looks at sixteen roots at a time instead of a whole lane,
  and the emitter reads only banks for which no side of the union unit
  asks (commit c5d80b5).

Cycles a window over 64 windows:

============================= ======== ======== ======== ======== ======== ========
Mix                           Bound    660ce59  4a1764d  1b1a209  aa5ec43  c5d80b5
============================= ======== ======== ======== ======== ======== ========
throughput, 25 sites          266.67   267.70   267.14   266.12   266.52   266.47
no joins, 25 sites            266.67   265.34   265.25   265.25   265.45   265.53
20% joins, 25 sites           266.67   276.70   275.73   272.36   272.30   272.66
40% joins, 25 sites           266.67   313.02   308.44   300.56   283.30   284.30
60% joins, 25 sites           266.67   319.00   317.55   303.88   282.41   281.92
spanning, 25 sites            266.67   311.64   309.03   300.22   280.11   280.12
throughput, 16 sites          170.67   171.44   170.91   170.25   170.47   170.36
no joins, 16 sites            170.67   170.39   169.89   169.91   170.28   170.47
20% joins, 16 sites           170.67   177.53   175.58   173.89   174.92   175.84
40% joins, 16 sites           170.67   193.72   188.94   183.72   176.78   177.28
60% joins, 16 sites           170.67   202.66   199.28   191.42   182.06   182.17
spanning, 16 sites            170.67   191.22   187.36   184.05   177.03   177.47
============================= ======== ======== ======== ======== ======== ========

The bench (``signoff run signoff/cmu.toml --only design,bench``) passed the
other eleven runs on every commit, and ``test=throughput`` failed on its
rate figures alone. At 16 sites (``tests/sites16/run.sh``) ``test=bist``
passed on every commit:

=============================== ======== ======== ======== ======== ========
Bench figure                    660ce59  4a1764d  1b1a209  aa5ec43  c5d80b5
=============================== ======== ======== ======== ======== ========
throughput windows, 25 sites    267      267      266      266      266
spanning windows, 25 sites      314      307      302      281      280
throughput windows, 16 sites    172      171      171      171      172
spanning windows, 16 sites      193      189      184      179      177
=============================== ======== ======== ======== ======== ========

The bench counts 13 windows from cut 0's first descriptor, so its figure
for the throughput windows at 16 sites reads 172 on c5d80b5 where 64
windows give 170.36. The counters on aa5ec43 (the union unit as on
c5d80b5) gave, per window:

============== ======= ====== ====== ====== ===== ===== ======== ======= =====
Mix            Period  Head   Spare  Epoch  Reads Links Cleaning Emitter Words
                       empty  waits  waits                       busy
============== ======= ====== ====== ====== ===== ===== ======== ======= =====
throughput     267.0   0.2    0.4    0.1    102   119   231      199     180
20% joins      271.7   3.9    1.2    1.3    133   126   234      225     202
40% joins      279.1   12.4   0.3    3.9    199   180   183      250     242
60% joins      282.2   15.5   0.1    1.8    250   220   96       256     261
spanning       280.2   13.1   0.5    4.7    200   179   182      249     240
============== ======= ====== ====== ====== ===== ===== ======== ======= =====

Head empty counts the cycles in which no record of the window was ready,
epoch waits included. Of 2,043 such cycles on the 40% and 60% mixes, 1,656
had records in the window, mostly two or three, 231 had no record at any
link head and 108 were epoch waits. The window runs short at the end of a
window, when the next window's records wait for their epoch: with two
epochs the merge of a window, its start latency and its emission must fit
in two periods, and the emitter, busy 225 to 256 cycles a window, is now
close to the port's one word a cycle.

Two trials were not adopted. Spreading the parent store over four banks
with the old emitter lost 44 to 92 of the union unit's bank cycles a
window to the emitter's finds when the emitter went first (the 40% mix
rose from 313.02 to 334.14) and starved the emitter when the union unit
went first (401.73). A window of eight records behind the head changed
the figures by at most 1.6 cycles.

The first placement trial (next section) then read -275.5 ps on the path
from the union unit's requests through the emitter's choice of bank to the
parent address. Commit bf82295 registers the banks that the union unit's
sides asked for, and the emitter goes first on a bank that was free in the
last cycle, so a side that asks for it only then waits a cycle. That cost
0.1 to 3 cycles at 25 sites (266.61, 274.27, 286.80, 282.33 and 283.06
cycles on the throughput windows and the 20%, 40%, 60% and spanning mixes,
265.56 without joins), and the bench read 266 and 284, and 172 and 179 at
16 sites.

On c5d80b5 the rate is met on the throughput windows at both sizes over
64 windows and on the windows without joins, and missed by 6 to 18 cycles
a window at 25 sites and 5 to 12 at 16 sites on the mixes with joins. The
scratch mixes were not run at 16 sites on bf82295. What
is left is the two-epoch bound. A window of epoch ``e`` needs the parent
store only until the emitter has read its used roots, and the descriptor
store until its last member is read, so the next window of epoch ``e``
could start merging before the port has taken the words, with the
descriptors held in a ring of three windows (1,024 words hold three
windows of 266) and the set words found kept until they are walked.
Coverage, mutants, the gate-level runs and the unit timing of each unit
were not run, because the bench still fails. The placement trials are in
the next section.

Placement of the member trees
-----------------------------

The top of commit c5d80b5 was placed with ``make LEVEL=cmu
TILE_VIEWS=... place`` on the tile views of the main build, at four
threads. It synthesized to 58,881 cells of its own, and detailed placement
stopped on the committed floorplan: 180 repair buffers found no legal site
in the logic columns of 36 um (effective utilization 0.767). The same run
with columns of 44.688 um (20 sites more each, in a trial file that also
recomputes the die) placed, and ``report_checks`` on 3_place.odb at SS with
ideal clocks read -275.5 ps, TNS -214.75 ns::

    -275.5 decided_parent -> u_parent_ram3 addr_in   (a side's hop hit, the
                                                      read request, the
                                                      emitter's bank choice,
                                                      the union unit's drain)
    -268.9 -> u_emitter.candidate_word               (same requests)
    -265.6 -> u_emitter.cursor

Commit bf82295 takes the emitter's choice off the union unit's requests.
Placed the same way (58,856 cells at synthesis, 71,323 instances placed,
wider columns), it read -286.6 ps, TNS -365.63 ns::

    -286.6 decided_valid -> u_parent_ram0 addr_in    (the last decision's
                                                      entry write, a side's
                                                      hop hit, the read grant
                                                      over fourteen sides, the
                                                      drain and the address)
    -258.8 -> u_union.clean_pick
    -258.4 -> u_union.entry_dirty

The union unit's read issue now grants over fourteen sides on each of four
banks and chooses between a read, a link and a cleaning per bank, and that
path runs from the apply stage to the SRAM pins in one cycle. It is about
six times the -43.0 ps of the last trial on the in-order union unit
(record "Top placement and its timing"), so the RTL of this section is not
closable at 1 GHz as it stands. Registering the bank's choice of access,
or the hop hit ahead of the request, would be the next step. Clock tree,
routing and hold were not run, and the logic columns were widened only in
the trial file.

Three windows in the stores
---------------------------

On the RTL of bf82295 (merged in 6b89ae1) the scratch mixes gave, over 64
windows at 25 sites, 266.61 cycles a window on the throughput windows,
265.56 without joins, 274.27, 286.80 and 282.33 at 20, 40 and 60% joins and
283.06 on the spanning windows. The union unit ran out of records at the end
of each window, because a window of epoch ``e`` could start merging only
once the window two before it had put its last word into the output queue.
Two periods then had to hold a window's merge (about 300 cycles), its start
latency and its whole emission (225 to 256 cycles), about 560 cycles
against 533.

A window needs its half of the parent store and of the valid bits only
until the emitter has read its used roots, and its descriptors only until
its walks end. We changed three things (commit 5803ede):

* The emitter keeps the emitted sets that its scan finds in a ring of 32
  (head, size and boundary). The set root of a set's words comes from the
  head's descriptor, where the head's decision wrote it. The scan therefore
  runs ahead of the walks, and the half is released when it has read the
  last used root, not when the last word is queued.
* The arrival numbers of an epoch run on from window to window, so the
  window after next writes its descriptors beside those of the window still
  walked. A record waits at its link while its number would come within
  four of the walked window's first number. On the mixes that never
  happened, since two windows of 266 leave 242 numbers free at the start of
  the window after next.
* That window's descriptor writes share two banks with the walks. A write
  that meets a walk waits in a short queue of its bank pair, and a full
  queue takes its bank back from the walks with a registered flag.

Letting the write go first and holding the walk instead, with no queue,
raised the 60% mix from 282.33 to 336.86 cycles: a large set is walked by a
single walk at one word a cycle, so every held read cost a port cycle. A
queue of four did no better than two. The ring's depth mattered at 40%
joins: eight sets gave 286.95 (the scan waited for the walks, and the half
was released 222 cycles into the emission), sixteen 279.05, 32 274.19 and 64
273.67.

The first placement trial of 5803ede (below) found three of the new paths
among the failing ones, all through late signals: the walks' bank choice,
which hangs off the descriptor read data, decided which queued write went
and moved the queue (-189.0 ps) and selected the write data at the SRAM
pins; the set ring's fill count added the set taken by a walk and the sets
found in the same cycle (-117.7 ps); and the full flag of the descriptor
numbers was a second term beside the link heads' block (-205.7 ps at
``granted_record``). Commit 10d5825 offers every write from flops (the
oldest queued write, or else the one just registered, with a queue of
three), sends only the write enable through the walks' choice and takes a
sent write off the queue a cycle later. The set ring keeps a read count
and a write count, and its room flag is a cycle old with space for three
cycles of reads. The full flag is folded into the registered block of the
link heads, so it holds end markers as well. That cost up to 0.9 cycles a
window on the mixes.

Cycles a window over 64 windows, at cut 0's intake and, in brackets, at the
result port (``measure.sh`` on the scratch mixes):

============================= ======== ======== ================ ================
Mix                           Bound    bf82295  5803ede          10d5825
============================= ======== ======== ================ ================
throughput, 25 sites          266.67   266.61   265.89 (266.56)  265.88 (266.52)
no joins, 25 sites            266.67   265.56   265.17 (265.55)  265.20 (265.56)
20% joins, 25 sites           266.67   274.27   268.08 (267.38)  268.22 (267.55)
40% joins, 25 sites           266.67   286.80   274.19 (269.77)  274.47 (270.20)
60% joins, 25 sites           266.67   282.33   273.41 (273.38)  273.50 (273.56)
spanning, 25 sites            266.67   283.06   269.73 (269.20)  270.61 (270.11)
throughput, 16 sites          170.67   170.58   169.98 (170.36)  170.02 (170.39)
no joins, 16 sites            170.67   170.56   169.81 (170.00)  169.81 (170.00)
20% joins, 16 sites           170.67   176.31   171.95 (170.06)  172.06 (170.23)
40% joins, 16 sites           170.67   178.81   171.33 (171.78)  171.36 (171.84)
60% joins, 16 sites           170.67   182.48   174.25 (174.70)  174.98 (176.23)
spanning, 16 sites            170.67   178.77   170.89 (170.88)  171.03 (171.03)
============================= ======== ======== ================ ================

The bench (``signoff run signoff/cmu.toml --only design,bench``) passed the
other fifteen runs on both commits, and ``test=throughput`` failed on its
rate figures alone. At 16 sites (``tests/sites16/run.sh``) ``test=bist``
passed. On 10d5825 the bench printed::

    window timing from window 10: 266 cycles a window at intake, 269 at the result port
    FIGURE throughput_window_cycles 269
    window timing from window 10: 273 cycles a window at intake, 268 at the result port
    FIGURE spanning_window_cycles 273
    window timing from window 10: 274 cycles a window at intake, 275 at the result port
    FIGURE dense_window_cycles 275

=============================== ======== ======== ========
Bench figure                    bf82295  5803ede  10d5825
=============================== ======== ======== ========
throughput windows, 25 sites    268      269      269
spanning windows, 25 sites      284      270      273
dense windows, 25 sites         283      274      275
throughput windows, 16 sites    172      171      171
spanning windows, 16 sites      179      172      172
dense windows, 16 sites         183      175      176
=============================== ======== ======== ========

The bench times thirteen windows, so its figures move by a few cycles with
the make-up of the first and the last of them. The throughput windows read
269 at the result port, while over 64 windows they take 266.52 there. A
window's last word leaves about as many cycles after the end of its merge as
the window has words, and in the bench's case window 23 closed 199 cycles
after its emission started, window 10 after 174.

Counters bound into a debug copy on 10d5825 gave, per window at 25 sites
(windows 10 to 72):

============== ======= ======= ======== ===== ===== ======= ====== ======
Mix            Period  Release Emission Words Full  Filling Other  Taken
                                                            waits  back
============== ======= ======= ======== ===== ===== ======= ====== ======
throughput     266.4   170.8   178.0    180.1 0.0   0.0     0.0    0.0
no joins       265.7   174.8   183.7    187.2 0.0   0.0     0.0    0.1
20% joins      268.0   192.2   198.5    202.2 0.2   0.8     0.5    0.0
40% joins      270.7   149.1   238.2    241.5 1.9   2.0     0.6    4.4
60% joins      273.3   95.3    261.3    260.7 6.6   0.8     0.2    10.5
spanning       270.5   147.4   237.8    240.1 1.9   2.3     0.5    6.1
============== ======= ======= ======== ===== ===== ======= ====== ======

Period is the time between the ends of two emissions. Release and
emission count from the emitter's start, words are those sent at the port,
and taken back counts the cycles in which a full write queue held a bank
against the walks. Other waits are the cycles in which the head was ready
but waited for a spare entry or for room in a link ring. Full counts the cycles in which the union unit's window
of six held records and none was ready, and filling those in which it held
fewer and none was ready. The union unit makes its 266 decisions a window,
so the period is those and the cycles in which it waits. No record waited
for its descriptor number. What is left is the union unit's own finds: at
40 and 60% joins it waits 4 to 8 cycles a window, most of them with its
window full of records whose sides wait for a read or have just followed a
link, against the 0.67 cycles that the bound leaves. The
emitter's reads cost it little: over the first 40,000 cycles of the 40% and
60% mixes, in 767 cycles without a ready record, a bank that a waiting side
wanted was the emitter's 31 times. A union window of eight records behind the head, tried on 5803ede
and not kept, because it widens the read grant that the union unit's read
issue already fails on, gave 267.58, 273.17, 271.31 and 269.27 cycles on
the 20%, 40%, 60% and spanning mixes, so a deeper window alone does not
close the rate either. Granting the newer of the two merging windows first
on one cycle in four gave 273.88 and 274.12 at 40 and 60% joins and on
every other cycle 276.84 and 277.75, and a trial form without the
oldest-window preference 321.41 and 303.17.

Placement of the three-window RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both commits were placed with ``make LEVEL=cmu TILE_VIEWS=... place`` on
the committed floorplan (36.048 um logic columns) and the tile views of the
main build, at four threads in a trial file, and read with
``report_checks`` on 3_place.odb at SS with ideal clocks. Both fit the
columns at 79% utilization:

========= ============ ========== ========== ===============================
RTL       Cells at     Setup      TNS        Worst endpoints
          synthesis
========= ============ ========== ========== ===============================
bf82295   58,872       -266.8 ps  -125.9 ns  union unit's read issue
5803ede   62,556       -265.3 ps  -332.3 ns  reset to ``desc_write_data``
                                             (a 667 ps slew), then the union
                                             unit
10d5825   63,451       -266.1 ps  -425.4 ns  union unit's read issue
========= ============ ========== ========== ===============================

(The cells include the sixteen macros.) On 10d5825, 1,909 of the 3,000
worst endpoints are the union unit's, with -280.6 ns of slack among them.
The new paths read::

     -51.2 u_desc_ram3 rd_out -> u_desc_writes.sent[0]   (the walk's bank
                                                          choice to the
                                                          sent flag)
    -114.8 u_desc_ram3 rd_out -> u_desc_ram1 addr_in[4]  (the walk's next
                                                          member, as on
                                                          bf82295)
    -134.3 u_emitter.cursor -> u_emitter.cursor          (the root scan)

and the other failing endpoints outside the union unit are the reset's
distribution to registers across the region (``desc_write_data``,
``u_epoch.closed``, up to -209.7 ps), the link receivers (-210.8 ps), the
arbiter's grant (-210.5 ps) and the window count (-253.6 ps), none of them
changed here. The TNS grew mostly in the union unit (-184.2 ns on 5803ede, and
at least -280.6 ns on 10d5825, with the same union RTL), so it moves with the
placement of the region as much as with the new cells. We did not place
bf82295 again, so its TNS is the record's.

Coverage, mutants, the gate-level runs, the clock tree, routing and hold
were not run on this RTL, because the bench still fails on the rate.
