The buses' repeaters, the south row's orientation and the tile-in hold budget
=============================================================================

Record 27 left about 220 of the top's M6 overflow in the channel between the
rows and named the far columns' tile-in and coded-out buses as its load. This
record finds why those buses leave the M6 tracks over the slices, which stay
about four-fifths free, and judges three changes at global route. Every run
rebuilds the top from synthesis to its tree in a scratch build folder on the
signed-off slice (run 33's layout, eco/6_final) and repeats the route stage's
global route with its own settings (ten congestion iterations), dumping the
per-layer maps as in record 27. Run 49 (run 43's tree, 0265cdd) is the
reference.

The south row in R0 (run 59)
----------------------------

Each pair's tile-in column register drives both of its slices, and each
coded-out column register takes both. With the south row mirrored, the two
pins of one bit lie symmetric about the channel between the rows, so we
expected every column register to be drawn to that channel and the buses from
the strips to run along it. Run 59 places both rows in R0, which puts a bit's
two pins one row pitch apart at the bit's own height. The column registers did
spread over the pin range (place picture), but the global route got worse:

=====================================  =======  ======  ==========  ==========
run                                    overall  M6      setup (SS)  hold (FF)
=====================================  =======  ======  ==========  ==========
49, south row MX (reference)           530      444     -233.6 ps   -28.8 ps
59, south row R0                       1,636    1,506   -235.9 ps   -19.0 ps
=====================================  =======  ======  ==========  ==========

In R0 the south row's south edges, which hold each slice's 66 metadata,
status, configuration, scan and clock pins, face the 4.32 um channel below
the row instead of the channel between the rows, and 469 of the M6 overflow
lies there. The channel between the rows kept 407. The buses did not move
onto the slices either: at x = 300 um the channel still carried 437 wires,
151 of them ``u_steer2``'s tile-in bus and 116 ``u_merge0``'s coded-out bus,
although both ends of each bus lie between y = 170 and 290 um.

Why the buses leave the slices
------------------------------

Placement puts a repeater on a long bus at least every 150 um
(``repair_max_wire_length``), which is less than the column pitch of
161.28 um, so most buses get repeaters over a slice. The placement stage moves
such a cell to the nearest edge of the slice's halo, and for a cell near a
slice's north or south edge that is the channel between the rows or the
channel below the south row. On run 43's tree the repeaters of the three
heaviest buses stood here (counts of cells, by 25 x 20 um box):

==================================  ====================================================
bus                                 repeaters outside the column channels
==================================  ====================================================
``u_steer3`` tile-in, 256 bits      59 below the south row (x = 100 to 125 um), 69 in
                                    the channel between the rows (x = 375 to 425 um)
``u_steer2`` tile-in                49 in the channel between the rows (x = 225 um)
``u_merge0`` coded-out              31 in the channel between the rows, 304 in the
                                    north strip
==================================  ====================================================

A bus whose repeater stands in the channel must go there and back, so the
router takes the channel for the whole span rather than the M6 tracks over
the slice at the bus's own height.

The tile-in hold budget (run 60)
--------------------------------

The tree stage put 9,410 hold buffers into run 43's top, 8,619 of them in the
west strip (x below 50 um), on the tile-in paths. Every tile-in input had a
minimum input delay of 0 counted from the register at the mean clock arrival,
and the edge registers that take the inputs sit behind their clock gate up to
about 40 ps later than that register, so with the 5% early and late derates
on about 840 ps of insertion each bit needed about 100 ps of padding (worst
``tin0_data[143]`` into ``u_steer0.edge_data_q[143]``, -102.5 ps at SS before
the repair). The crossbar's launching register and its repeated wire from the
far side of the partition cannot deliver a new value that early. We set the
tile-in minimum to 150 ps in both modes, as a budget that the integration
notes give the chip, and left every other port at 0.

=====================================  ==========  ==========  ==========
run 43 against run 60                  run 43      run 60
=====================================  ==========  ==========  ==========
hold buffers after the tree            9,410       2,630
endpoints with hold misses before      2,244       1,076
tree: setup at SS (TNS)                -102.5 ps   -113.1 ps
                                       (-7.2 ns)   (-2.5 ns)
tree: hold at FF                       -36.4 ps    +1.1 ps
global route: overflow (M6)            530 (444)   556 (514)
global route: setup at SS              -233.6 ps   -172.0 ps
global route: wire length              2.092 m     2.021 m
=====================================  ==========  ==========  ==========

It did not touch the overflow by itself: the strips lost their share, and
the channel between the rows gained it (339 on M6 against 220). The change
went into the flow (04313e8) and was taken back, because the sign-off
command's sdc check holds every input's minimum delay at 0 or below. Our CI
run at 522703a (in a clean clone, 2 threads) failed there, on the top's early
run on its synthesized netlist:

::

    FAIL  sdc          19 of 21 items passed, 105 s
            fail input_delay/func: tin0_addr[0], tin0_addr[10], tin0_addr[11] and 1141 more: [0.15, 0.55] ns as written at SS (min at most 0, max at least 0.55)

So the tile-in padding stays a design problem: the edge registers must sit
no later than the reference register, or the tree must share more of its
path with it, and the hold buffers stay in the count of finding Q3.

No cells in the channels (run 61)
---------------------------------

Run 61 adds two changes to run 60, so its figures also carry the tile-in
hold budget that was taken back; run 63 repeats it without that budget. The
floorplan cuts the standard-cell rows in the channel between the rows and
below the south row back to the column channels and strips (setting
``channel_cells 0``, 59 rows), so that nothing can be placed there. Placement blockages did the same in a first try but
global placement counted their area into every fence and diverged
(GPL-0305), so the rows themselves go. The placement stage, which moves a
cell that repair left over a slice to the nearest edge of the slice's halo,
now takes only an edge with a row; the first try without it left four
repeaters that the legalizer could not place (DPL-0036). Both scripts give
the slice a byte-identical floorplan and placement (8 threads), so the slice
is not rebuilt.

The buses' repeaters now stand in the column channels at their buses'
heights: none of the three buses above has a repeater in the channel between
the rows or below the south row, and ``u_merge0``'s 305 in the north strip
remain there, beside its coded-out buffer's band. The route stage's global
route on run 61's tree:

.. image:: ../../doc/images/kopje_rtc_gr_m6_run61.png

=====================================  ==========  ==========  ==========
global route                           run 49      run 60      run 61
=====================================  ==========  ==========  ==========
overflow, all layers                   530         556         450
of it on M6                            444         514         308
M6 in the channel between the rows     220         339         60
M6 in the slice edge columns           160         134         192
M6 over the slices                     46          65          59
M6 in the strips                       20          0           1
M2 to M5 and M7                        86          42          142
setup at SS (TNS)                      -233.6 ps   -172.0 ps   -333.5 ps
                                       (-27.5 ns)  (-15.6 ns)  (-21.6 ns)
hold at FF                             -28.8 ps    -28.0 ps    -38.7 ps
wire length                            2.092 m     2.021 m     2.056 m
hold buffers after the tree            9,410       2,630       2,165
=====================================  ==========  ==========  ==========

The channel between the rows is clear, and what remains on M6 is mostly the
routing cells at the slices' west pins (record 27), with more now on the
vertical layers of the column channels (M3, M5 and M7, 86 together), which
carry the repeaters' stubs. Setup on the global route is worse, because some
repeaters moved up to 70 um sideways into the channels and left hops longer
than 150 um: the worst path, ``u_steer3.column_credit_q[0]`` in column 3's
fence back to ``u_steer3.tin_ready`` in the west strip, has three wire
segments of 257 to 319 ps (-333.5 ps). The route stage's repair, which run 46
took from -233.6 to -44.9 ps, has not yet run on this top, and neither has its
detailed route. Run 60's hold budget is not in the flow, so run 63 judges
the rows without it.

Without the hold budget (run 63)
--------------------------------

Run 63 is run 61 with the tile-in minimum input delay back at 0, built from
1424f1a in the same scratch build folder (14 threads to the tree, 13 for the
global route). The tree put in 8,572 hold buffers, and the global route came
to 861, 681 of it on M6 and 446 of that in the channel between the rows, with
setup at -294.1 ps. The repeaters are out of the channel, but at x = 260 um
it still carries 468 wires: 142 of ``u_steer2``'s tile-in bus, 83 of
``u_steer3``'s, 80 of ``u_merge0``'s coded-out bus and 64 slice metadata
wires. So the repeaters were one cause, not the only one: the router still
prefers the channel, whose two-dimensional capacity is large (record 27), and
in run 61 the west strip without its tile-in hold buffers gave the buses other
ways out.

=====================================  ==========  ==========  ==========
global route                           run 49      run 61      run 63
=====================================  ==========  ==========  ==========
overflow (M6)                          530 (444)   450 (308)   861 (681)
M6 in the channel between the rows     220         60          446
hold buffers after the tree            9,410       2,165       8,572
setup at SS                            -233.6 ps   -333.5 ps   -294.1 ps
=====================================  ==========  ==========  ==========

Run 63 is worse than the flow without the change, so the setting goes back to
cells in the channels (``channel_cells 1``). The code for the cut rows and the
placement stage's edge choice stays. With the setting back, the top's
floorplan is byte-identical to run 43's (checked at 1424f1a's successor), and
with rows in the channels the edge choice takes the same edges as before, by
reading the code; the top's placement was not rerun with it.

What was not run
----------------

None of runs 59 to 63 went past global route in the flow, and the route
stage's repair and detailed route have not run on a top with these changes.
Run 62, a detailed route of run 61's global route without the route stage's
repair, as run 58 was for run 49, was stopped during its first pass (9,074
violations at 40%) when the hold budget was taken back, to free the machine for
run 63. The south row stays mirrored: R0 (run 59) is not in the flow.
