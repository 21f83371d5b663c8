Tile-in hold padding, and the route stage in two parts
======================================================

The tree stage put 9,410 hold buffers into run 43's top, 8,619 of them in the
west strip on the tile-in paths (record 28). This record measures where that
padding comes from, tries the kit's delay cells and an earlier clock for the
tile-in edge registers, and splits the route stage so that the top's global
route with its repair and its detailed route each write a database. Every tree
below starts from the same placement: run 64 rebuilt the top from synthesis in
a scratch build folder at this record's commit, and its ``4_place.odb`` is
byte-identical to run 43's. Runs 65 to 69 run the tree stage's script
(``flow/cts.tcl``) on that placement in folders of their own, with the delay
cell and the lead set from the environment.

Where the padding comes from
----------------------------

On run 43's tree at FF, a tile-in bit launches at the reference register's
early clock arrival (``u_cout_fifo3.entry_q[1453]``, 484.6 ps) and is
captured at its edge register's late arrival, 540.1 ps for
``u_steer0.edge_data_q[217]``, whose mean arrival is about the registers'
mean (522.1 ps). OpenSTA takes no common-path credit between a reference
pin's clock path and the capture path (``clock reconvergence pessimism 0.0``
in the path report), so the 5% derates on both sides of about 520 ps of
insertion leave a gap of about 55 ps, and with the uncertainty and the
register's hold time each bit needs about 64 ps of padding at FF. The edge
registers are not late: at SS all four steering units' edge registers lie
within 10 ps of the mean. The edge registers also sit beside their pins
(x = 1.2 to 9.3 um), so the padding is the whole story, and five to seven
BUFx2 on a bit, spread by legalization in the crowded strip, drive 4 to 5 fF
each and cost up to 300 ps at SS (``tin2_data[129]``: -85.9 ps of setup
behind seven hold buffers).

Delay cells (runs 64 to 66)
---------------------------

