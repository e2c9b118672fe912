Runs
====

Every run that decided something, newest last. Setup and hold are the worst
slacks in ps at SS (setup) and FF (hold) as the stage's own report gives
them; before the clock tree they are with ideal clocks. Records of the runs
that led to a decision are beside this table.

====================== ======== ========= ======== ========== ======= ========= ====== =====================
Run                    Commit   Stage     Setup    TNS        Hold    Overflow  DRC    Instances, area
====================== ======== ========= ======== ========== ======= ========= ====== =====================
tile, 24 sites         722ba7d  place     +4.6     0          +0.9    --        --     24,237, 4,298 um2
tile, 24 sites,        8130adc  place     +5.7     0          +1.6    --        --     24,841
registered reach
tile, 25 sites         8130adc  place     +16.6    0          +0.7    --        --     25,617, 4,474 um2 (57%)
tile, 26 sites         8130adc  place     +22.4    0          +7.0    --        --     26,427
tile, 24 sites         86c8b7a  global    +6.3     0          +3.6    0         --     24,334, 4,532 um2
                                route
tile, 24 sites         86c8b7a  detailed  --       --         --      --        16,777 stopped in the second
                                route                                                  iteration
tile, 24 sites, M2     86c8b7a  detailed  --       --         --      --        13,790 stopped after the
and M3 eased                    route                                                  first pass (54 min)
top, first placement   1d8cfd3  place     -448.2   -387.6 ns  -11.1   --        --     72,170 um2 with
                                                                                       macros (74%)
top, registered grant  0f0d386  place     -176.3   -0.40 ns   -11.9   --        --     --
and flag clear
top, chain pins under  4d658df  global    -58.3    -1.47 ns   --      --        --     --
the tiles                       placement
tile, 24 sites, M2     b637d6e  detailed  --       --         --      --        1,896  second pass; 13,345
0.65, M3 0.5, padding           route                                                  after the first
tile, 24 sites, 50%    b637d6e  detailed  --       --         --      --        2,944  stopped at 30% of
utilization                     route                                                  the first pass
tile, 24 sites, two    b637d6e  finish    +10.2    0          -9.1    --        1,896  wrong netlist for
passes, no ECO                                                                         the RTL (gatesim)
top, own clock trunk,  ca474bc  clock     +3.8     0          +3.9    --        --     39,710, 72,574 um2
24-site tile views              tree
top, same              ca474bc  global    -79.3    --         --      0         --     repair stopped
                                route
tile, 25 sites         862ebe4  global    -20.1    -72.2 ps   -16.9   0         --     25,865, 4,783 um2
                                route
tile, 25 sites, two    862ebe4  finish    -20.4    -229.7 ps  -13.3   --        1,706  25,865, 4,783 um2
passes, no ECO                                                                         (61% with repairs)
tile, 25 sites, every  3d5876d  detailed  --       --         --      --        0      seven passes, 3 h 45
pass in one call                route                                                  min at ten threads
tile, same, ECO stage  3d5876d  ECO       --       --         --      --        --     stopped in detailed
                                                                                       route (DRT-1231)
top, SLVT trunk on M6, ee92789  global    -41.2    -1.81 ns   -14.4   0         --     flat clk 502.7 to
25-site tile views              route                                                  585.7 ps at SS
top, find-window       not      place     -253.3   -1.63 ns   --      --        --     44,369 cells at
union unit (patch)     adopted                                                         synthesis
top, retimed find      88e276a  place     -25.4    -0.03 ns   --      --        --     44,476 cells at
window, old macros                                                                     synthesis
tile, ECO stage on     3d5876d  ECO       +10.9    0          +6.4    --        0      26,028, 4,797 um2;
the converged route                                                                    database lost
top, run 4, RAMs off   38cfd0c  global    -2.6     -2.6 ps    +10.0   0         --     two repair rounds
M5 tracks              RTL      route
top, run 4             38cfd0c  detailed  --       --         --      --        12,523 first pass; one
                       RTL      route                                                  open SRAM pin
