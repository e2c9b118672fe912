Top clock tree
==============

The top was built through its clock tree on the RTL of commit 1a99ce7 with
tile views written from the 24-site tile's global-route database, with its
clock tree propagated (commit ca474bc for the scripts). The placed tile's
views had given the tile's clk pin the load of its whole unbuffered tree
(501 fF) and no internal insertion, which made the tap slews about 3 ns.
The outline of those views is the 24-site tile's, so the run has to be
repeated on the 25-site tile's final views.

The first global route stopped in pin access (DRT-0073, no access point
for ``u_tile0/north_data[0]``). The tiles' 24 nm M5 pins lie on the top's
M5 tracks only when a tile's origin is a multiple of 48 nm, so the tiles now
stand on a pitch of whole sites and whole tracks (0.432 um), the first one
0.216 um in from the core edge, and the channels are 11.88 um.

Structure
---------

The tile and SRAM clock pins come off the clock net first. A trunk of our
own runs along the link channel from a buffer at the clk pin, with a tap
under each tile's west edge and repeaters at most 150 um apart. Register
zones, one per tile span and one for the east region, hang off the trunk,
and the tree builder works only inside the zones, behind the clock gates
and on pclk. Each SRAM goes onto its nearest ungated register leaf. Each
zone then gets delay buffers until its registers sit the tile's internal
insertion (215 ps at SS, the mean of the tile view's clock-tree arcs) past
the tile pins.

Results
-------

======================= =========== ============ ============================
Stage                   Setup (SS)  Hold (SS/FF) Other
======================= =========== ============ ============================
global placement        -105.0 ps
placement               +2.3 ps     -2.3 ps      39,440 instances
clock tree              +3.8 ps     +9.0/+3.9 ps 39,710 instances, 63 delay
                                                 buffers, 72,574 um2
global route            -79.3 ps                 no overflow, 441,160 um;
                        before                   repair not finished
                        repair
======================= =========== ============ ============================

Insertion and skew flat through the tiles (scripts/clock_tree.tcl on the
clock-tree netlist with estimated parasitics and the tile's global-route
netlist, functional mode):

===== ====== ==================== ======== ============================
Clock Corner Insertion            Skew     Limit (600 ps, 100 ps)
===== ====== ==================== ======== ============================
clk   SS     583.9 to 690.7 ps    106.8 ps over both
clk   FF     379.8 to 468.2 ps    88.4 ps  met
pclk  SS     549.5 to 933.2 ps    383.7 ps over both
pclk  FF     420.3 to 724.6 ps    304.3 ps over both
===== ====== ==================== ======== ============================

The trunk alone takes about 420 ps from the pin to the tile clock pins
(0.45 to 0.5 ps per um of M5), and the tile's tree adds 190 to 270 ps, so
clk misses the 600 ps cap by the trunk's excess over its 300 ps budget.
pclk's chain-9 lockup latch sits at the west scan pins, about 780 um from
the east pclk pin, and its tree is not balanced. Candidates: the trunk on
M6 and M7 with a wide rule, a shallower trunk, and the chain-9 end near the
pclk pin. None has been tried. The shift-mode check was run only on an
earlier clock tree of the old RTL.

25-site tile views
------------------

On the 25-site tile's views the same scripts gave clk 629 to 758 ps at SS
with 129 ps of skew, and pclk 290 ps of skew. The trunk's cell delay was
about 266 of its 414 ps, and its taps loaded the branches unevenly. The
trunk buffers are now SLVT, the zone roots hang behind the taps, a buffer
at the root takes the east branch, the tree builder's wire buffers come off
the trunk, and the clock nets use M5 to M7 so that the trunk runs on M6.
The pclk lockup latch now sits beside its chain's last flop. The global
route assigns layers by resistance, which also moved the reset fan-out and
the links off M2. The run (build/cmu, run 3b of this trial series) used
the scripts of commit ee92789 except two later changes: the balance still
estimated clock wires as M5, and the rule that gives SRAM clock pins only
leaves of clk (one had gone onto a pclk leaf) was applied to its clock-tree
database by a separate script. A rebuild from ee92789 will therefore differ
a little. The flat check (mk/checks.mk check-clock) on its global-route
netlist, with the two-pass tile's netlist and parasitics:

===== ====== ==================== ======== ========================
Clock Corner Insertion            Skew     Limit (600 ps, 100 ps)
===== ====== ==================== ======== ========================
clk   SS     502.7 to 585.7 ps    83.0 ps  met
clk   FF     339.1 to 397.8 ps    58.7 ps  met
pclk  SS     86.1 to 92.1 ps      6.0 ps   met
pclk  FF     49.0 to 53.9 ps      4.9 ps   met
===== ====== ==================== ======== ========================

Shift mode gave the same figures. The tile pins arrive at 312 to 315 ps,
about 150 ps earlier than before. The global route's repair left -41.2 ps
of setup at SS and -14.4 ps of hold at FF, and the detailed route stopped
in its first pass with DRT-0255 on pins of the mirrored descriptor RAMs.
Their rows lie off the M4 track grid, which is the first candidate; a
strap moved away from those pins did not change the error.

.. image:: top_grt.png

The top after global route (run 3b): the eight tiles in grey, the SRAMs in
orange, the union unit in red and the emitter in green (scripts/placement_picture.py).
