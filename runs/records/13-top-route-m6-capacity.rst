Top: M6 capacity over the slices in global routing, and the first top layout
=============================================================================

Run 17 takes the top from run 16's placement (unchanged, since the floorplan
database came out identical) through a new clock tree, routing and finishing,
against the slice's views written from its final layout after the ECO (run
15). Commands, 8 threads::

    make slice-views SLICE_VIEWS_FROM=eco/6_final slice_views_source=
    make cts LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final slice_views_source=
    make route LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final slice_views_source= \
      ROUTE_CONGESTION_ITERATIONS=10 ROUTE_END_ITERATION=16 ROUTE_HOLD_MARGIN=10

``slice_views_source=`` keeps make from rebuilding the slice, whose route stamp
changed with the route script after run 15. The views' register latency at SS
is 312.9 ps (319.6 ps from the slice's clock-tree database in run 16).

Clock tree
----------

The clock gates are now measured together before any delay buffer goes in
(commit 4c70373), which put 27 buffers ahead of 23 of the 125 gates, where run
16's gate-by-gate pass put 72 ahead of 55::

    [INFO FLW-0554] 23 of 125 clock gates behind 27 delay buffers, against the free registers' 858.3 ps at 1021 registers at SS.
    [INFO FLW-0553] clk_axi tree behind 31 delay buffers: 816.3 ps at 40 crossing registers against clk's 845.3 ps at 39 at SS.

=========================  ====================  ====================
after the tree             run 16                run 17
=========================  ====================  ====================
setup at SS after repair   -204.9 ps             -158.1 ps
setup TNS after repair     -6,065 ps             -5,385.9 ps
hold at FF after repair    -71.9 ps              -47.0 ps
hold buffers               11,354                10,470
instances                  72,800                71,861
stage time                 about 60 minutes      19 minutes
=========================  ====================  ====================

No M6 capacity over the slices
------------------------------

Run 16's congestion report gave every routing cell over the slices a
horizontal capacity of 0 (9,341 overflowing cells, each with ``capacity:0``).
With the slice's M6 lines placed as the top's routing obstructions, the global
router closed the reserved tracks between them as well. A probe of its
resource report without any M6 obstruction showed a second effect: M6 over the
slices keeps only about 4 of a cell's 8 or 9 tracks before any adjustment,
because the router halves a transition layer wherever the layer below (M5,
closed by the slice's abstract) is obstructed.

The route stage now takes the M6 lines out for global routing, sets each
slice's M6 capacity to the free tracks a routing cell holds, and puts the lines
back before detailed routing::

    [INFO FLW-0582] u_slice0: 631 of 2084 M6 tracks free, 3 a routing cell, adjustment 0.125.

Trials of the global route alone on run 16's clocked database (the same
placement, 4 threads):

=====================================  ==========  ========  ==========  ===========
M6 over the slices                     iterations  overflow  of it, M6   setup (SS)
=====================================  ==========  ========  ==========  ===========
lines as obstructions (run 16)         8           593,774   517,336     -235.9 ps
1 track a cell (adjustment 0.697)      3           336,278   298,431     -195.9 ps
3 tracks a cell (adjustment 0.125)     3           56,845    41,291      -188.3 ps
3 tracks a cell                        15          18,261    11,904      -562.2 ps
=====================================  ==========  ========  ==========  ===========

The remaining overflow lies in the 150 um band round the channel between the
rows, where both rows have their pins. The fifteen iterations cleared most of
it by sending buses over the far halves of the slices, which lengthened the
wiring from 1.94 to 2.33 m and cost 370 ps of setup. The same happened in run
17's first route attempt (15 iterations: overflow 18,215, setup -534.8 ps,
TNS -83,698 ps), whose repair then ran for over half an hour in
``repair_design`` without a report line and was stopped.

Timing-critical nets first
--------------------------

The router had no slack information: ``-critical_nets_percentage`` is 0 by
default. With the worst 10% of the nets by slack kept on short routes, 8
iterations on run 17's clocked database gave an overflow of 37,432 (M6 25,939),
2.02 m of wiring and setup of -157.4 ps (TNS -8,513 ps). The route stage now
passes 10%.

No repair on the global route
-----------------------------

The route stage's repair on the global route did not get through its first
pass at the top. Stack samples of the stalled process showed why: every
repeater that ``repair_design`` inserts makes the resizer reroute the changed
nets at once (``GlobalRouter::updateDirtyRoutes``), and each of those reroutes
walks every overflowing routing cell (``FastRouteCore::check2DEdgesUsage``).
With 22,035 of overflow that stalled the stage for over 40 minutes twice. The
route stage now skips that repair when make is given ``ROUTE_REPAIR=0``, and run
17 leaves the top's timing as the tree stage repaired it. On the global route
(10 iterations, 10% of the nets critical) setup is -271.2 ps at SS (TNS
-12,722 ps) and hold -136.2 ps at FF (TNS -7,120 ps).

