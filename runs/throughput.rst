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

============================ ========== ========== ==================
Run (cycles per window)      edd088d    0a7d97e    6c62f79
============================ ========== ========== ==================
power_virus                  153        114        95 (25 sites)
throughput                   1040       764        586 (bound 267)
============================ ========== ========== ==================

The throughput case is still missed by a factor of 2.2. About 51 records a
window still take the find path, and the emitter alone needs 385 to 495
cycles for a 256-record window. Reaching the bound needs both the union unit
and the emitter to take one record a cycle with almost no stall; the
candidates are one-hop path compression, an emitter that answers from the
write-back entries, and an emitter that walks two arrivals a cycle (each
store has two banks per epoch). The miss is listed in signoff/pending with its
figure.
