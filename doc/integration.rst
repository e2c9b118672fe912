Cluster merge unit: integration
===============================

The chip carries four cluster merge units, one per patch quadrant. Each is
the same hard block (``cmu``), placed between the growth blocks of its
quadrant and the peeling stage. The growth blocks sit north and south of the
unit's long edges, one pair per cut, the peeling stage and the APB master
to the east, and the clock, reset and test controls to the west. The unit is
about 744 x 117 um by estimate. Its LEF gives the final outline and pin
positions.

Pins
----

=========== =================================================================
Edge        Pins, in order
=========== =================================================================
north       For each cut ``k`` from 0 (west) to 7 (east), one group straight
            above tile ``k``: ``north_data[48k]`` to ``north_data[48k+47]``
            from west to east, then ``north_valid[k]``, ``north_last[k]``,
            ``north_ready[k]``
south       The same for ``south_*``, straight below tile ``k``, with the
            tile's chain pins ``scan_in[k]`` and ``scan_out[k]``
east        ``result_*`` in the south half, then ``pclk``, ``presetn`` and
            the ``apb_*`` pins in the north half
west        ``clk`` and ``rst_n``, ``scan_mode``, ``scan_en``, and the top's
            own chain pins ``scan_in[9:8]`` and ``scan_out[9:8]``, level
            with the link channel
=========== =================================================================

Each cut's pins sit within its tile's width, so a descriptor link stays
short and straight when the growth blocks of cut ``k`` are placed north and
south of tile ``k``.

Neighbours
----------

The growth blocks of a quadrant must keep the descriptor rules of the
interface document. In short, they send one descriptor per contiguous run,
give every run of a multi-run cluster the same root, parity, size and
boundary with ``cross`` set, number roots uniquely across the quadrant and toggle root
bit 9 every window, close an idle side with one empty descriptor, and send
at most ``SITES`` descriptors per side and window. They must also share the
unit's ``rst_n``, so that both sides of every cut start again in the same
window after a core reset.

================== ============================== =============================
Neighbour          Ports                          Budget outside the unit
================== ============================== =============================
growth blocks      ``north_*``, ``south_*``       400 ps for data, valid and
                                                  last into the unit, and
                                                  400 ps from ``*_ready``
peeling stage      ``result_*``                   450 ps each way
APB master         ``apb_*``                      5 ns of the 10 ns ``pclk``
                                                  period each way
================== ============================== =============================

The budgets count from the mean clock arrival at the unit's port registers,
so the neighbours' clocks must be balanced to that arrival. Hold is checked
with no external delay, so a neighbour's register may drive the unit's pin
directly.

Clocks
------

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other and
must both run whenever either reset is asserted. The unit's insertion delay
from the ``clk`` pin to any flop or SRAM is at most 600 ps in both modes,
with at most 100 ps of skew. The measured insertion delay comes from the
insertion and skew script in ``make signoff`` and is carried by the Liberty
views. The chip's clock tree should give the growth blocks and the peeling
stage the same latency at their registers, to avoid eating into the port
budgets.

Resets
------

``rst_n`` and ``presetn`` are active low, asserted asynchronously and
released inside the unit after two edges of their own clock. Each must be
held low for at least 200 ns with both clocks running. They may be asserted
alone or together, in any order.

* ``rst_n`` resets the core. A window in flight is lost, and SRAM contents
  stay but are never read as live. The descriptor ports raise ``*_ready`` a
  few ``clk`` cycles after ``rst_n`` rises.
* ``presetn`` resets only the APB bridge. Traffic on the descriptor and
  result ports continues.
* An APB access in the first three ``pclk`` cycles after ``rst_n`` rises may
  end with ``apb_slverr``. From the fourth cycle on, accesses complete
  normally. Software that must not see the error should wait four ``pclk``
  cycles.

Power
-----

The unit has one supply (VDD and VSS), signed off at 0.63 V at the SS
corner. Its top power layers are M9 and M8, and sign-off feeds the grid at the bump pads'
footprint on M9. The chip must place VDD and VSS bumps over the unit in a
50 um array per rail, the VSS array offset from the VDD array by 25 um, at
the positions the unit was signed off with. Every SRAM has a VDD and a VSS
bump within 25 um.

================================================= ========================
Figure                                            Value
================================================= ========================
power at power-virus activity (first estimate)    about 96 mW per unit
of which the eight SRAMs                          32 mW
static drop inside the unit at 1.25 times         3% of the supply
power-virus power, per rail, from the bumps
================================================= ========================

The measured power and drop come from ``make signoff``. The drop above the
bumps (package and board) is outside the unit's budget.

Views
-----

Make builds every hand-off view from a clean checkout after sign-off. None
of them is committed.

=============== ==============================================================
View            Use
=============== ==============================================================
GDS             the unit's layout, tiles and SRAMs included
LEF             outline, signal pins, power pins and obstructions
Liberty         timing model at SS and at FF, one view per corner
netlist         the final Verilog netlist, with scan
SPEF            parasitics of the routed unit
SDC             the unit's constraints for the ``func`` and ``shift`` modes
=============== ==============================================================

The SRAMs have only a typical timing view, so timing figures that rest on
them are estimates.

Scan
----

The unit has ten scan chains. Chains 0 to 7 run through tiles 0 to 7,
chain 8 through the top's ``clk`` registers and chain 9 through its ``pclk``
registers. Their exact lengths are in the scan stitching report of the
build. Every chain ends in a lockup latch, so ``scan_out`` changes half a
cycle after the chain's last flop, and a chain may feed another unit's
chain directly.

To shift, hold ``scan_mode`` and ``scan_en`` at 1, hold ``rst_n`` and
``presetn`` high, and pulse ``clk`` and ``pclk`` with a 10 ns period.
``scan_mode`` takes both resets straight from their pins, and ``scan_en``
opens every clock gate. For capture, drop ``scan_en`` for one pulse of each
clock and keep ``scan_mode`` at 1. In functional use both are held at 0.
