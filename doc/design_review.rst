Cluster merge unit: design review
=================================

The tables below list the faults found in the design before and during
its implementation. Each row gives a case that fails, its severity, the fix
(or the reason there is none) and the test or run that covers it. Tests are
testbench runs, named by their ``test=`` argument. Runs are named by their
make target.

The plan
--------

Ordinary operation:

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Labels kept per side split merged clusters. North A (sites 0 to 3),
       south B (3 to 6), north C (6 to 9) and south D (9 to 12) join at
       sites 3, 6 and 9, yet after five exchange levels A and the rest carry
       different labels. A U-shaped cluster with one vertex span also
       claimed sites it does not own.
     - high
     - One descriptor per contiguous run, and a segmented scan over joined
       sites in which two neighbouring joined sites are one group exactly
       when one run owns both. Five levels cover 32 sites. Runs of a U shape
       are joined at the top through their shared root.
     - test=directed (chain at cut 0, U shape at cut 1), test=random1,
       test=random2
   * - Early exit skipped the first regrow. Odd A (north) and odd B (south)
       both own site 7 with nothing grown. Round 1 finds no join, and the
       window ended with two odd clusters.
     - high
     - The rounds go on until a round's regrow adds no half-edge, with at
       most ``MAX_ROUNDS`` regrows.
     - test=directed (roots 3 and 9 at cut 2, one even set after round 2)
   * - Regrowth on local parity missed clusters that reach two cuts. Odd P,
       cross X and odd Q join over cuts 1 and 2. Each tile sees an even
       group, nothing regrows, and the set stays odd.
     - high
     - A group with a cross member regrows, because only the top knows the
       set's parity. A set still odd at the end is withheld and counted in
       ``ODD_SETS``.
     - test=directed (roots 50, 51 and 52 over cuts 1 and 2)
   * - Records and result words could not name what peeling needs. A and B
       join at site 4, and the result named only the new root.
     - high
     - One record per run, and one result word per member of an emitted set
       with set root, member root, cut, side, grown and regrown spans, set
       size and boundary.
     - every test, through the scoreboard's word-by-word comparison with
       the model
   * - Parent entries lived on into window ``w+2``. Root 0x005 linked under
       0x003 in window ``w`` was found again when ``w+2`` reused 0x005.
     - medium
     - Valid and counted bits per root in flops, one half per epoch,
       cleared when the epoch's first record is granted.
     - test=directed (roots 3, 5 and 7 reused two windows apart)

Limits, errors and mode changes:

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A side with no boundary cluster could not close its window. Every
       descriptor bit is in use, so an idle side sent nothing and the unit
       waited for ever.
     - high
     - An empty descriptor (``last`` set, ``vfirst > vlast``) closes the
       side. A change of root bit 9 without ``last`` sets ``ERROR.ROOT``.
     - test=directed (sides without clusters, every side empty),
       test=root_error
   * - Window ``w+2`` could reach the stores while window ``w`` was still
       being emitted. With ``result_ready`` low for 400 cycles, ``w+2``
       shared an epoch's half with ``w``.
     - high
     - End markers carry root bit 9, the top follows each link's window,
       and the arbiter holds epoch ``e`` until its previous window is
       emitted.
     - test=backpressure
   * - A core reset alone left the two sides of a cut and the stores out of
       step. After ``rst_n`` in mid-window one side resumed in ``w+1`` and
       the other in ``w``, and SRAM words from before the reset, or BIST's
       pattern, were read as live parents.
     - high
     - The growth blocks share ``rst_n``. Valid bits clear on reset. The
       slot clock gates include the reset in their enable.
     - test=reset_core, test=reset_both (200 ns in mid-traffic, then a
       full window against the model)
   * - The kit's SRAM models OR each write into the stored word, and BIST
       had no interlock. Linking root 9 under 5 stored 13, March C- failed
       on every macro, and BIST could overwrite live entries.
     - high
     - Plain models of both masters, named as the macros' models. Read data
       used only in the cycle after the read. BIST starts only with the
       unit idle, and the valid bits are cleared afterwards.
     - test=bist on RTL and on the final netlist (``make signoff``), with a
       start during traffic that must end with ``apb_slverr``
   * - Control and status could disagree across domains after one reset. A
       core reset returned ``cfg_*`` to reset values while the APB copy kept
       the written value, and counters crossed bit by bit.
     - medium
     - Every register lives in the core domain behind the handshake, an
       access during core reset answers ``apb_slverr``, and counters are
       read as snapshots.
     - test=reset_core, test=reset_apb (APB access in the first ``pclk``
       cycle after each reset ends), test=registers

