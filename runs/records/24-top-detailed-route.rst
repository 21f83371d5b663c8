The top through detailed routing again
======================================

Run 17 was the last top to reach detailed routing. Since then the top's
global route counts M6 over the slices row by row (record 21), the tree stage
stitches the scan chains again on the built tree (record 20), the grid has
narrow M7 straps at rail ends and wider M8 and M9 (record 19), and placement
allows 110 ps for the tree. None of that had been routed. Run 32 takes the top
from synthesis through detailed routing and GDS in one make run, so that
release 1.0 has a routed top and the sign-off command can judge it.

Run 32 is ``make top-final LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final
THREADS=10 ROUTE_CONGESTION_ITERATIONS=10 ROUTE_REPAIR=0
ROUTE_END_ITERATION=4`` in a clone at a215a57, with the slice of run 25 (its
ECO database and views). The three routing limits were chosen to fit the
session: a global route with the stage's own 30 iterations had not ended
after 1 h 53 min (record 21), the repair on the global route stalls (below),
and each detailed-route iteration takes about 50 minutes on 10 threads.
The stage's stamp records the limits, so ``make signoff`` at the same commit
would route without them.

Stage by stage
--------------

================  ==========  ===========  ===========  =====================================
stage             setup (SS)  TNS          hold (FF)    notes
================  ==========  ===========  ===========  =====================================
placement         -333.7 ps   -30,987 ps   --           ideal clocks, 110 ps allowance
tree, no repair   -403.4 ps   -36,897 ps   -99.4 ps
tree              -114.2 ps   -9,708 ps    +2.7 ps      9,520 hold buffers
global route      -385.6 ps   -33,799 ps   -10.6 ps     overflow 8,933 (M6 5,777)
final             -775.5 ps   -119,394 ps  -32.7 ps     flow's extraction, 47,088 violations
================  ==========  ===========  ===========  =====================================

Synthesis to the tree took 35 minutes. The tree stage balanced ``clk`` at SS
to the 90th percentile of the register arrivals (817.4 ps), with 235 delay
buffers in two rounds and 13 late leaves moved, and put ``clk_axi``'s crossing
registers 43 ps ahead of ``clk``'s. The re-stitch of the scan chains added no
lockup latch and 56 repeaters and removed 772 buffers of the old chains.

Global route
------------

The ten-iteration global route overflows by 8,933, more than on the trials
(7,129 placed, 8,397 after run 29's tree), and in the same places: the three
column channels and the slice edges beside them, near the pins, as the map
shows (grey slices, red overflow).

.. image:: ../../doc/images/kopje_rtc_gr_overflow_run32.png

Its worst setup path runs from ``u_steer2.slice_drop_reg`` in the west strip
to ``u_slice5/tin_drop``, over repeaters that placement put in. On the global
route their wires carry 45 to 50 fF each and the slew at the slice pin
reaches 286 ps, so the path needs the route stage's repair.

The repair on the global route
------------------------------

Run 34 (trial A) repeated the global route of run 32's tree on 3 threads and then ran
the route stage's repair. The global route ended after 47 minutes with the
same overflow. ``repair_design`` then printed its first progress row (62,335
nets to go) and no other in 17 minutes, and a stack sample shows where it
spends the time::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater

This is record 13's stall: each repeater makes the router route its nets again
at once, among overflowing cells. With 8,933 of overflow the repair cannot run
within a session, so the repair waits for a clean global route, and run 32
routes the tree stage's repair as it is.

Tile-in hold buffers
--------------------

The tree stage's worst path is ``tin2_addr[6]`` into
``u_steer2.edge_addr_q[6]_reg`` behind nine hold buffers (-114.2 ps at SS).
We timed it again on the tree's database. The port's budget counts from one
reference register that ``at_mean_arrival`` picks midway between its early and
late arrival. For hold at FF the reference arrives early (471.2 ps with the
0.95 derate) and the capture register late (545.2 ps with 1.05), so the input
path needs 86 ps at FF, of which the derates on about 500 ps of insertion make
up some 50 ps. The nine buffers give 168 ps at FF (+82.1 ps of hold slack) and
about 400 ps at SS, which is why setup fails. Hold alone would have needed
about 200 ps at SS, within the 284 ps that setup leaves. Two causes remain
open. The insertion of 819 ps at SS is large for the die, because the top's
registers are delayed to the slices' (691 to 995 ps before balancing, 817 ps
target), so the derates cost every input that much. The tree stage reads the
SDC again just after ``repair_clock_nets`` and before new parasitics are
estimated, so its reference register is chosen on stale wire loads (its
report names ``u_steer1.g_track[1].g_entry[2].index_q[1]_reg`` at 870.8 ps
late at SS, where a fresh session picks ``u_cout_fifo3.entry_q[292]_reg`` at
819.8 ps midway). The route stage reads the SDC before any parasitics at all.
Both stages are shared with the slice, so their fix waits for the next slice
build.

Detailed route
--------------

Run 32's first pass ended with 58,338 violations after 46 minutes on 10
threads, and its first optimization iteration had reached 30% (48,077) after
another 15, so the four iterations would have ended after the session. The
run was stopped there. Its route stage had written the global route's reports
and parasitics but no database, so the detailed route was made again from
run 34's global-route database, whose congestion report is identical to the
route stage's (8,933), with the route stage's own steps after the global route
(the slice's M6 lines restored, antennas checked, ``detailed_route`` with end
iteration 0, the reserved-track check). The first pass gave the same 58,338,
and the route ended at::

    drc_violations 47088
    m6_shapes_on_reserved_tracks 0
    [WARNING FLW-0581] Detailed route left 47088 violations (see build/kopje_rtc/reports/route/drc.rpt); the database is kept.