top, run 4 database,   trial    detailed  --       --         --      --        0      seven passes, 3 h
RAMs on M4 tracks               route                                                  32 min at five threads
top, run 5             88e276a  clock     -94.1    -317.7 ps  +6.5    --        --     54,069 instances
                                tree
tile, final, whole     8c09890  sign-off  -4.0     --         -6.2    --        0      26,028; routing, drc,
sign-off                                                                               lvs pass
top, run 6, grant      e935bcc  clock     -21.2    -227.5 ps  +8.7    30,409    --     core reset path; overflow
decoded by epoch                tree                                  (trial)          from a separate global route
tile, rebuilt          d111b67  detailed  --       --         --      --        0      same markers as before,
                                route                                                  5,665 s at ten threads
tile, ECO with clock   9dc2d29  ECO       -3.7     -3.7 ps    -4.6    --        0      26,087, 4,800 um2;
drivers sized first                                                                    sign-off figures
top, run 7, 36 um      b053087  global    +0.1     0          +9.9    0         --     55,713 instances
logic columns                   route
top, run 7             b053087  detailed  -68.5    -3.77 ns   -20.6   --        0      no ECO stage; final tile
                                route                                                  views; sign-off figures
top, run 7, ECO stage  9dc2d29  ECO       +10.1    --         +15.0   --        4,539  resizer's figures; route
(trial, 8 threads)                                                                     stopped after five passes
top, run 8, final      cd69ba1  global    +1.3     0          +10.0   0         --     54,125 instances;
tile views, reset at            route                                                  placed +7.7 ps
centre, zones balanced
top, run 8             cd69ba1  detailed  -56.1    -0.71 ns   -28.5   --        0      no ECO stage; sign-off
                                route                                                  figures, 54,109 cells
top, run 8, ECO stage  cd69ba1  ECO       -108.5   -1.54 ns   -13.8   --        289    not adopted; route
                                                                                       stalled in the link channel
tile, ECO with port    0437177  ECO       +4.0     0          +1.4    --        0      26,420, 4,826 um2;
hold and grouped                                                                       sign-off figures
clock leaves
top, run 9, wide       3bfd67f  global    +0.4     0          +10.1   0         --     53,378
trunk                           route
top, run 9, wide       3bfd67f  detailed  --       --         --      --        188    stopped in pass 52,
trunk                           route                                                  165 Rect Only on M5
top, run 10, trunk at  1d25069  global    +0.3     0          +10.0   0         --     53,367
double spacing                  route
top, run 10            1d25069  detailed  -39.7    -0.89 ns   +0.2    --        0      no ECO stage; sign-off
                                route                                                  hold +0.17 ps
top, run 10, shared    1d25069  ECO       -87.6    -0.61 ns   +2.2    --        1,947  not adopted; 399 nets
ECO stage                                                                              routed again
top, run 10, the top's 1255e99  ECO       +5.7     0          +0.2    --        0      1,098 cells to SLVT,
own ECO stage                                                                          no wire changed;
                                                                                       53,351
tile, hold margin 8    a198297  detailed  --       --         --      --        0      4,578 s at ten threads
                                route
tile, same, ECO stage  a198297  ECO       +4.3     0          +3.6    --        1,618  not adopted; markers
                                                                                       kept over restarts
top, on the 8 ps       a198297  global    -101.0   -1.51 ns   -5.8    0         --     54,195; not adopted;
tile's views                    route                                                  slew over the limit
top, global-route      d57758c  global    -1.1     -1.1 ps    +9.5    0         --     53,522; trial C on the
rounds routed in full           route                                                  8 ps tile's CTS database
tile, hold margin 8,   536e1ec  detailed  --       --         --      --        0      identical to a198297's;
again                           route                                                  3,904 s at ten threads
tile, same, ECO route  536e1ec  ECO       +7.1     0          +3.8    --        0      26,706; three route
in new processes                                                                       attempts, 10,045 s
tile, same, slew       7fac3ff  slew      +7.1     0          +3.8    --        0      one INVx1 to SLVT; no
stage                                                                                  wire changed
top, run 11, signed    7fac3ff  global    +3.9     0          +9.7    0         --     53,741
tile, rounds in full            route
top, run 11            7fac3ff  detailed  -90.4    -5.41 ns   +0.8    --        0      3,391 s at ten threads
                                route
