Cluster merge unit: function
=============================

This is the function of the unit, exact enough for the reference model
(``model/``) and the RTL to agree word for word. Ports and registers are in
the interface document. The structure (tiles, top, pipeline) is in the
specification.

Sites, runs and joins
---------------------

Each cut has ``SITES`` sites, numbered 0 to ``SITES-1`` from west to east.
Site ``s`` has one boundary vertex on each side (north and south) and one edge
through the cut between them, made of a north half-edge and a south
half-edge.

A run is one descriptor. On its side it owns the sites ``vfirst..vlast``. Its
half-edge at site ``s`` is grown when ``gfirst <= s <= glast``. Runs of one
side never share a site.

Site ``s`` is joined when both sides own it and both half-edges at ``s`` are
grown. A joined site joins its north run and its south run.

Groups
------

The runs of one tile and the joins between them form a graph. A group is one
connected component of it. A run with no joined site is a group of its own.

Because runs are intervals, two joined sites ``a < b`` with no joined site
between them are in one group exactly when one north run owns both or one
south run owns both. Groups are therefore contiguous in site order, and a
segmented scan over the sites finds them.

Each group has:

* ``label``: the smallest root among its runs;
* ``parity``: the XOR of its runs' parities, each run counted once;
* ``boundary``: the OR of its runs' boundary flags;
* ``cross``: the OR of its runs' cross flags.

A group needs regrowth when ``(parity = 1 and boundary = 0) or cross = 1``.
A group with a cross member regrows because only the top knows the parity of
the whole set.

Rounds
------

When both sides of a tile have closed a window, the tile runs rounds on it.
A round finds the groups of the current grown state and then, in its last
cycle, may regrow:

* A regrow takes every run of every group that needs regrowth, and grows its
  half-edge at every site of its vertex span. A run that gained at least one
  half-edge this way is marked regrown.
* The regrow is skipped when the window has already had ``MAX_ROUNDS``
  regrows.

The rounds end after the first round whose regrow added no half-edge: nothing
needed regrowth, the cap was reached, or every run that needed it was already
fully grown. The groups of that last round are the window's groups. A window
therefore has at most ``MAX_ROUNDS + 1`` rounds, each nine cycles.

Example. North run A (root 3, odd) owns sites 5 to 8 with nothing grown, and
south run B (root 9, odd) owns sites 7 to 10 with nothing grown. Round 1
finds no join, so A and B are groups of their own, both odd, and both
regrow. Round 2 finds sites 7 and 8 joined: one group, label 3, even. Its
regrow adds nothing, so round 2 is the last. The window exports two records
with label 3, both marked regrown.

Member records
--------------

After the last round the tile exports one record per run, joined or not, in
an order that is free. A record carries the run's root, its group's label,
the run's own parity, size, boundary and cross flags, its side, its grown span
as received and its regrown span (its vertex span if regrown, else empty).
After the window's last record the tile sends an end-of-window marker with the
window's root bit 9.

Sets at the top
---------------

The top joins the records of all eight tiles of one window. A record with
root ``r`` and label ``g`` makes ``r`` and ``g`` one set. Sets are the
connected components of all such pairs over the window. Each set has:

* ``set_root``: the smallest root in it;
* ``parity``: the XOR of the parities of its distinct roots;
* ``size``: the saturating sum of the sizes of its distinct roots;
* ``boundary``: the OR of the boundary flags of its distinct roots.

A root is counted once however many records carry it, which is why every run
of a multi-run cluster carries the same parity and size.

A set is emitted when its parity is 0 or its boundary flag is 1. Every record
of an emitted set gives one result word. A withheld set adds one to
``ODD_SETS``.

Example. Cluster 5 (cross, parity 1, size 4) is joined with cluster 2 (parity
0, size 3) at cut 2 and with cluster 8 (parity 0, size 6, boundary) at cut 3.
The records (5, 2), (2, 2) from tile 2 and (5, 5), (8, 5) from tile 3 make one
set {2, 5, 8} with set root 2, parity 1, size 13 and boundary 1. It is emitted
as four words, because it touches the boundary.

Windows at the top
------------------

The top keeps two epochs, one per value of root bit 9. Records of a window
are merged while the window before it is emitted. A window is emitted once
all eight tiles have sent its end marker and all its records are merged.
Records of epoch ``e`` wait while the emitter is still reading the used
roots of the previous window of epoch ``e``.
