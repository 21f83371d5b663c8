Top: routing capacity over the slices, column registers, first route to GDS
===========================================================================

Run 14 (``make route LEVEL=kopje_rtc`` at commit 221a44f, 8 threads) was
stopped at its eleventh global-route iteration when the machine it ran on was
shut down, and its databases were lost with the machine. The trials below ran
on copies of run 12's clocked database and of run 14's placement. Runs 15 and
16 rebuilt both levels from a clean build folder on the replacement machine:
the slice at commit a6f6214 (run 15) and the top at commit 043d65d (run 16),
whose first pass is written up at the end.

Why run 12's global route overflowed
------------------------------------

Every earlier top global route put the buses over the slices on M2 to M4,
where the slice's abstract closes every track, and left M6 over the slices
almost unused (8% of its reserved tracks in a three-iteration trial). Taking
the slice's M6 lines out of the master had changed nothing in session two,
but that trial was void: ``dbBox_destroy`` on a master's obstruction leaves
it in place without an error (1,809 before and after).

The global router merges a hardened block's obstructions on one layer into a
single rectangle, so the slice's 1,804 M6 lines closed M6 over the whole
slice, reserved tracks included, and with it the tracks above. With a copy of
the slice's LEF that has no M6 lines, and the same lines placed as the top's
own routing obstructions, the same database routed as follows (two
iterations each)::

    slice M6 lines in the LEF      M2 112.97%  M4 62.35%  M6 40.19%  overflow 1,154,164
    lines as top obstructions      M2  51.65%  M4 52.18%  M6 112.74% overflow   868,269

M6 was then the binding layer. Its reserved tracks hold two or three routing
cells' worth of capacity per 0.57 um cell, and the router rounds the adjusted
capacity down, so the 25% (and then 5%) adjustment left one or two. M6 now
takes no adjustment at the top.

Floorplan changes
-----------------

- Column registers moved from the channel between the rows into fences 4.92 um
  wide beside the slices' pin edges (tile-in beside the west pins, coded-out
  beside the east pins). In the trial the channel between the rows was over
  full on M2, M4 and M6 along its whole length (105% to 190%), because every
  bus had to reach it.
- The strips are sized for 38% utilization instead of 50%: in the trial the
  west strip's M2 and M3 were at 108%.
- Die 662.256 x 295.38 um (was 634.176 x 295.38 um), strips west 19.3 um and
  east 38.7 um.

A three-iteration global route of run 14's placement (ideal clocks, before
the tree) ended at 671,752 with the strips at 59% to 67% on M2 and M3 and the
channel between the rows at 102% to 103%. M6 over the slices was used to 43%
on average, but within 40 um of the channel between the rows, where the pins
are, its bands ran 10% to 35% over while bands more than 60 um away were
nearly empty.

Coded-out column register
-------------------------

Run 12 missed setup by 481.6 ps from the slices' coded-out registers through
the unregistered merge to the east strip. The merge now loads the valid
slice's sector into a column register, and the buffer returns a credit when
the sector enters its port register (commit 289e253). The top bench keeps 128
bytes a cycle, and the merge's unit bench covers back-pressure.

Clock tree
----------

After the tree the top's registers sat 711 to 1,212 ps after the clock pin at
SS (slices' registers 775 to 812 ps), setup missed by 326.6 ps (TNS
-21,960 ps) and hold repair inserted 11,186 buffers, leaving -101.0 ps at FF.
The worst paths run from ungated registers of the west strip into clock-gate
enables. Two causes were found in trials on run 14's placement:

- ``repair_clock_nets -max_wire_length 40`` after the tree, which the slice
  needs for its clock-pin slew, put 142 buffers on 59 of the top's long tree
  nets, up to 16 on one branch. With 120 um it put 24, and the registers'
  spread fell from 796-992 ps (1st to 99th percentile) to 717-868 ps.
- The tree builder treats the clock gates like the slices, as sinks with an
  insertion delay, and delays the register tree by about 300 ps to match the
  slices. Gated registers then run about 100 ps ahead of ungated registers in
  the same strip (west strip: 716-805 ps against 840-919 ps, with 120 um).

Neither fix is in run 14. Both are in run 16, below.

Run 16: the top from the slice's clock-tree views
-------------------------------------------------

The slice's route stage spends about an hour in hold repair on the global
route before detailed routing, and its ECO another hour, so the top would not
have reached GDS within a working session behind them. Run 16 therefore takes
the slice's views from its clock-tree database (``make route LEVEL=kopje_rtc
SLICE_VIEWS_FROM=5_1_cts``, 7 threads), while the slice goes on to its ECO in
parallel. The slice's LEF abstract does not depend on the stage (its
obstructions are the fixed M6 track pattern and the straps), so only the
Liberty views are early: their register latency is estimated from placement
parasitics (319.6 ps at SS). The top's finishing stage takes in the slice's
ECO layout (``SLICE_GDS_FROM=eco/6_final``), and sign-off reads the slice's
views written from that layout afterwards. The top is therefore balanced and
repaired against the early views and judged against the final ones.

