Tile trial placement and the choice of SITES
=============================================

The first full-size tile (``SITES`` = 24, commit 722ba7d) went through
``make LEVEL=cmu_tile place`` in about six minutes at six threads. It placed
24,237 instances (23,065 without taps) at 58.2% utilization on a 70.2 x
105.3 um core, and met setup at SS with ideal clocks by only 4.6 ps::

    Startpoint: south_grown[23]$_SDFF_PP0_
    Endpoint: u_network.backward[335]$_SDFF_PP0_
      65.2 v south_grown[23]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     115.3 v _22700_/Y (OR4x1_ASAP7_75t_SL)
     150.0 v _22702_/Y (OA31x2_ASAP7_75t_L)
     181.0 v _22704_/Y (OA21x2_ASAP7_75t_L)
     ... 17 more OA21x2 ...

The path runs from the grown flags through the joined AND into the reach
prefix of the seed cycle. The RTL writes that prefix in log depth, but ABC
mapped it as a ripple of about twenty OA21 cells across the sites, because
its 1,000 ps target leaves out clock-to-output, setup, uncertainty and
derate. A larger ``SITES`` would only lengthen the ripple.

We registered the joined sites and the reach inside blocks of eight sites
in the cycle before each round (the start, or the previous round's regrow
cycle), so the seed cycle carries the reach only across blocks. The rounds
keep nine cycles. The same endpoint went from an arrival of 941 ps to 624 ps
(+322 ps of slack), and the worst flop-to-flop path moved to the load and
export queue. Then we placed the tile at three sizes (commit 8130adc, in
separate build folders, SS, ideal clocks):

========= ================= ========== =============== ============ ======
``SITES`` Placed instances  Core area  Flop-to-flop    Worst setup  Hold
                                       setup           (scan_out)
========= ================= ========== =============== ============ ======
24        24,841            7,598 um2  +143.6 ps       +5.7 ps      +1.6
25        25,617            7,854 um2  +157.1 ps       +16.6 ps     +0.7
26        26,427            8,090 um2  +160.4 ps       +22.4 ps     +7.0
========= ================= ========== =============== ============ ======

25 sites come nearest the planned 26,000 instances as placed (383 below,
against 427 above at 26), so ``SITES`` is 25. The instance count moves by a
few hundred between runs because repair buffers the ``scan_en`` net
differently. The worst setup path left is the lockup latch to ``scan_out``,
which launches on the falling edge; it passes but has little margin.