Detailed routing
----------------

With the end at 16 iterations, detailed routing took about 25 minutes an
iteration on 8 threads and stalled near 30,000 violations::

    [INFO DRT-0199]   Number of violations = 85722.     (first pass)
    [INFO DRT-0199]   Number of violations = 31454.     (1st optimization iteration)
        Completing 90% with 29621 violations.           (2nd optimization iteration)

At that rate the run would not have reached GDS and sign-off within the
session, so it was stopped, and run 17 routes with ``ROUTE_END_ITERATION=2``
on 12 threads (the first pass and two optimization iterations, 50 minutes)::

    [INFO DRT-0199]   Number of violations = 30013.
    [WARNING FLW-0581] Detailed route left 28212 violations (see build/kopje_rtc/reports/route/drc.rpt); the database is kept.
    m6_shapes_on_reserved_tracks 0

By kind, the report holds 10,000 shorts, 8,472 end-of-line keep-outs, 3,732
metal spacings and 3,165 cut spacings; by layer, 14,012 on M6, 3,662 on M4 and
2,581 on V6. By place they sit where the global route overflowed: 26,426 of
them lie between y = 100 and 200 um, the band round the channel between the
rows, and most of the rest in the west and east strips. No top wire lies on a slice's
own M6 track. The cause is the floorplan's, not the router's: both rows put
their pins in the halves that face the channel, so every bus converges on that
band. Spreading the pins over the slices' whole west and east edges, or a wider
channel between the rows, is the next pass's work (finding R4).

Finishing
---------

The slice's layout was replaced by run 19's (record 14) before the top's
finishing stage, and its views were written again from it (register latency
312.3 ps at SS). Because the views' stamp follows the slice's database, ``make
finish`` then started to rebuild the top from its floorplan, and was stopped.
The finishing stage was run directly instead, from the repository's root::

    SLICE_GDS=build/rtc_slice/eco/6_final.gds LEVEL=kopje_rtc THREADS=12 \
      openroad -no_init -threads 12 -exit flow/finish.tcl

The top was therefore clocked and routed against the views of run 15's slice
and is signed off against those of run 19's, whose interface timing differs by
a few picoseconds (SS latency 312.9 against 312.3 ps).

Sign-off (run 17)
-----------------

``signoff run signoff/kopje_rtc.toml --record -j 12`` on the finished top, with
the slice's run-19 views and GDS. These checks had ended when the work was
handed in:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, bench, coverage
     - pass
     - --
   * - placement, grid, power, parasitics, corners, crossings
     - pass
     - their pending rows are removed
   * - slack
     - open
     - setup -293.5 ps at SS (786 endpoints, TNS -34.1 ns), hold -135.3 ps at FF (403 endpoints); not repaired after the tree
   * - electrical
     - open
     - 1,293 pins over the 320 ps slew limit at SS, worst 1.107 ns on the scan-enable tree
   * - ir
     - open
     - 2.47% (VDD) and 2.60% (VSS) against 2%
   * - lvs
     - open
     - 753 shorts, from the detailed route's 10,000
   * - macros
     - open
     - the slice's LEF differs on M6 (the top places its M6 lines as its own obstructions)
   * - gatesim
     - open
     - rtc_pack's assertion fires in a slice from a random start
   * - equiv, rtl
     - open
     - the slices' scan_in pins, which the top's scan stitching connects, are not listed as inserted
   * - structure
     - open
     - constant AXI response outputs and unread address and data bits are not listed under [[allow]]
   * - constrained, sdc, exceptions
     - pass
     - --
   * - clocks
     - open
     - port registers up to 171.5 ps from the mean arrival at SS (941 of 2,520 over 50 ps); one clock pin at 88.6 ps at TT
   * - mutants
     - error
     - the bench's build stopped after 177 s with only a lint warning in its log; alone, in continuous integration, the check passes (721 s)

The flow's own timing on the extracted top agrees with sign-off's setup at SS
(-293.5 ps both) and is within 1 ps on hold at FF (-134.7 against -135.3 ps).

The project's own checks on run 17 (``build/checks``): scan shift through all
9 chains, cell mix and the bump array pass. Flat timing misses setup by
312.6 ps at SS and hold by 135.3 ps at FF. Clock skew at the crossing registers
reaches 96.9 ps at SS (limit 50), and clock slew at TT is over 60 ps at 43 tree
pins (worst 292.6 ps). Stage margins put placement at +146.7 ps from
sign-off's mean and the later checkpoints within 14 ps. The sign-off run ended with SIGNOFF FAIL after 83 minutes: routing is open (36
of 40 rule items fail, from the detailed route's violations), levels and goals
pass (the slice's own run 19 passes on the GDS that the top holds), and the
top's 20 figures are recorded in ``runs/signoff.csv``.
