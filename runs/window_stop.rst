Stopping intake inside a window
===============================

The BIST sequence of the integration notes writes ``CTRL`` = 0x40 and then
reads ``STATUS`` until ``IDLE`` is 1. Software cannot see window
boundaries, so that write lands inside a window at some cut. Each tile's
intake registered ``desc_ready`` as ``!reset & run & ...``, so ``RUN`` = 0
lowered ready at once whatever the side's window state. A side that had
taken part of a window, or had not yet begun one that other cuts had
begun, could never close it. The tile never ran its rounds, the top never
got all eight end markers, and ``IDLE`` stayed 0 until ``CTRL`` = 0x41 was
written again.

Test
----

The bench's ``test=bist`` run now stops intake twice before its BIST
sequence, each time after both resets. In the first case cut 3 north takes
one descriptor of window 0, offers nothing for 50 cycles, and ``CTRL`` =
0x40 is written; then it offers the rest. In the second case every side but
cut 5 south has sent window 1 whole when ``RUN`` falls, cut 5 south must
still take it, and no side may take a descriptor of window 2 while ``RUN``
is 0. ``tests/sites16/run.sh`` runs the same at 16 sites. On the RTL of
commit c4e9e69 (bench of commit 182b0db)::

    ERROR: 13918.7 ns: RUN = 0 inside a window: STATUS.IDLE still 0 after 150 reads
    ERROR: 14019.5 ns: cut 3 north: 1 of 4 descriptors of window 0 taken, ready 0
    ERROR: 16019.5 ns: result stream incomplete after 2000 cycles
    ERROR: 16108.7 ns: RUN = 0 inside a window: BIST start refused
    ERROR: 17449.5 ns: cut 5 south: 0 of 5 descriptors of window 1 taken after RUN = 0, ready 0

The 16-site run failed with the same five lines (cut 5 south 0 of 3).

Fix
---

Letting ready stay up on a side whose window has started would not cover a
side that has not begun the window yet, so the stop point is decided for
the whole unit (commit 1f8a8a7). Each side counts the windows begun at its
port, the tile reports the later side's count, and the top keeps the
unit's count and sends it back to every tile. With ``RUN`` low a side keeps
taking descriptors while it is inside a window or behind the unit's count
(microarchitecture, Stopping at a window boundary). The counts are 7 bits,
because a side can lead another by up to 41 windows when the export queue
holds end markers of empty windows; an assertion in the intake holds the
lag to that bound, and it fired when the bound was cut to 20 in a scratch
copy. A scratch bench that stopped intake 12 times at random in traffic,
after a root error, with a 40-window lead and with a side that sends only
an empty descriptor saw ``IDLE`` rise every time, each side take exactly
the windows begun somewhere, and nothing later; on the old RTL ``IDLE``
stayed 0.

After the fix, on commit 2c2f598, ``test=bist`` passes at 25 sites
(``signoff run signoff/cmu.toml --only design,bench``) and at 16 sites
(``tests/sites16/run.sh``). The tile gained 14 ports on its south edge and
190 cells at synthesis (23,063 to 23,253, 32 flops).

The tile's descriptor budget
----------------------------

The tile's SDC held the descriptor inputs and ready outputs to 420 ps
outside, 10 ps more than the specification's 430 ps (Timing budgets), and
its sign-off configuration held 0.42 ns. Both now give 430 ps (commit
bf02642), so the tile's own sign-off proves its 540 ps share and leaves the
top's route its 30 ps.
