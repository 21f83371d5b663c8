The top on the slice of record 30, through detailed routing and sign-off
========================================================================

Record 30 rebuilt the slice with the assertion change and the reserved-track
check on the ECO layout, and signed it off with the shift constraints that
leave ``scan_en`` free (run 75's layout, run 77). No top had been routed on
that slice. Run 79 builds the top from its final views, and the sign-off
command and our own top checks judge the result (runs 82 and 83).

Build (run 79)
--------------

Run 79 is ``make top-final LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final
THREADS=10 ROUTE_CONGESTION_ITERATIONS=10 ROUTE_REPAIR=0
ROUTE_END_ITERATION=9`` in a new clone at e2865bc. Its build folder held run
75's slice with its views from ``eco/6_final`` and its sign-off folder (run
77), and the top's synthesis of run 76, whose stage stamp equals this
commit's, so make started at the floorplan. The route limits are those of
runs 32 and 58: the repair on the global route had cost about three hours on
earlier trees (records 26 and 29), and nine iterations of detailed routing
were what the session could hold. The stage stamps record the limits.

================  ==========  ===========  ==========  ==============================
stage             setup (SS)  TNS          hold (FF)   notes
================  ==========  ===========  ==========  ==============================
placement         -361.7 ps   -33,580 ps   --          ideal clocks, 110 ps allowance
tree, no repair   -412.0 ps   -35,161 ps   -98.9 ps
tree              -136.7 ps   -6,303 ps    -7.8 ps     3,546 hold cells
global route      -273.2 ps   -17,271 ps   -27.1 ps    overflow 791 (M6 739)
final             -474.1 ps   -53,136 ps   -12.5 ps    flow's extraction, 6 violations
================  ==========  ===========  ==========  ==============================

On 10 threads the floorplan took 1 minute, the grid 2, placement 6, the tree
10, the global route 25, the detailed route 45 and finishing 4. The tree
stage balanced the registers to 797.0 ps at SS (10th to 90th percentile
787.8 to 822.4 ps) and put ``clk_axi``'s 40 crossing registers at 766.4 ps.

Global route
------------

The router's table gives 791 of overflow, 739 of it on M6. Its congestion
report, which sums each routing cell over all layers, lists 224 in 208 cells.
``scripts/route_regions.py`` places them:

===========================  ========
region                       overflow
===========================  ========
column channels              91
slice edges (within 2 um)    54
over the slices              32
channel between the rows     22
north strip                  20
east strip                   4
below the south row          1
===========================  ========

The channel between the rows, which held 415 to 453 of the M6 overflow in
record 29's runs 71 and 74 on that layer's own map, now holds 22 of the
summed figure. The two measures are not the same, since a cell that is over
on M6 and has room on M4 counts only in the router's table, so the drop is
not measured on one scale. The largest group lies in the column channel west
of ``u_slice5``, at that slice's tile-in pins.

.. image:: ../../doc/images/kopje_rtc_gr_run79.png

Detailed route
--------------

=========  ===========  ==========
iteration  violations   elapsed
=========  ===========  ==========
0          32,878       16.4 min
1          4,408        15.6 min
2          3,338        4.5 min
3          173          1.7 min
4          36           0.5 min
5 to 7     30, 20, 20   0.2 min
8          6            2.2 min
9          6            0.0 min
=========  ===========  ==========