top, run 11, ECO and   7fac3ff  ECO       -68.7    -3.55 ns   +0.8    --        0      365 cells to SLVT; the
slew stages                                                                            core reset into the
                                                                                       link receivers
top, run 12, reset     082b5ef  place     +4.0     0          +0.2    --        --     reset trees; run 11:
trees                                                                                  -50.2 ps placed
top, same              082b5ef  global    -26.8    -670.1 ps  +3.3    0         --     stopped; the flag
                                route                                                  clears' chains
top, run 12, flag      0e3ceaa  global    -4.5     -4.5 ps    +8.5    0         --     53,780; reset paths
clear trees                     route                                                  +36.4 ps
top, run 12            0e3ceaa  detailed  -11.0    -15.3 ps   -0.3    --        0      3,252 s at ten threads
                                route
top, run 12, ECO and   697e8d4  ECO       +12.0    0          +1.4    --        0      59 cells to SLVT, 3 to
slew stages                                                                            a slower twin
tile, trial H (grid,   d423235  global    +7.8     0          +8.0    0         --     26,029; 0.83 mV and
clock buffers, ports,           route                                                  0.90 mV at the clock
rounds)                                                                                tree (was 1.63, 1.67)
top on trial H's       d423235  global    -11.7    -42.5 ps   +9.7    0         --     54,957; 18 slew pins
views                           route                                                  over, none after the
                                                                                       slew repair (a6cc77f)
tile, clean make       2efc147  ECO       +11.6    0          +5.9    --        0      26,329; 289 hold
signoff                                                                                buffers, one route
                                                                                       attempt (3,617 s)
top, clean make        96c3ff7  global    -2.4     -4.7 ps    +9.6    0         --     four repair rounds and
signoff                         route                                                  the slew repair
top, clean make        96c3ff7  detailed  -13.6    -43.5 ps   +2.2    --        0      3,159 s at ten threads
signoff                         route
top, clean make        96c3ff7  ECO       +9.3     0          +3.6    --        0      98 cells to SLVT, 3 hold
signoff                                                                                buffers, 44 nets routed
                                                                                       (one attempt)
tile, stop RTL         2c2f598  global    -21.3    -21.3 ps   +8.0    0         --     clock 230.9 to 342.0 ps
                                route                                                  at SS (root nets with
                                                                                       double spacing)
tile, stop RTL, no     2d255e0  global    +1.0     0          +8.0    0         --     clock 223.4 to 299.0 ps
root spacing rule               route                                                  at SS, 217 s
tile, same             2d255e0  detailed  -17.3    -17.3 ps   +1.9    --        0      589 s at ten threads
                                route
tile, same             2d255e0  ECO       +2.4     0          -18.2   --        0      13 hold buffers; moved
                                                                                       clock loads slowed the
                                                                                       north entry clock
tile, ECO in two       f89e13d  ECO       +17.8    0          +5.3    --        0      second round 9 hold
rounds                                                                                 buffers; clock 223.9 to
                                                                                       297.8 ps (73.9 ps skew)
tile, same, clusters   trial    ECO       +18.1    0          +3.2    --        0      clock 218.2 to 295.6 ps
of 20 um                                                                               (77.4 ps skew); not
                                                                                       adopted
tile, frozen outline   c424fa4  global    +8.2     0          +7.5    0         --     clock 215.6 to 302.2 ps
                                route                                                  at SS
tile, same             c424fa4  detailed  -22.0    -253.6 ps  -2.9    --        0      739 s at ten threads
                                route
tile, same             c424fa4  ECO, two  +12.6    0          +6.1    --        0      53 and 30 hold buffers;
                                rounds                                                 sign-off 23 checks pass,
                                                                                       bench fails on the rate