Budgets:

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The IR hot spot is the SRAM region. Eight macros of 4 mW in
       4,213 um2 make 7.6 W/mm2, and a scaled reference case gave 3 to 7%
       drop over the SRAMs against a top share of 1.6%.
     - high
     - SRAMs spread under their own bumps, the densest mesh over them,
       sources at the bump footprints, and the split moved to tile 0.4% and
       top 2.0% at power-virus power.
     - ``make signoff`` (static IR at both levels, drop map of the top)
   * - Tile export waited on the shared arbiter. Intake 24, rounds 36 and
       8 x 36 records took 348 cycles per window.
     - high
     - An export queue lets window ``w+1``'s intake and rounds overlap
       window ``w``'s export. The sustained rate is specified for at most
       256 x ``SITES`` / 24 member records per window, one a cycle.
     - test=power_virus and test=throughput (window figures),
       test=backpressure (intake stalls through ready)
   * - Emission used most of the parent store's bank cycles. Walking all 512
       entries and releasing each took 896 of 1,024 bank cycles.
     - high
     - Valid bits in flops replace the walk and the releases, fresh records
       link with one write, and the specification counts bank cycles per
       record.
     - test=power_virus, test=throughput (window figures)
   * - The insertion budget left out the top's own sinks. Flops and SRAMs at
       the east end lay 624 to 710 um from the clock pin and came out at 600
       to 655 ps.
     - medium
     - Budget from the east-end sinks (trunk 300, local 200, spreading 50,
       port driver 25 ps), with 20 ps of skew kept for the trunk wire at FF.
     - insertion and skew script at both corners, in ``make signoff``
   * - ``SITES`` was to be tuned against synthesis for an as-placed count.
       Scan, hold buffers and repair add 8 to 24%, so 26,000 cells from
       synthesis place near 28,000.
     - medium
     - ``SITES`` and the tile outline come from a trial placement.
     - ``make place`` at tile level (cell count in the run table)

Second review
-------------

A second review of the corrected plan found five more cases. Their fixes
are part of the interface, function and microarchitecture documents.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The descriptor store kept one record per root, so a cluster with
       several runs lost result words.
     - high
     - The store is addressed by a descriptor number given to each record
       as it arrives, and the emitter walks descriptor numbers.
     - test=directed (cluster 5 at cuts 2 and 3, the U shapes)
   * - The boundary flag never reached the top, so neutral sets were
       withheld.
     - high
     - The boundary flag travels in the record and is ORed into the set.
       A set is emitted when it is even or touches the boundary. The link
       widened to two 30-bit beats.
     - test=directed (neutral set at cut 4)
   * - A U-shaped cluster lost its parity when only a later run was
       joined.
     - high
     - Parity and size go on every run, cross is set on every run of a
       multi-run cluster, and the top counts each root once.
     - test=directed (root 90 at cut 5)
   * - Even clusters that join nothing were dropped.
     - high
     - Every run is exported. A run that joins nothing is labelled with its
       own root. These records count in the record budget.
     - test=directed (lone even cluster at cut 6)
   * - Two unions in flight could relink one set root.
     - high
     - Every union decision tells the finds still running behind it which
       set roots it joined, and a find whose node was relinked takes the
       new parent. Reads take pending words from the write-back entries and
       link rings, so a word not yet in the store is never used.
     - test=directed (set of root 20 over cuts 0, 3 and 6), test=random1,
       test=random2

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A regrow in the fourth round left the exported labels one round
       stale, because the rounds ended with that regrow.
     - high
     - The rounds continue until a round's regrow adds nothing, and at most
       ``MAX_ROUNDS`` regrows happen, so a window has up to five label
       passes.
     - test=directed (chain at the cap at cut 7, four regrows at cuts 0, 3
       and 6), test=power_virus
   * - The tile's group size counted a multi-run cluster twice.
     - high
     - Sizes are summed only at the top, once per distinct root. The tile
       merges only parity, boundary and cross.
     - test=directed (U shapes, saturating size), test=random1,
       test=random2

Review of the signed layouts
----------------------------

