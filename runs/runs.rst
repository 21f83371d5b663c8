Runs
====

One row for each run that decided something. Timing is at SS with the SDC's
derates and uncertainty; before the clock tree, clocks are ideal. Area is the
die; cells count the synthesized netlist (buffers and ties included) or the
placed instances where the stage is placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - 1
     - 3523231
     - kopje_rtc
     - synthesis (first top)
     - --
     - --
     - --
     - --
     - --
     - --
     - 66,555
     - `01 <records/01-top-first-synthesis.rst>`_
   * - 2
     - aa2f5d5
     - kopje_rtc
     - synthesis
     - +17.3 (no wires)
     - 0
     - --
     - --
     - --
     - --
     - 26,892
     - `01 <records/01-top-first-synthesis.rst>`_
   * - 3
     - aa2f5d5
     - rtc_slice
     - synthesis
     - +219.5 (no wires)
     - 0
     - --
     - --
     - --
     - --
     - 35,810
     - `02 <records/02-slice-placement.rst>`_
   * - 4
     - 3233a2e
     - rtc_slice
     - placement
     - +128.1
     - 0
     - +29.3
     - --
     - --
     - 18,463
     - 37,889
     - `02 <records/02-slice-placement.rst>`_
   * - 5
     - 3523231
     - kopje_rtc
     - placement (legalization stopped)
     - --
     - --
     - --
     - --
     - --
     - 189,574
     - 70,733 + 46,482 buffers
     - `03 <records/03-top-placement-first.rst>`_
   * - 6
     - e93dbe9 (scan naming fix excepted)
     - rtc_slice
     - GDS, sign-off FAIL
     - +44.6
     - 0
     - -5.4 (FF)
     - 0
     - 0
     - 18,463
     - 44,051
     - `04 <records/04-slice-to-gds.rst>`_
   * - 7
     - 6df5c58
     - kopje_rtc
     - placement
     - -667.7
     - -24,983
     - +25.5 (SS)
     - 760,438 (2-iteration global route)
     - --
     - 189,574
     - 55,590
     - `05 <records/05-top-placement.rst>`_
   * - 8
     - 5260b66
     - kopje_rtc
     - placement
     - -342.7
     - -8,327
     - --
     - --
     - --
     - 189,574
     - 57,739
     - `05 <records/05-top-placement.rst>`_
   * - 9
     - e93dbe9
     - rtc_slice
     - GDS, sign-off FAIL (4 checks)
     - +39.0
     - 0
     - -7.0 (FF)
     - 0
     - 0
     - 18,463
     - 44,068
     - `07 <records/07-slice-signoff-rerun.rst>`_
   * - 10
     - 7389027
     - kopje_rtc
     - placement (trial clone)
     - -212.6
     - -4,524
     - --
     - --
     - --
     - 187,323
     - 57,791
     - `09 <records/09-top-placement-and-clock-tree.rst>`_
   * - 11
     - 6a897f9 to afbb537
     - rtc_slice
     - GDS, sign-off FAIL (slack, clocks, electrical)
     - +31.0
     - 0
     - -28.2 (FF)
     - 0
     - 0
     - 18,472
     - 54,751
     - `08 <records/08-slice-second-pass.rst>`_
   * - 12
     - 6fef523
     - kopje_rtc
     - clock tree, with the slice's final views
     - -481.6
     - -197,352
     - -36.4 (FF)
     - 1,180,186 (3-iteration global route)
     - --
     - 187,323
     - 68,502
     - `09 <records/09-top-placement-and-clock-tree.rst>`_
   * - 13
     - 5a60417
     - rtc_slice
     - ECO and GDS, sign-off FAIL (hold, 1 endpoint), slew open
     - +16.9
     - 0
     - -1.8 (FF)
     - 0
     - 0
     - 18,472
     - 55,656
     - `10 <records/10-slice-eco.rst>`_
   * - 14
     - 221a44f
     - kopje_rtc
     - global route, stopped at its 11th iteration (machine shut down)
     - -326.6 (after the tree)
     - -21,960
     - -101.0 (FF)
     - --
     - --
     - 195,617
     - 72,204
     - `11 <records/11-top-first-route.rst>`_
   * - 15
     - a6f6214
     - rtc_slice
     - ECO and GDS, sign-off FAIL (slew, 5 pins), hold open (9 endpoints)
     - +26.8
     - 0
     - -7.6 (FF)
     - 0
     - 0
     - 18,472
     - 55,696
     - `12 <records/12-slice-rebuild-eco-slew.rst>`_
   * - 16
     - 043d65d
     - kopje_rtc
     - global route (8 iterations) and repair, slice views from its clock tree
     - -235.9 (global route)
     - -28,290
     - -118.5 (FF)
     - 593,774
     - --
     - 195,617
     - 72,800
     - `11 <records/11-top-first-route.rst>`_
   * - 17
     - 0e9574a
     - kopje_rtc
     - detailed route (3 passes) and GDS, slice views from its final layout
     - -293.5 (extracted, flow's own)
     - -34,585
     - -134.7 (FF)
     - 22,035
     - 28,212
     - 195,617
     - 71,861
     - `13 <records/13-top-route-m6-capacity.rst>`_
   * - 18
     - c52573c
     - rtc_slice
     - ECO with a second repair on its own global route, GDS, sign-off FAIL (IR 1.30% VSS)
     - +21.5
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 18,472
     - --
     - `14 <records/14-slice-eco-second-repair.rst>`_
   * - 19
     - 14cc267
     - rtc_slice
     - ECO with the row under each SRAM kept free, GDS, SIGNOFF PASS
     - +20.2
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 18,472
     - 58,298
     - `14 <records/14-slice-eco-second-repair.rst>`_
   * - 20
     - e99ac76
     - rtc_slice
     - ``make signoff`` from an empty build folder, first attempt: clock tree, then the route stage stopped in hold repair (RSZ-0060); its restart at 05f345f reached the slice's ECO and was lost when the machine was replaced
     - +40.5 (after the tree)
     - 0
     - +8.5 (FF)
     - --
     - --
     - 18,472
     - 35,777
     - `15 <records/15-rtl-freeze.rst>`_
   * - 21
     - 2f72520
     - kopje_rtc
     - placement and three-iteration global route trials for finding R4 (slice placed, not routed)
     - -281.0 (placement)
     - -9,133
     - --
     - 23,735 (3-iteration global route)
     - --
     - 195,438
     - 59,715
     - `16 <records/16-r4-pins-and-bands.rst>`_
   * - 22
     - 5d06880
     - rtc_slice
     - ``make signoff THREADS=8`` from an empty build folder on a new machine (brought to ad09515, which changes only the top's tree stage, while the slice was built): the slice through detailed routing (0 violations), its final stage, its ECO (0 violations) and views; stopped when ``make top-final`` began to route the slice again with the top's routing limits (Makefile fixed)
     - +35.5 (final, flow's extraction)
     - 0
     - +17.4 (FF)
     - --
     - 0
     - 18,472
     - 35,777
     - `17 <records/17-top-clock-balance.rst>`_
   * - 23
     - c872c5b
     - kopje_rtc
     - tree stage with clk balanced at SS, then the route stage's global route alone (trial; slice views from run 22's clock tree)
     - -154.0 (after the tree); -271.3 (global route)
     - -5,704
     - +3.2 (FF)
     - 4,850 (10-iteration global route)
     - --
     - 195,438
     - 59,774
     - `17 <records/17-top-clock-balance.rst>`_
   * - 24
     - ad09515
     - kopje_rtc
     - tree stage with a delay chain for each register on an upper tree net (trial, run 23's placement, 4 threads)
     - -154.0 (after the tree)
     - -5,654
     - +3.9 (FF)
     - --
     - --
     - 195,438
     - 59,774
     - `17 <records/17-top-clock-balance.rst>`_
   * - 25
     - 79912fa
     - rtc_slice
     - ``make eco LEVEL=rtc_slice THREADS=8`` in a clean clone (grid that joins the halo-edge rails, placement allowance 40 ps): grid stage's longest rail without a via 5.4 um, tree stage with 7,001 hold buffers, global route clean, detailed route and ECO with 0 violations, views; 4 h 44 min
     - +48.1 (ECO, flow's extraction)
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 18,472
     - 37,790
     - `22 <records/22-slice-frozen-rtl-signoff.rst>`_
   * - 26
     - 5b06a3f
     - rtc_slice
     - sign-off command on run 22's layout (5d06880, frozen RTL, spread pins), ``-j 4 --record``: SIGNOFF PASS, 27 passed
     - +38.0
     - 0
     - +11.8 (FF)
     - --
     - 0
     - 18,454
     - 35,774
     - `22 <records/22-slice-frozen-rtl-signoff.rst>`_
   * - 27
     - e83ce97
     - kopje_rtc
     - ten-iteration global route of run 24's tree with M6 over the slices by runs of rows (trial, 4 threads)
     - -334.3 (global route)
     - -38,829
     - -83.3 (SS)
     - 7,430
     - --
     - 195,438
     - 59,774
     - `21 <records/21-top-m6-capacity-and-strips.rst>`_
   * - 28
     - e83ce97
     - kopje_rtc
     - RTL of f2122a9 synthesized, floorplanned and placed as is (trial, 2 threads), ten-iteration global route without a tree
     - -294.7 (placement)
     - -11,685
     - --
     - 7,129
     - --
     - 195,438
     - 59,774
     - `21 <records/21-top-m6-capacity-and-strips.rst>`_
   * - 29
     - e83ce97
     - kopje_rtc
     - as run 28 with 15 um routing strips at the south and north edges (trial, 3 threads): global route without a tree; then the tree stage with the re-stitch and inputs' registers 40 ps ahead, and its global route
     - -298.8 (placement); -91.9 (after the tree)
     - -6,591 (after the tree)
     - +2.3 (FF)
     - 7,054 (without the tree); 8,397 (after the tree)
     - --
     - 212,425
     - 61,237
     - `21 <records/21-top-m6-capacity-and-strips.rst>`_
   * - 30
     - e83ce97
     - kopje_rtc
     - run 29's placement through the tree stage with the re-stitch and no lead for the inputs' registers (trial, 3 threads): 9,143 hold buffers for 2,059 endpoints
     - -119.1 (after the tree)
     - -11,952
     - +26.1 (SS)
     - --
     - --
     - 212,425
     - 61,237
     - `20 <records/20-top-scan-restitch.rst>`_
   * - 31
     - 79912fa
     - rtc_slice
     - sign-off command and own checks on run 25's layout (``scripts/signoff_checks.sh rtc_slice``, 6 threads): SIGNOFF FAIL on clocks alone (port registers 63.2 ps from the mean at SS, 3 of 637 over 50 ps), 26 passed
     - +48.1
     - 0
     - +13.4 (FF)
     - --
     - 0
     - 18,454
     - 35,774
     - `22 <records/22-slice-frozen-rtl-signoff.rst>`_
   * - 32
     - a215a57
     - kopje_rtc
     - ``make top-final LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final THREADS=10 ROUTE_CONGESTION_ITERATIONS=10 ROUTE_REPAIR=0`` on run 25's slice: placement, tree stage (9,520 hold buffers), ten-iteration global route, the detailed route's first pass (stopped in its first iteration and made again from run 34's global route with end iteration 0), finishing run directly, GDS
     - -114.2 (after the tree); -385.6 (global route); -775.5 (final, flow's extraction)
     - -119,394
     - -32.7 (FF)
     - 8,933
     - 47,088
     - 195,438
     - 70,233
     - `24 <records/24-top-detailed-route.rst>`_
   * - 33
     - f5532e9
     - rtc_slice
     - ``make eco LEVEL=rtc_slice THREADS=4`` on run 25's final layout, with the port-register clock step (11 registers moved to another leaf, 2 delayed), its final stage and views; detailed route 14,451 to 0 violations in seven passes; 3 h 40 min
     - +45.7 (ECO final, flow's extraction)
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 18,472
     - --
     - `23 <records/23-slice-port-skew-eco.rst>`_
   * - 34
     - a215a57
     - kopje_rtc
     - trial A: run 32's tree, the route stage's global route on 3 threads (47 minutes, database kept) and its repair, stopped after 17 minutes in ``repair_design`` without a progress row (stack: rerouting in ``updateDirtyRoutes``)
     - -385.6 (global route)
     - -33,799
     - -10.6 (FF)
     - 8,933
     - --
     - 195,438
     - 70,233
     - `24 <records/24-top-detailed-route.rst>`_
   * - 35
     - f5532e9
     - rtc_slice
     - ``THREADS=6 scripts/signoff_checks.sh rtc_slice`` on run 33's layout: the sign-off command with ``--record`` (every check passes, clocks 36.5 ps at SS; its one failing item is the stale pending row rtc_slice:clocks, then removed) and every own check passes
     - +45.7
     - 0
     - +13.5 (FF)
     - --
     - 0
     - 18,454
     - 35,774
     - `23 <records/23-slice-port-skew-eco.rst>`_
   * - 36
     - a215a57
     - kopje_rtc
     - ``THREADS=8 scripts/signoff_checks.sh kopje_rtc`` on run 32's layout (scripts of 2a4fd75): the sign-off command with ``--record`` stopped with its session after 19 checks (lvs, electrical and slack open, the rest passed) and wrote no record; the own checks ran afterwards with ``SIGNOFF=0`` (c4e200b, 3 threads): scan shift, four-state, cell mix and bump array pass, flat timing, clock skew at the crossing registers (up to 118.9 ps), clock slew at TT (86 tree pins, 140.2 ps) and stage margins (+143.5 ps at placement) fail
     - -775.5
     - -117,400
     - -32.7 (FF)
     - --
     - 47,088 (router); deck not yet judged
     - 195,438
     - 70,233
     - `24 <records/24-top-detailed-route.rst>`_
   * - 37
     - 2a4fd75
     - rtc_slice
     - ``signoff run signoff/rtc_slice.toml --release -j 4`` on run 33's layout (f5532e9) after run 35's record: SIGNOFF PASS, 28 passed
     - +45.7
     - 0
     - +13.5 (FF)
     - --
     - 0
     - 18,454
     - 35,774
     - `23 <records/23-slice-port-skew-eco.rst>`_
   * - 38
     - a215a57
     - kopje_rtc
     - ``signoff run signoff/kopje_rtc.toml --release -j 8`` on run 32's layout (scripts of c4e200b): SIGNOFF FAIL, 20 passed; routing, drc, lvs, slack, clocks, electrical fail, ir passes its bars (1.23% VDD, 1.21% VSS) and fails only on the stale pending row, levels reads run 31's slice folder, record compares with run 17's figures; 2 h 30 min
     - -775.5
     - -117,400
     - -32.7 (FF)
     - --
     - 46,273 router rules, 7,935 shorts; 23 deck rules
     - 195,438
     - 70,233
     - `24 <records/24-top-detailed-route.rst>`_
   * - 39
     - a215a57
     - kopje_rtc
     - ten-iteration global route of run 32's placement with the route stage's own settings (trial, 3 threads)
     - --
     - --
     - --
     - 8,808 (M6 5,769)
     - --
     - 195,438
     - --
     - `25 <records/25-top-channel-crossing.rst>`_
   * - 40
     - c4e200b
     - kopje_rtc
     - trial: floorplan to global route with a copy of the slice's abstract whose tile-in and coded-out pins are spread over the whole west and east edges (6 threads)
     - -338.3 (placed)
     - -33,740
     - --
     - 7,168 (M6 5,058)
     - --
     - 195,438
     - --
     - `25 <records/25-top-channel-crossing.rst>`_
   * - 41
     - c4e200b
     - kopje_rtc
     - trial: placement that moves cells out from over the slices along their nets (7,087 of 7,836 west or east), then global route (7 threads)
     - -422.1 (placed)
     - -30,438
     - --
     - 13,653 (M6 7,675)
     - --
     - 195,438
     - --
     - `25 <records/25-top-channel-crossing.rst>`_
   * - 42
     - c4e200b
     - kopje_rtc
     - trial: column channels of 22.752 um, floorplan to global route (7 threads)
     - -367.3 (placed)
     - -32,549
     - --
     - 524 (M6 451)
     - --
     - 208,187
     - --
     - `25 <records/25-top-channel-crossing.rst>`_
   * - 43
     - 0f67a42
     - kopje_rtc
     - ``make top-final LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final THREADS=10`` on run 33's slice, with 22.752 um column channels and the route stage's own settings: placement -377.2 ps, tree stage -102.5 ps (TNS -7,207 ps, 9,410 hold buffers, insertion 844.4 ps); the route stage's 30-iteration global route was running at landing
     - -102.5 (tree)
     - -7,207
     - -36.4 (FF)
     - --
     - --
     - 208,187
     - --
     - `25 <records/25-top-channel-crossing.rst>`_
   * - 44
     - 0f67a42
     - kopje_rtc
     - ten-iteration global route of run 43's tree database with the route stage's own settings (trial beside run 43, 4 threads, 41 minutes)
     - -233.6
     - -27,501
     - -28.8 (FF)
     - 530 (M6 444)
     - --
     - 208,187
     - --
     - `25 <records/25-top-channel-crossing.rst>`_
   * - 45
     - 750ec3e
     - kopje_rtc
     - route stage of run 43's tree with its own 30 congestion iterations (``make top-final ... THREADS=7``): global route 4 h 37 min, 546 of overflow (543 on M6, 14 in the routing cells), 2.349 m of wire, mean clock latency 876.6 ps; stopped in the repair's buffering at landing
     - -781.9 (global route)
     - -114,952
     - -117.6 (FF)
     - 546 (M6 543)
     - --
     - 208,187
     - --
     - `26 <records/26-top-route-stage.rst>`_
   * - 46
     - 750ec3e
     - kopje_rtc
     - route stage of run 43's tree with ``ROUTE_CONGESTION_ITERATIONS=10`` (7 threads): global route 41 minutes, 530 of overflow (444 on M6); repair on the global route: 562 buffers for 509 slew violations and setup from -194.8 to -44.9 ps in about 1 h, hold from -39.2 to -2.2 ps at FF in about 2 h; then the incremental route after detailed placement, still running at landing
     - -44.9 (repair)
     - -577 (41 endpoints)
     - -2.2 (FF)
     - 530 (M6 444)
     - --
     - 208,187
     - --
     - `26 <records/26-top-route-stage.rst>`_
   * - 47
     - 750ec3e
     - kopje_rtc
     - ten-iteration global route of run 43's tree without the resistance-aware layer assignment (trial, 1 thread, 35 minutes)
     - -411.7 (global route)
     - -40,350
     - -25.6 (FF)
     - 472 (M6 392)
     - --
     - 208,187
     - --
     - `26 <records/26-top-route-stage.rst>`_
   * - 48
     - 750ec3e
     - kopje_rtc
     - ten-iteration global route of run 43's tree with M4's layer adjustment at 0 in place of 0.2 (trial, 1 thread, 34 minutes)
     - -197.2 (global route)
     - -28,982
     - -28.3 (FF)
     - 491 (M6 451)
     - --
     - 208,187
     - --
     - `26 <records/26-top-route-stage.rst>`_
   * - 49
     - 5577352
     - kopje_rtc
     - ten-iteration global route of run 43's tree with the stage's settings and the GUI's per-layer heat maps (trial, 4 threads, 38 minutes): repeats run 46 exactly; M6 overflow by place 219 in the channel between the rows, 157 at the slice edges, 48 over the slices, 20 in the strips
     - -233.6 (global route)
     - -27,501
     - -28.8 (FF)
     - 530 (M6 444)
     - --
     - 208,187
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 50
     - 5577352
     - kopje_rtc
     - run 49 with the CUGR global router (``-use_cugr``, trial, 4 minutes): 10,462 of wire overflow in its own count, 682 routing cells over capacity, most in the west strip
     - -586.4 (global route)
     - -59,929
     - -22.4 (FF)
     - see record
     - --
     - 208,187
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 51
     - 5577352
     - kopje_rtc
     - run 49 with routing cells that lie mostly over a slice counted as the slice's (trial, 41 minutes)
     - -291.8 (global route)
     - -31,930
     - -32.4 (FF)
     - 778 (M6 689)
     - --
     - 208,187
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 52
     - 5577352
     - kopje_rtc
     - run 49 with a region adjustment of 0.2 on M2, M4 and M6 over the channel between the rows (trial); the router's table reads M4's resource as 65,323,498, so not a valid test
     - -209.7 (global route)
     - -31,582
     - -27.7 (FF)
     - 1,321 (M6 1,067)
     - --
     - 208,187
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 53
     - 5577352
     - kopje_rtc
     - top rebuilt to its tree with the channel between the rows at 24 um in place of 12 (setting changed in a scratch clone, not committed; ``make build/kopje_rtc/5_1_cts.odb ... THREADS=10``): die 703.08 x 306.99 um, 8,971 hold buffers
     - -107.0 (tree)
     - -7,959
     - +5.6 (FF)
     - --
     - --
     - 215,838
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 54
     - 5577352
     - kopje_rtc
     - ten-iteration global route of run 53's tree (trial, 39 minutes): the wider channel draws more of the buses and the narrower strips overflow on M2 and M4
     - -164.1 (global route)
     - -20,482
     - -15.0 (FF)
     - 1,075 (M6 567)
     - --
     - 215,838
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 55
     - 5577352
     - kopje_rtc
     - run 54 with run 51's change (trial, 38 minutes); timing not reported
     - --
     - --
     - --
     - 1,092 (M6 587)
     - --
     - 215,838
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 56
     - 5577352
     - kopje_rtc
     - run 49 with the routing cells that hold the slices' edge pins left at the router's own M6 capacity (trial, 39 minutes)
     - -225.6 (global route)
     - -30,084
     - -29.1 (FF)
     - 825 (M6 755)
     - --
     - 208,187
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 57
     - 5577352
     - kopje_rtc
     - run 49 with region adjustments over the channel between the rows, M2 0.6 and M6 0.15 (trial, 39 minutes)
     - -280.9 (global route)
     - -46,494
     - -33.6 (FF)
     - 1,674 (M6 1,355)
     - --
     - 208,187
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 58
     - 5577352
     - kopje_rtc
     - the route stage's script on run 43's tree in a scratch build folder with ``ROUTE_REPAIR=0``, ten congestion iterations and end iteration 20 (trial, 10 threads): run 49's global route, then the detailed route at 39,992 violations after iteration 0, 11,334 after 1, 2,319 after 6, 1,891 after 9; still routing at landing
     - --
     - --
     - --
     - 530 (M6 444)
     - 1,891 (iteration 9)
     - 208,187
     - --
     - `27 <records/27-top-m6-overflow-map.rst>`_
   * - 59
     - 0265cdd (trial change)
     - kopje_rtc
     - tree (8,713 hold buffers) and the route stage's global route in a scratch build folder (10 threads), both rows R0 instead of the south row MX
     - -235.9 (global route)
     - -28,523.9
     - -19.0 (FF)
     - 1,636 (M6 1,506)
     - --
     - 208,187
     - 70,626
     - `28 <records/28-top-bus-repeaters.rst>`_
   * - 60
     - 286a754 (trial change)
     - kopje_rtc
     - tree (2,630 hold buffers against run 43's 9,410) and the route stage's global route in a scratch build folder (7 threads), tile-in minimum input delay 150 ps (taken back: the sign-off command's sdc check holds input minimums at 0 or below)
     - -172.0 (global route)
     - -15,563.3
     - -28.0 (FF)
     - 556 (M6 514)
     - --
     - 208,187
     - 64,059
     - `28 <records/28-top-bus-repeaters.rst>`_
   * - 61
     - 04313e8 (as committed; built in a scratch build folder)
     - kopje_rtc
     - tree (2,165 hold buffers) and the route stage's global route (7 and 12 threads), run 60 (with its tile-in hold budget) and no cells in the channel between the rows or below the south row
     - -333.5 (global route)
     - -21,558.6
     - -38.7 (FF)
     - 450 (M6 308)
     - --
     - 208,187
     - 63,274
     - `28 <records/28-top-bus-repeaters.rst>`_
   * - 62
     - 04313e8
     - kopje_rtc
     - the route stage's script on run 61's tree in a scratch build folder with ``ROUTE_REPAIR=0``, ten congestion iterations and end iteration 20 (trial, 14 threads), as run 58; stopped in its first pass at 40% (9,074 violations) when run 60's hold budget was taken back
     - --
     - --
     - --
     - 450 (M6 308)
     - see record 28
     - 208,187
     - --
     - `28 <records/28-top-bus-repeaters.rst>`_
   * - 63
     - 1424f1a (built in a scratch build folder)
     - kopje_rtc
     - tree (8,572 hold buffers) and the route stage's global route (14 and 13 threads), run 61 without the tile-in hold budget: the cut rows alone, taken back to cells in the channels
     - -294.1 (global route)
     - -19,113.0
     - -30.7 (FF)
     - 861 (M6 681)
     - --
     - 208,187
     - 69,742
     - `28 <records/28-top-bus-repeaters.rst>`_
   * - 64
     - d526a0d (trial setting: HB1xp67 to HB4xp67 allowed, no lead)
     - kopje_rtc
     - top from synthesis to its tree by make in a scratch build folder (12 threads); placement byte-identical to run 43's; hold repair takes HB4xp67: 3,407 hold cells
     - -194.2 (tree)
     - -20,894.9
     - -41.1 (FF)
     - --
     - --
     - 208,187
     - 64,839
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 65
     - d526a0d (trial setting: HB2xp67, no lead)
     - kopje_rtc
     - tree stage's script on run 64's placement (6 threads): 5,209 hold cells
     - -153.3 (tree)
     - -13,929.0
     - -48.2 (FF)
     - --
     - --
     - 208,187
     - 66,641
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 66
     - d526a0d (trial setting: HB3xp67, no lead)
     - kopje_rtc
     - tree stage's script on run 64's placement (6 threads): 3,795 hold cells
     - -162.1 (tree)
     - -12,199.5
     - -41.4 (FF)
     - --
     - --
     - 208,187
     - 65,227
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 67
     - d526a0d (trial: untimed lead, BUFx2)
     - kopje_rtc
     - tree stage's script on run 64's placement (4 threads), tile-in lead by predicted arrival with BUFx2 hold buffers: 8,603
     - -112.5 (tree)
     - -4,795.9
     - -34.6 (FF)
     - --
     - --
     - 208,187
     - 70,035
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 68
     - d526a0d (trial: untimed lead, HB3xp67)
     - kopje_rtc
     - as run 67 with HB3xp67: 3,985 hold cells; u_steer3's edge registers 51.4 ps ahead of the mean
     - -138.4 (tree)
     - -9,178.5
     - -39.4 (FF)
     - --
     - --
     - 208,187
     - 65,417
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 69
     - d526a0d (as committed; run from the stage's script)
     - kopje_rtc
     - tree stage's script on run 64's placement (4 threads), timed lead and HB3xp67: 3,801 hold cells; three edge gates 32.5 to 39.7 ps ahead of the mean, u_steer3 kept
     - -171.4 (tree)
     - -8,240.0
     - -38.2 (FF)
     - --
     - --
     - 208,187
     - 65,232
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 70
     - 2192a15 (run 66's tree)
     - kopje_rtc
     - the global-route stage (flow/global_route.tcl) on run 66's tree in a scratch build folder (7 threads): ten-iteration global route 490 (M6 434); its repair: 667 slew buffers, setup to -42.9 ps (32 endpoints), hold to -13.6 ps at FF with 1,147 hold cells; incremental route still running at landing
     - -42.9 (repair)
     - -385.2 (32 endpoints)
     - -13.6 (FF)
     - 490 (M6 434)
     - --
     - 208,187
     - --
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 71
     - d526a0d (run 69's tree)
     - kopje_rtc
     - ten-iteration global route of run 69's tree with the per-layer heat maps (trial script, 4 threads): M6 overflow 453 in the channel between the rows, 101 at the slice edges, 30 over the slices, 5 in the strips
     - -209.6 (global route)
     - -25,454.2
     - -26.8 (FF)
     - 642 (M6 568)
     - --
     - 208,187
     - --
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 72
     - 2192a15
     - rtc_slice
     - the slice's route stage in two parts (flow/global_route.tcl, then flow/route.tcl) in a scratch build folder (8 threads) on the signed-off slice's tree: 5_2_route.odb byte-identical to run 33's, so the slice is not rebuilt; 50 minutes and 1 h 41 min
     - --
     - --
     - --
     - --
     - 0
     - 18,472
     - --
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 73
     - 2192a15 (run 69's tree)
     - kopje_rtc
     - trial detailed route of run 69's tree in a scratch build folder: the global-route stage with ``ROUTE_REPAIR=0`` (642, as run 71), then the detailed-route stage with end iteration 20 (6 threads); 31,944 violations after the first pass (run 58: 39,992), second pass running at landing
     - --
     - --
     - --
     - 642 (M6 568)
     - 31,944 (iteration 0)
     - 208,187
     - --
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 74
     - 2192a15
     - kopje_rtc
     - the flow's own make from synthesis through the global-route stage in a scratch build folder on the signed-off slice (4 threads): tree stage equal to run 69's figure for figure, global route 608 (M6 543); its repair on the global route had not ended at landing
     - -218.6 (global route)
     - -25,808.2
     - -27.0 (FF)
     - 608 (M6 543)
     - --
     - 208,187
     - --
     - `29 <records/29-top-hold-cells-and-route-split.rst>`_
   * - 75
     - d38de21
     - rtc_slice
     - ``make eco`` on a new machine (8 threads) with the assertion change; global route 0 overflow, detailed route 0 violations and no M6 shape on a reserved track, finish +35.6 ps at SS and +13.3 ps hold at FF; ECO, views and sign-off below in record 30
     - +35.6 (finish)
     - 0.0
     - +13.3 (FF)
     - 0
     - 0
     - 18,472
     - 35,816
     - `30 <records/30-scan-shift-assertions-and-scan-enable-timing.rst>`_
   * - 76
     - 5d6e788
     - kopje_rtc
     - the top through placement on run 75's tree-stage views (4 threads), for ``scan_en`` in shift mode at placement (setup +4,125.6 ps at SS, hold +93.0 ps at FF, ideal clocks)
     - -403.0 (placement)
     - -33,479.9
     - --
     - --
     - --
     - 208,187
     - 60,525
     - `30 <records/30-scan-shift-assertions-and-scan-enable-timing.rst>`_
   * - 77
     - d38de21
     - rtc_slice
     - the sign-off command on run 75's ECO layout (8 threads) with 5d6e788's shift constraints: SIGNOFF PASS, 27 checks passed; setup from ``scan_en`` in shift mode +5,339.5 ps at SS; our own checks pass except the stage margins (tree +25.8 ps against 25)
     - +26.6
     - 0.0
     - +11.5 (FF)
     - 0
     - 0
     - 18,454
     - 35,813
     - `30 <records/30-scan-shift-assertions-and-scan-enable-timing.rst>`_
   * - 78
     - 5d6e788
     - kopje_rtc
     - run 76 continued through the tree stage (4 threads): setup at SS -171.2 ps, hold at FF -23.6 ps; from ``scan_en`` in shift mode on placement parasitics +3,989.6 ps setup at SS and +99.6 ps hold at FF
     - -171.2 (tree)
     - -7,920.5
     - -23.6 (FF)
     - --
     - --
     - 208,187
     - --
     - `30 <records/30-scan-shift-assertions-and-scan-enable-timing.rst>`_
   * - 79
     - e2865bc
     - kopje_rtc
     - ``make top-final`` on run 75's slice views (10 threads), route stage's repair skipped, ten congestion iterations, end iteration 9: global route 791 (M6 739), detailed route 6 violations after iteration 9, the first top route that converges; finish -474.1 ps at SS and -12.5 ps hold at FF in the flow's extraction
     - -474.1 (finish)
     - -53,136.4
     - -12.5 (FF)
     - 791
     - 6
     - 208,187
     - 52,561
     - `31 <records/31-top-on-the-new-slice-through-detailed-route.rst>`_
   * - 80
     - e2865bc
     - kopje_rtc
     - the sign-off command's design, bench, coverage, mutants and size checks on the top (3 jobs): all pass, mutant survivors 14 and 110
     - --
     - --
     - --
     - --
     - --
     - --
     - 35,433
     - `31 <records/31-top-on-the-new-slice-through-detailed-route.rst>`_
   * - 81
     - e2865bc
     - kopje_rtc
     - bench probe of the coded-out assertions in scan shift (scratch RTL without their scan terms, 16 seeds of ``test=scan_shift`` and 4,800 shifts of a scratch bench): none fires; they rest on ungated registers
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `31 <records/31-top-on-the-new-slice-through-detailed-route.rst>`_
   * - 82
     - e2865bc
     - kopje_rtc
     - the sign-off command on run 79's layout (``--record``, 10 jobs, 1 h 29 min): SIGNOFF FAIL, 21 passed; routing (6), drc (V6 spacing only), lvs (2 shorts into slices), slack, clocks and electrical open; levels and record failed only on their stale pending rows; IR drop 1.05% (VDD) and 1.16% (VSS)
     - -474.1
     - -53,120
     - -11.2 (FF)
     - --
     - 6
     - 208,187
     - 35,433
     - `31 <records/31-top-on-the-new-slice-through-detailed-route.rst>`_
   * - 83
     - e2865bc
     - kopje_rtc
     - our own top checks on run 79's layout: scan shift, four-state, cell mix and bumps pass; flat timing -518.9 ps at SS and -11.1 ps hold at FF, clock skew (clk_axi to clk 53.6 ps at FF), clock slew at TT and stage margins miss
     - -518.9 (flat)
     - -55,240.3
     - -11.1 (FF)
     - --
     - --
     - --
     - --
     - `31 <records/31-top-on-the-new-slice-through-detailed-route.rst>`_
   * - 84
     - e2865bc
     - kopje_rtc
     - the route stage with its own repair on run 79's tree (4 threads): global route as run 79's, then 615 slew buffers (-166.6 ps) and setup repair to -79.6 ps on 35 endpoints; hold repair of 1,332 endpoints still running at landing, no detailed route
     - -79.6 (global route, repair)
     - -735.9
     - -27.1 (FF, before hold repair)
     - 791
     - --
     - 208,187
     - --
     - `31 <records/31-top-on-the-new-slice-through-detailed-route.rst>`_
   * - 85
     - e87bfad
     - kopje_rtc
     - the top rebuilt from the grid with the 78 nm cut pitch of the M2-to-M7 stacks, route limits of run 79 (8 threads): global route 622 (M6 561), detailed route 5 violations after iteration 9; finish not judged by the sign-off command
     - -288.2 (global route)
     - --
     - -21.8 (FF)
     - 622
     - 5
     - 208,187
     - --
     - `31 <records/31-top-on-the-new-slice-through-detailed-route.rst>`_