The detailed route took 52 minutes and 14.2 GB. By kind the report holds
10,000 end-of-line keep-outs, 10,000 shorts, 10,000 markers left for a recheck
(the report stops each kind at 10,000), 7,486 metal spacings and 5,583 cut
spacings, and by layer 10,262 on M6, 9,909 on M2, 7,051 on M3 and 6,863 on M4.
Half of them (24,695) lie between y = 100 and 200 um, the band round the
channel between the rows, where the global route overflowed. With run 25's
slice in the build folder, ``make top-final LEVEL=kopje_rtc
SLICE_VIEWS_FROM=eco/6_final THREADS=10 ROUTE_CONGESTION_ITERATIONS=10
ROUTE_REPAIR=0 ROUTE_END_ITERATION=0`` at a215a57 makes the same route in one
process (the global route gave the same overflow on 3 and 10 threads, and the
first pass the same count both times on 10).

The finishing stage ran directly (``SLICE_GDS=build/rtc_slice/eco/6_final.gds
LEVEL=kopje_rtc THREADS=10 openroad -no_init -threads 10 -exit
flow/finish.tcl``, 9 minutes), as make would have run it after the route. On
its extraction the worst setup path is again ``u_steer2.slice_drop_reg`` into
``u_slice5/tin_drop``, now at -775.5 ps, because the unrepaired long nets run
through the shorted and detoured band. Hold is met at SS and TT and misses by
32.7 ps at FF. The mean insertion is 900.9 ps at SS, and no clock pin is over
60 ps at TT in the flow's own count (72.8 ps at SS).

.. image:: ../../doc/images/kopje_rtc_routed.png

Sign-off
--------

Run 36 is ``THREADS=8 scripts/signoff_checks.sh kopje_rtc`` on run 32's layout,
with the slice's sign-off folder of run 31 (run 25's layout, which the top was
built on) beside it. Of the checks that had ended when this record was
written, lvs, electrical and slack are open and size, design, structure, bench,
equiv, coverage, rtl, placement, gatesim, mutants, power, parasitics, corners,
grid and macros pass. The mutants check now passes in a full run with eight
checks at a time, which run 17's had not::

    OPEN  lvs          fail shorts: 2016 shorts: clk to net26821, VDD to VSS to _00000_ to _00028_, ...
    OPEN  electrical   fail slew/func/SS: 1987 pins over; worst u_steer2.column_data_n_q[222]_reg/D 0.9421 ns (at most 0.32)
    OPEN  slack        fail setup/func/SS: -0.7755 ns (at least 0), u_steer2.slice_drop_reg/QN to u_slice5/tin_drop; 1551 of 34743 endpoints miss
                       fail hold/func/FF: -0.032675 ns (at least 0), u_regs.ctrl_max_sectors[2]_reg/QN to u_counters.cfg_max_sectors[2]_reg/D; 216 of 34743 endpoints miss
    PASS  mutants      2 of 2 items passed, 1364 s

Run 36 stopped with its session after 19 checks, before drc, ir, clocks and
routing had ended and before it wrote the record. The top's own checks then
ran on their own (``SIGNOFF=0 THREADS=3 scripts/signoff_checks.sh kopje_rtc``,
c4e200b). Scan shift through all nine chains, the four-state run, cell mix and
the bump array pass. Flat timing reads -863.7 ps at SS, and hold -32.7 ps at
FF. The crossing registers of ``clk_axi`` come 63.7 to 114.2 ps ahead of
``clk``'s at SS (the tree stage had put them 43 ps ahead), 86 tree pins are
over 60 ps of slew at TT (worst 140.2 ps), and the stage margins read +143.5,
+112.7, +78.5 and +0.0 ps from sign-off (doc/correlation.rst).

Run 38 is the release run, ``signoff run signoff/kopje_rtc.toml --release -j
8`` on the same layout (2 h 30 min)::

    SIGNOFF FAIL kopje_rtc (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks,
      electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The grid of record 19 passes the IR bars on the routed top (1.23% on VDD and
1.21% on VSS against 2%), so the ir check failed only on its stale pending
row, now removed. Port registers lie within 67.2 ps of the mean arrival at SS
(66 of 2,524 over 50 ps), against 171.5 ps in run 17. Routing counts 46,273
rule violations and 7,935 shorts, and the deck 66,874 markers of 23 rules,
most of them V6 spacing. The levels check read run 31's slice folder, which
failed its clocks, because run 32 was built in that build folder on run 25's
slice. The record check compared with run 17's figures, since run 36 never
wrote run 32's.

The top's views were built from this layout (``make views-kopje_rtc``), and
each of its six stand-alone SDCs times within 0.0010 ps of the project SDC
(worst setup -775.5 ps at SS in both).

What is left
------------

The top's misses all lead back to the global route's overflow at the pin band,
which the three recorded attempts did not remove (records 16 and 21). When
this record was written the next lever was the slice's pins spread over its
whole west and east edges. Record 25 judged it at global route and found the
cause elsewhere, in the pairs' wiring that crosses between the rows inside the
column channels. The tree's insertion and the SDC's reference register (above)
come next.