The signed tile (commit 7fac3ff) and top run 12 were read against the
requirements once both had passed sign-off. The cases below come from that
review and from the closure work after it (runs/closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The tile's timing views were optimistic on input pins. The top
       timed ``cfg_max_rounds[2]`` into ``u_tile0`` at +65.3 ps where flat
       timing gave -0.9 ps, because hold repair had put a buffer in front
       of 104 of the tile's 109 input buffers, so the top's weak driver saw
       more wire and load than the view's pin. The unit's own views carry
       the same on the descriptor inputs.
     - medium
     - Each port's buffer is placed at its pin and the net between them is
       closed to repair, at both levels, so the view's pin capacitance is
       the real load. That did not close the gap: on the clean build the
       views still read up to 50.3 ps better than flat timing at SS
       (65.1 ps on run 12), on the configuration inputs and ``rst_n``. Its
       cause is in the views themselves: ``write_timing_model`` writes each
       input's setup and hold as one scalar, taken at one input slew, so a
       slow edge at the pin is not charged. ``cfg_max_rounds[0]`` reaches
       ``u_tile0`` at 216 ps of slew, and the tile's port buffer then takes
       56.9 ps. Not mended: a view with constraint tables over the input
       slew, or a slew limit on the tiles' input pins at the top, changes
       the tile's views or the top's constraints and rebuilds the top. The
       top's ECO stage therefore keeps its 80 ps setup margin on paths into
       the tiles, and flat timing stays an own check of every build.
     - ``make -f mk/reports.mk tile-inputs`` (views against flat timing on
       every tile input pin, runs/closure.rst); ``make -f mk/checks.mk
       check-flat-timing``
   * - The top's ECO stage could not add cells: its route stopped with
       DRT-1231 on pins of nets it had not touched, mostly scan enable
       pins.
     - medium
     - The first route cuts its wires on the edges of its workers, and
       where an edge crosses a long M2 pin of a scan flop the two pieces
       meet inside the pin with no via (34 such pins on run 12's route,
       20 on the tile's). The ECO route's third pass has the same edges,
       and a worker on the side of the cut without the pin's access points
       stops there. The ECO route now takes the wires of those nets off
       before it routes, so that they are drawn again from their guides.
       Joining the two pieces in the wire instead, which copies of the
       route passed, left 2 of 22 nets open in the clean build's tile.
       The top's ECO stage adds and routes cells again (hold buffers below
       4 ps, slew and capacitance repairs).
     - copies of the tile's route cut down to the pins' regions (DRT-1231
       on ``u_export.entries[550]/D``); the ECO stages of the clean
       ``make signoff``: the tile's 289 hold buffers and the top's 3, with
       22 and 36 nets taken off, each routed to no marker in one attempt
       (runs/closure.rst)
   * - ``make ci`` ended with a fixed "12 passed, 0 failed", whatever had
       run.
     - low
     - It prints that every step above ran and passed. make stops at the
       first step that fails, so the line appears only then.
     - ``make ci`` (``.ci/run``)
   * - The specification planned the top at 15,000 instances and the
       tile's clock tree at 200 ps and 40 ps of skew.
     - low
     - The specification counts the top's cells by unit from the
       synthesized and placed netlists (44,576 and 53,764; the unit
       267,412 against 223,000) and sets the tile's share to 285 ps and
       65 ps at SS from the built trees, within the unit's 600 ps and
       100 ps flat.
     - ``scripts/cell_census.py``, ``make -f mk/checks.mk check-clock``
   * - The tile's global-route stage repaired hold to +8.0 ps at FF, and
       its own incremental route then took it to -14.9 ps, because clock
       nets next to moved cells were routed again. The ECO stage then put
       in 712 hold buffers, and their route took 75 minutes.
     - medium
     - The repair runs in rounds until hold is within 1 ps of its margin,
       with every cell on a clock net locked while the new cells are
       legalized. The tile's ECO stage repairs hold below 6 ps and setup
       below 5 ps only.
     - tile global-route stage report ("Repair round" lines), trial H;
       the clean ``make signoff``
   * - The power virus's hot spots were not cleared: the tile's clock-tree
       root (1.42 mV, 0.28% at 1.25 times) and the top's east SRAMs on VSS
       (6.53 mV, 1.30%), against half of each level's share.
     - medium
     - The tile's clock buffers are padded and moved onto pairs of M5
       straps; the top's M8 gives VSS three straps of every five
       (specification, Hot spots).
     - ``scripts/ir_trial.tcl`` on trial databases; sign-off's ir on the
       clean ``make signoff``
   * - In shift mode OpenSTA with the kit's Liberty leaves every flop
       behind a clock gate untimed, since the gate's conditional arc
       disables the arc that carries the rising edge once scan enable is
       held at 1.
     - medium
     - The hand-off session and its SDC writer read run-time copies of the
       kit's SEQ Liberty without that condition, and the hand-off set
       carries them with a note for the chip's own sessions.
     - ``make LEVEL=cmu handoff`` (SDC session against sign-off in both
       modes), the failing case in ``tests/cases/handoff``