top, rate RTL, wider   b89be78  place     -179.3   -111.07 ns --      --        --     50,501 instances;
tile's views, 36.264   trial                                                           columns (not kept)
um columns
top, hop lookup and    f88aec6  place     -139.5   -1.65 ns   --      --        --     50,648 instances
victim from flops
top, window count      268cce5  place     -43.0    -0.82 ns   --      --        --     50,563 instances
registered per cut
tile, resistance-aware trial    global    +32.1    0          +8.0    0         --     clock 211.4 to 275.3 ps
global route                    route                                                  at SS on c424fa4's tree
tile, clock balance    1001bd4  global    +21.0    0          +8.1    0         --     clock 217.9 to 277.0 ps
                                route                                                  at SS
tile, same             1001bd4  detailed  -27.5    -245.7 ps  +4.5    --        0      704 s at ten threads
                                route
tile, same             1001bd4  ECO, two  +27.0    0          +5.6    --        0      26,531; clock 228.5 to
                                rounds                                                 290.2 ps (61.6 ps skew)
tile, clock wire RC    trial    global    +12.9    0          +7.8    0         --     clock 218.4 to 280.1
from extraction                 route                                                  ps at SS; not adopted
tile, delay buffer     7a83a3c  global    +8.0     0          +8.1    0         --     clock 217.9 to 268.0
trim                            route                                                  ps at SS
tile, same             7a83a3c  detailed  -56.5    -1.29 ns   +5.0    --        0      797 s at ten threads
                                route
tile, same             7a83a3c  ECO, two  +16.8    0          +5.2    --        0      26,513; clock 223.1 to
                                rounds                                                 277.2 ps (54.1 ps skew)
top, three windows in  5803ede  place     -265.3   -332.3 ns  --      --        --     62,556 cells at
the stores                                                                             synthesis, 79%
top, new paths from    10d5825  place     -266.1   -425.4 ns  --      --        --     63,451 cells at
flops                                                                                  synthesis, 79%
top, bank accesses     c9339e4  place     +0.6     0          -5.8    --        --     60,079 cells at
ahead, density 0.80                                                                    synthesis
top, bank accesses     c9339e4  clock     -13.4    -22.9 ps   +6.7    --        --     71,293 instances;
ahead, density 0.80             tree                                                   clock 66.4 to 575.3
                                                                                       ps at SS
top, three windows     3c5561c  place     -243.9   -126.46 ns --      --        --     64,758 cells at
and bank accesses,                                                                     synthesis; -368.7 at
density 0.78                                                                           0.76, 0.80 failed
                                                                                       to legalize
top, and early moves   c8d99c0  place     -33.1    -8.31 ns   --      --        --     65,244 cells at
                                                                                       synthesis
top, shared reads      e653241  place     -161.0   -71.44 ns  --      --        --     65,102 cells at
alone, density 0.78                                                                    synthesis; 0.80
                                                                                       failed to legalize
top, in-order union    trial    clock     -1.5     -1.5 ps    +3.3    --        --     60,535 instances;
unit of 660ce59, tile           tree                                                   clock 83.0 to 581.9
views of 7a83a3c                                                                       ps at SS
top, same              trial    global    -27.3    -123.8 ps  +9.6    0         --     60,955 instances;
                                route                                                  clock to 603.4 ps
top, same              trial    detailed  --       --         --      --        0      6,301 s at six
                                route                                                  threads
top, density 0.80,     c9339e4  global    --       --         --      13,933    --     rerouted with
route again                     route                                                  congestion allowed,
                                                                                       1,745 s; not adopted
top, root flags held   94fdd1c  place     +1.7     0          -6.0    --        --     60,023 cells at
in the east column,                                                                    synthesis
density 0.85
top, same              94fdd1c  clock     -48.9    -141.0 ps  +5.5    --        --     71,756 instances;
                                tree                                                   clock 92.2 to 571.0
                                                                                       ps at SS