Clock gates. Measured after the tree, 55 of the 125 clock gates had their
registers early against the 1,021 free registers (880.2 ps at SS), and got 72
delay buffers ahead of their clock pins::

    [INFO FLW-0554] 55 of 125 clock gates behind 72 delay buffers, against the free registers' 880.2 ps at 1021 registers at SS.
    [INFO FLW-0553] clk_axi tree behind 32 delay buffers: 840.3 ps at 40 crossing registers against clk's 867.3 ps at 39 at SS.

=========================  ====================  ====================
after the tree (SS)        run 14                run 16
=========================  ====================  ====================
setup before repair        --                    -356.3 ps
setup after repair         -326.6 ps             -204.9 ps
setup TNS after repair     -21,960 ps            -6,065 ps
hold at FF after repair    -101.0 ps             -71.9 ps
hold buffers               11,186                11,354
instances                  72,204                72,800
=========================  ====================  ====================

The worst setup path before repair runs from ``rst_n`` to the coded-out
buffers' ``cout_last`` registers in the east strip (500 ps of port budget and
about 600 ps of wire from the pin); the worst hold paths run from the tile-in
ports' ``last`` and ``valid`` inputs to the steering's edge registers, whose
minimum input delay of 0 meets a clock about 800 ps late. Both are the port
budgets' and the next pass's work.

Global route. The first attempt at 30 congestion iterations slowed from about
1.5 to 10 minutes an iteration after the eleventh and was stopped at the
fourteenth. The route stage now takes ``ROUTE_CONGESTION_ITERATIONS`` and
``ROUTE_END_ITERATION`` from make's command line, and run 16 routed with 8 of
each (global route 24 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              890546        415428           46.65%             6 /  1 / 37837
    M3             1422442        556586           39.13%             1 /  9 / 1814
    M4             1278208        519032           40.61%             8 /  1 / 31858
    M5             1163075        355518           30.57%             1 /  7 / 1867
    M6             1279481        882605           68.98%            10 /  1 / 517336
    M7             3214672        483333           15.04%             2 /  4 / 3062
    Total          9248424       3212502           34.74%            28 / 23 / 593774

M6 now carries 87% of the overflow. Over the slices it is the top's only
horizontal layer, on one track in three, so the buses that cross the slice
rows from the strips to the column registers exceed it. M7 is 15% used. Timing on the global
route, before its repair: setup -235.9 ps at SS (TNS -28,290 ps), hold
-118.5 ps at FF.

Causes of the timing misses after the tree
------------------------------------------

The setup and hold violators of run 16's clocked database were sorted by cause
with OpenSTA on a copy (estimated parasitics, SDC read afresh: setup -201.5 ps
at SS on 144 endpoints, hold -69.3 ps at FF on 87). Port paths share only the
clock pin and the first buffer with the register that the port budgets count
from, so the 5% derates on two trees of about 800 ps cost about 100 ps of
setup at SS and 65 ps of hold at FF on every port path. The west strip's
ungated control registers sit 41 to 109 ps after that register at SS
(u_steer1's trackers 152 to 180 ps), which breaks hold from the tile-in
``valid`` and ``last`` inputs, and the hold buffers that the repair put there
are now the largest item on most setup misses.

======================================================  =====  ==========  ==========================================
group (setup at SS)                                     count  worst (ps)  fix it calls for
======================================================  =====  ==========  ==========================================
tile-in valid and last to the steering's control        36     -201.5      clock balance in the west strip, then
                                                                           the tin_ready logic (no stage allowed)
tile-in data and address to the edge registers          63     -24.0       one hold buffer fewer a bit (FF hold
                                                                           +48 to +58 ps)
rst_n to the east strip's port valid and last           11     -129.6      clock those registers at the mean and a
                                                                           faster route for rst_n (631 um)
u_slice6 to scan_out[0]                                 1      -127.4      end chain 0 near its pin
edge address compare to the tracker entries' gates      30     -69.9       register the tracker push (RTL, no
                                                                           change at the ports)
compare to u_steer0's tracker valid                     3      -15.0       the same stage
======================================================  =====  ==========  ==========================================

Hold at FF splits into the tile-in control (30 endpoints, -69.3 ps), u_steer1's
trackers on a branch 70 to 80 ps behind the other steering units (19, -29.6
ps), scan shift into those trackers (33, -25.2 ps), and five others. These
figures come from reading the paths; none of the fixes has been run.

Repair and detailed route
-------------------------

The route stage's setup repair on the global route took about 45 minutes and
brought setup at SS from -235.9 to -54.5 ps (34 endpoints, TNS -910 ps, worst
at a clock gate's enable in u_cout_fifo2), removing 323 buffers and resizing
906 cells. Its hold repair then found 8,253 endpoints under the 20 ps margin
(worst -150.3 ps)::

    final |     323 |     906 |       62 |      0 |    22 |    -0.0% |  -54.517 |   -67529.7 |     -910.3 |     34 | u_cout_fifo2.g_entry\[4\].u_entry_gate.u_icg/ENA
    [INFO RSZ-0046] Found 8253 endpoints with hold violations.

That repair had run for more than an hour without ending when the session's
work was handed in, so run 16 has no detailed route, GDS or sign-off run. The top's
sign-off items stay open in the pending list with the global route's figures.