This is the first top of the project whose detailed route converges. Run 58
(run 43's tree, 9,410 BUFx2 hold buffers) fell to 1,891 after iteration 9 at
3 to 9% an iteration, and run 73 (run 69's tree, the flow's present tree
stage) had left 31,944 after its first pass and had not ended when record 29
was written. Run 79's first pass leaves about as many as run 73's, and from
iteration 1 on it falls far faster than run 58. The trees differ in the hold
cells and the tile-in lead of record 29, and the slices in their layout, so
the cause of the change is not isolated.

The six that remain are M3 spacing against VSS in the strips, on two nets of
the ``scan_en`` tree and one repeater net::

    violation type: Metal Spacing
        srcs: net:VSS net:scan_en_tree_0_259_net
        bbox = (695.9160, 125.2970) - (695.9340, 125.3110) on Layer M3

Sign-off (runs 80, 82 and 83)
-----------------------------

Run 82 is ``signoff run signoff/kopje_rtc.toml --record -j 10`` on run 79's
layout, with the slice's sign-off folder of run 77 beside it (1 h 29 min)::

    SIGNOFF FAIL kopje_rtc (not signed off): 21 passed; failed: levels, record; open: routing,
      drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The levels and record checks failed only because their pending rows no longer
had anything to cover: the slice folder is the signed-off one, and the run
wrote its figures to ``runs/signoff.csv``. Both rows are removed. Run 80 had
run the design, bench, coverage, mutants and size checks on their own while
the flow ran, with the same outcome as in run 82.

=====================  ===================================================  ===================
check                  run 82 on run 79's layout                            run 38 on run 32's
=====================  ===================================================  ===================
routing                6 M3 spacings, no short, no open                     46,273 and 7,935
                                                                            shorts
drc                    V6.S.1-2-3 only (67,407 markers in 426 windows)      23 rules, 66,874
lvs                    2 shorts into slices, no open                        2,016 shorts
setup at SS            -474.1 ps, 683 endpoints                             -775.5 ps, 1,551
hold at FF             -11.2 ps, 30 endpoints                               -32.7 ps, 216
port registers at SS   66.7 ps from the mean, 10 over 50 ps                 67.2 ps, 66 over
clock slew at TT       64.4 ps, 14 pins over 60 ps                          --
slew over 320 ps (SS)  1,398 pins                                           1,987
IR drop                1.05% (VDD), 1.16% (VSS), pass                       1.23%, 1.21%
=====================  ===================================================  ===================

Setup, hold and the slew limits miss because the route stage's repair did
not run, so the long routed nets keep only placement's repeaters. The port
registers and the clock slew miss on a tree that was balanced on the placement
estimate and not repaired after routing.
Our own checks (run 83) read the same: flat timing -518.9 ps at SS and -11.1
ps hold at FF, ``clk_axi`` to ``clk`` crossing skew 53.6 ps at FF (at most 16.4
ps at SS), 63 tree pins over 60 ps at TT, and stage margins of +73.9, +66.2 and
+39.1 ps at placement, the tree and the global route. Scan shift through all
nine chains, the four-state run, the cell mix and the bump array pass. From
``scan_en`` in shift mode the routed top has +3,891.8 ps of setup at SS and
+97.7 ps of hold at FF on the flow's extraction.

Shorts into the slices
----------------------

The two shorts lie on M6 over ``u_slice2`` and ``u_slice5``, where the top's
wires cross the slice's own M6 wires. We compared the slice's GDS with the
abstract that the top was routed on. The abstract closes each of the slice's
own M6 tracks with a thin line, but it left out every track that lies beside
a strap, over the whole width of the slice. The straps break over and beside
the SRAMs, and there the slice routes its own wires on those tracks. Twelve
pieces of slice M6 lay outside the abstract's obstructions, among them local
(0.277, 84.288) to (0.515, 84.320) under ``net29414``.

The abstract now stops a line only over the length of a strap that lies beside
its track (3de8a56), which takes its M6 obstructions from 1,802 to 2,054. The
reserved tracks stay open. A new script, ``scripts/abstract_m6_check.py``,
compares the abstract's M6 obstructions and supply pins with the slice's GDS,
and ``make`` runs it on every slice abstract made from a final layout. It
fails on the old abstract (12 pieces) and passes on the new one. No top has
been routed on the new abstract.

V6 spacing in the top grid
--------------------------

The deck's only failing rule judged is the V6 cut spacing. The markers lie in
rows along the M2 rails, about 65 nm apart, in the via stacks that join the
rails to the M7 straps, where the tool's default array puts the cuts 34 nm
apart against 45. The slice's own supply vias at the top were already drawn at
a 78 nm pitch. The stacks now take ``-cut_pitch {0.078 0.078}`` (e87bfad), and
the rebuilt grid's V6 arrays have 46 nm between cuts (seven cuts where there
were eight).

The coded-out assertions in scan shift (run 81)
-----------------------------------------------

Record 30 could not show the ``rtc_out_merge`` and ``rtc_cout_fifo`` parts of
the assertion change failing. Run 81 took the scan terms out of those two
assertions only and ran ``test=scan_shift`` on seeds 1 to 16, then 100 shifts
on seeds 1 to 8, and a scratch bench with shifts of 1 to 60 edges, full queues
at entry, stalled and random readies and no reset afterwards (4,800 shifts).
No assertion fired. Both properties rest on registers that are not behind a
clock gate. A slice's ``cout_valid`` follows its ``read_phase``, which both
slices of a pair load from their fixed phases on one reset edge, so the pair
never offers together. Each pair's coded-out credits add up to six after reset
and every edge keeps the sum. The only gated state on that loop is the source
bit of each queued sector, and a shift that rewrites it sends a credit to the
other slice, where a 2-bit count can wrap, so the sum can only fall. In RTL
simulation these two assertions therefore cannot fire in shift, and their part
of the change rests on that argument, not on a failing run. On a netlist the
chains could load any state, but the netlists carry no assertions.

The same probe showed that without a reset after shift the block can stop
accepting tiles, from lost credits and from the output buffer's gated tile
counts. The interface now says that both resets must follow scan shift.

Runs after the sign-off (84 and 85)
-----------------------------------

Two runs started from run 79's databases while the sign-off ran, and
neither reached a judged layout before landing.

Run 84 is the route stage with its own repair (``make top-final`` without the
route limits, 4 threads) on run 79's tree, as ``make signoff`` would run it.
Its global route equals run 79's (791, setup -273.2 ps at SS). On that route
the repair put 615 buffers on 552 nets for slew, which brought setup to
-166.6 ps, and the setup repair took it to -79.6 ps on 35 endpoints (worst
``u_steer2.tin_ready_reg/D``). It then started on 1,332 hold misses (worst
-27.1 ps at FF) and had been repairing them for about 50 minutes at landing, so the
stage's incremental route and the detailed route after it have not run. The
slew and setup repairs together took about 35 minutes, against about 85 in
run 70 (record 29).

Run 85 rebuilds the top from the grid with the new cut pitch (e87bfad) and
the route limits of run 79, on 8 threads. Placement and the tree come out with
run 79's figures (-136.7 ps at SS and -7.8 ps at FF after the tree). Its
global route overflows by 622 in the router's table (M6 561), 198 summed per
routing cell. Its detailed route converges as run 79's did, to 5
violations after iteration 9 (33,961 after the first pass, then 5,512, 4,045,
356, 78, 35, 35, 6, 5 and 5), in about an hour on 8 threads while other runs
shared the machine. Four are M3 spacings against VSS on the scan-enable tree
in the strips, as in run 79, and one is an M3 short between
``slice_cout_data[1582]`` and VDD. It has not been through the sign-off command, so the
grid's fix is shown on the grid's vias only, not by the deck.

Not done
--------

No top has been built with the new abstract, and none with the new grid cut
pitch has been judged by the sign-off command. The six detailed-route violations have no ECO
stage at the top to clear them. The route stage's repair, which the top's
timing, slew and clock checks need, has not run to the end on a top.