The kit's HB delay cells fall under the technology set-up's bar on cells below
x1 drive. At 1 fF and 10 ps input slew (OpenSTA on the flow's merged Liberty)
they give:

==========  ========  ========  ==========
cell        FF        SS        width
==========  ========  ========  ==========
BUFx2 (R)   13.7 ps   24.7 ps   0.270 um
HB1xp67     16.0 ps   31.1 ps   0.216 um
HB2xp67     23.1 ps   45.3 ps   0.270 um
HB3xp67     30.9 ps   61.3 ps   0.324 um
HB4xp67     39.5 ps   78.6 ps   0.378 um
==========  ========  ========  ==========

The resizer's hold repair takes the buffer with the most delay per area, so
with all four allowed it takes HB4xp67 (run 64). A new file,
``flow/hold_top.tcl``, lifts the bar for the named cell around every hold
repair at the top and sets it again afterwards.

==========================  =======  ==========  =========  ===========  ==========
tree stage (run)            cells    setup WNS   setup TNS  worst 1,000  hold FF
==========================  =======  ==========  =========  ===========  ==========
BUFx2 (43)                  9,410    -102.5 ps   -7.2 ns    +7.0 ps      -36.4 ps
HB4xp67 (64)                3,407    -194.2 ps   -20.9 ns   -20.6 ps     -41.1 ps
HB2xp67 (65)                5,209    -153.3 ps   -13.9 ns   -1.6 ps      -48.2 ps
HB3xp67 (66)                3,795    -162.1 ps   -12.2 ns   +13.3 ps     -41.4 ps
lead, BUFx2 (67)            8,603    -112.5 ps   -4.8 ns    +16.9 ps     -34.6 ps
lead, HB3xp67 (68)          3,985    -138.4 ps   -9.2 ns    -0.7 ps      -39.4 ps
timed lead, HB3xp67 (69)    3,801    -171.4 ps   -8.2 ns    +5.1 ps      -38.2 ps
==========================  =======  ==========  =========  ===========  ==========

Cells are the hold cells that the tree stage put in; setup is at SS and the
worst 1,000 is their mean slack, from the stage's summary. The delay cells cut
the count by up to two thirds, but they cost setup. Their weak drive is slow
under load: in run 64 two HB4xp67 on ``tin0_data[100]`` take 123.9 and
110.4 ps at SS on 1.6 and 1.0 fF, and overshoot at FF (hold slack +47.0 ps),
because one cell was 0.3 ps short of the 10 ps margin. A delay cell on a
shared net costs most: on ``cout3_ready`` one HB4xp67 drives three clock-gate
enables at 167.6 ps (-194.2 ps at SS). In run 64, 1,031 of the 1,052 setup
misses at SS run through a delay cell; in run 66 it is 278 of 297. Run 43,
with BUFx2 only, has 385 setup misses at SS of its own, 143 of them on
``tin2_data``.

The lead (runs 67 to 69)
------------------------

A new step of the tree stage (``flow/cts_delay.tcl``) moves the clock input
of each tile-in edge gate (``u_steer*.u_edge_gate.u_icg``) to a tree net
higher up, within 60 um, so that its registers lead the registers' mean by
35 ps at SS, inside the port registers' 50 ps. Buffers left without loads go.
In run 67 and 68 the step took the nearest predicted net, and the new wire to
the gate put ``u_steer3``'s registers 51.4 ps ahead of the mean. Run 69 times
each of the three nearest nets and keeps one only if the registers land
within 10 ps of the lead: ``u_steer0`` to ``u_steer2`` moved to 33.9, 32.5 and
39.7 ps ahead, and ``u_steer3`` stayed at the mean because none of its nets
landed in the window.

With BUFx2 the lead saves 807 cells and 2.4 ns of setup TNS. With HB3xp67 it
gives back 4.0 ns of the TNS that the delay cell costs, for six more cells.
Endpoints with hold misses before the repair rise from 2,244 to 2,264 (2,479
in run 67), from the edge registers' own fan-out. The flow takes run 69's
step and cell. Against run 43 it has 5,609 fewer hold cells and 1.0 ns more
setup TNS, and its setup WNS is 68.9 ps worse, on ``cout3_ready`` into the
coded-out buffer's clock gates (finding Q4).

The route stage in two parts
----------------------------

The route stage wrote its database only at its end, and at the top its global
route, repair and detailed route together run longer than a session. It is
now two stages: ``flow/global_route.tcl`` (global route, the repair on it,
antennas) writes ``5_2_global_route.odb``, with the slice's M6 lines back in
place, and ``flow/route.tcl`` (detailed route, the reserved-track check)
reads it and writes ``5_2_route.odb`` as before. Run 72 repeats the slice's
route stage in two parts in a scratch build folder (8 threads) from the
signed-off slice's tree (run 33's layout). Its ``5_2_route.odb`` is
byte-identical to the signed-off one (MD5 ``4e6fa690...``), with 0 detailed
route violations and 510,323 vias as before, so the slice keeps its sign-off
and is not rebuilt. The global route with its repair took 50 minutes and the
detailed route 1 h 41 min.

Global route of the new trees (runs 70 and 71)
----------------------------------------------

=====================================  ==========  ==========  ==========
global route (ten iterations)          run 49      run 70      run 71
=====================================  ==========  ==========  ==========
tree                                   run 43      run 66      run 69
overflow, all layers                   530         490         642
of it on M6                            444         434         568
M6 in the channel between the rows     219         285         453
M6 in the slice edge columns           157         118         101
M6 over the slices                     48          35          30
M6 in the strips                       20          8           5
setup at SS                            -233.6 ps   -305.0 ps   -209.6 ps
setup TNS at SS                        -27.5 ns    -28.9 ns    -25.5 ns
hold at FF                             -28.8 ps    -17.8 ps    -26.8 ps
=====================================  ==========  ==========  ==========