top, same              94fdd1c  global    --       --         --      0         --     first route 797,883
                                route                                                  um; the repair then
                                                                                       stopped (GRT-0183)
top, gap nets held     ce47187  global    -46.1    --         +2.3    0         --     after round 1; round
from repair                     route                                                  2 stopped (GRT-0183)
                                                                                       on a clock net
top, their cells held  94fdd1c  global    -63.5    -69.7 ps   +7.8    0         --     72,424 instances;
too (stage in a                 route                                                  21 pins over the
working copy)                                                                          slew limit on nets
                                                                                       taken round a tile
top, scan by gated     bd15462  place     +2.0     0          -6.0    --        --     --
clock in the channel
top, same              bd15462  clock     -46.5    -117.7 ps  +7.1    --        --     70,111 instances;
                                tree                                                   1,293 hold buffers
top, same              bd15462  global    -8.1     -24.0 ps   +4.4    0         --     70,558 instances;
                                route                                                  794,428 um
top, same              bd15462  detailed  --       --         --      --        12,069 second pass,
                                route                                                  11,208 in the top's
                                                                                       region; not ended
top, same, rebuilt     bd15462  detailed  --       --         --      --        0      7,251 s at ten threads
                                route
top, same              bd15462  ECO       -3.0     -8.0 ps    +4.8    --        0      70,559 instances;
                                                                                       sign-off not run
top, M4 at 25% (not    trial    global    -8.4     --         +5.9    0         --     stopped after round 2;
kept)                           route                                                  36 nets through gaps
top, register Vt       39751b7  ECO       +0.4     0          +4.8    --        0      70,559 instances;
swaps in the ECO                                                                       12 registers to SLVT
stage                                                                                  (runs above repeated)
top, three-window      8195088  place     +1.6     0          -5.9    --        --     64,983 cells at
stores on the current                                                                  synthesis
flow
top, descriptor ring   8cc39ef  place     -43.1    -0.54 ns   -5.0    --        --     66,811 cells at
and overlapped                                                                         synthesis
emission
top, with two          2160dc1  place     --       --         --      --        --     85,519 cells at
decisions a cycle                                                                      synthesis; detailed
                                                                                       placement failed
top, rate RTL cut to   2241c1f  place     --       --         --      --        --     69,281 cells at
size                                                                                   synthesis; detailed
                                                                                       placement failed on 4
same, 3,000 um         2241c1f  place     -175.6   -182.1 ns  -4.3    --        --     trial copy of the
displacement (not                                                                      placement script
kept)
top, same with 14      feaa22f  place     -189.4   -116.9 ns  -3.3    --        --     68,268 cells at
set-word entries                                                                       synthesis
top, wider logic       2160dc1  place     --       --         --      --        --     85,519 cells; failed
columns (trial, die                                                                    on 4 cells
108,657 um2)
same                   d5cf446  place     -77.8    -1.57 ns   -3.3    --        --     80,768 cells at
                                                                                       synthesis
====================== ======== ========= ======== ========== ======= ========= ====== =====================

The tile's clock tree and routing runs up to the 25-site rows used the
netlist of the RTL of 86c8b7a (24 sites); the trials ran the committed
scripts with their settings given in a trial file, as the commit named.

Records:

* Tile trial placement and the choice of ``SITES`` (tile_trial_placement.rst)
* Sustained rate on the RTL (throughput.rst)
* Top placement and its timing (top_placement.rst)
* Tile detailed routing (tile_route.rst)
* Top clock tree (top_clock_tree.rst)
* Top detailed routing (top_route.rst)
* Closure on the final scripts: hot spots, review findings and the clean
  ``make signoff`` (closure.rst)
* Stopping intake inside a window (window_stop.rst)
* The tile on the stop RTL (tile_stop_layout.rst)
* Whole sign-off runs: runs/signoff.csv, written by ``signoff run --record``

The top's ECO stage adds cells and routes them: in the clean ``make
signoff`` it added 3 hold buffers and routed them with 44 nets to no
marker in one attempt.