Run 70 is the new global-route stage of the flow on run 66's tree (7
threads); run 71 is the ten-iteration global route with the per-layer maps
(gr_map trial script, 4 threads) on run 69's tree. The split of the M6
overflow by place comes from the routing cells over capacity in the GUI's
heat maps, as in records 27 and 28. Fewer hold cells took overflow off the
slices' west pins and the strips in both runs, but the channel between the
rows swings by 170 between two trees that differ only in the tile-in gates'
clock, so that channel, not the west strip, decides the top's global route
(records 27 and 28). The lead gains setup on the global route as it did on the
tree.

The per-layer maps now come from committed scripts: ``scripts/gr_layer_maps.tcl``
dumps each layer's heat map after the stage's own global route, and
``scripts/congestion_map.py --heatmap`` draws one. From its saved heat map it
redraws record 28's run-61 picture byte for byte; run 49's picture of record
27 did not come out the same from the heat map that we kept for it, so its
exact source is not known.

The repair on the global route (run 70)
---------------------------------------

Run 70 went on into the stage's repair on run 66's tree (HB3xp67 padding, no
lead), against run 46 on run 43's tree:

=======================================  ==========================  ==========================
repair on the global route               run 46 (run 43's tree)      run 70 (run 66's tree)
=======================================  ==========================  ==========================
slew repair                              562 buffers, 509 nets       667 buffers, 609 nets
setup at SS                              -194.8 to -44.9 ps          -172.1 to -42.9 ps
                                         (41 endpoints)              (32 endpoints)
hold at FF                               -39.2 to -2.2 ps            -54.8 to -13.6 ps,
                                                                     1,147 hold cells
time (7 threads)                         about 1 h, then about 2 h   about 50 min, 35 min,
                                         for hold                    then 87 min for hold
=======================================  ==========================  ==========================

The slew and setup repairs land where run 46's did, and the hold repair is
faster but stops 13.6 ps short of the 20 ps margin. At landing the stage was
in its incremental route after detailed placement, which in run 46 had run
more than 80 minutes.

Trial detailed route (run 73)
-----------------------------

Run 73 runs the flow's two route stages on run 69's tree in a scratch build
folder, the first with ``ROUTE_REPAIR=0`` and the second with end iteration
20, on 6 threads, as run 58 did on run 43's tree. Its global route repeats run
71's (642). After the first pass it stands at 31,944 violations against run
58's 39,992, in 64.6 minutes against 39 on 10 threads:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    726      0    549      0    587      0    467      0
    EOL                  0    642      0    218      0    312      0    203      0     99      0     12
    Metal Spacing       31    292      0   1190      0    519      0    638      0   1894      0     40
    Recheck             13   3207      0   2609      0   1201      0    697      0   1171      0    109
    Short                0    828     23    489     23   1062    109   1030    129   2031     44    184
    eolKeepOut           0   3999      0    483      0   1908      0    883      0   1254      0     39

It was in its second pass at landing.

Not done
--------

No tree of this record has finished detailed routing. Runs 65 to 69 ran
the stage's script with the cell and lead from the environment, on the
placement that make built in run 64. The flow's own make at 2192a15 then
rebuilt the top to its tree in another scratch folder (4 threads): the same
placement byte for byte, and a tree whose stage summary, hold-cell count and
gate moves equal run 69's figure for figure, although the two databases differ
in their bytes. Its global route (run 74, the flow's global-route stage, 4
threads) stands at 608 (M6 543), with setup at SS -218.6 ps, against run 71's
642 on run 69's tree, so whatever differs between the two databases moves the
global route by 34.

Run 74's M6 overflow, drawn by ``scripts/congestion_map.py --heatmap`` from
the heat map that ``scripts/gr_layer_maps.tcl`` dumped on its tree (415 of it
in the channel between the rows, 116 at the slice edges, 15 over the slices):

.. image:: ../../doc/images/kopje_rtc_gr_m6_run74.png
