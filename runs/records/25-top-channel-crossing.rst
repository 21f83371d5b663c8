The top's overflow: each pair's buses cross the rows inside its column channel
==============================================================================

Run 32's global route overflowed by 8,933, almost all of it in the three
column channels and over the slices' edges beside them, at the heights of the
slices' pins (record 24). Record 21 had named the slices' pins over the whole
west and east edges as the next lever, which needs a new slice. Before
building one we judged the idea at global route on the placed top, and then
looked for the cause in the nets that overflow.

Every run here starts from run 32's synthesized top and, except where noted,
run 25's slice views. The global route is the route stage's own (the slices'
M6 rows, the layer adjustments, ten congestion iterations), run on the placed
database by a copy of the route stage's first half, on 6 or 7 threads.

============================  ==========  =========  ==========  ===========
run                           overflow    M6         M5          placement
============================  ==========  =========  ==========  ===========
39, run 32's placement        8,808       5,769      875         -333.7 ps
40, pins over whole edges     7,168       5,058      611         -338.3 ps
41, repeaters along nets      13,653      7,675      2,159       -422.1 ps
42, 22.752 um channels        524         451        6           -367.3 ps
============================  ==========  =========  ==========  ===========

Pins over the whole edges
-------------------------

Run 40 took a copy of the slice's abstract with the 288 tile-in and 291
coded-out pins spread in their order from 2.5 um to 130.7 um (before: 12.1 to
83.6 um), on the slice's M4 tracks. The top's floorplan draws the column
fences over the pins' reach, so the column registers spread over the full
height too. The overflow fell by 19%, and the map shows it in the same places
as before, 40 to 90 um from the channel between the rows. The pins' spread is
therefore not what fills the channels, and we did not build the slice.

.. image:: ../../doc/images/kopje_rtc_gr_overflow_run40.png

Repeaters moved into the channel between the rows
--------------------------------------------------

Two thirds of the nets in the overflowing routing cells are repeater nets
(``net...``), and their repeaters are often in the channel between the rows.
Placement moves the 7,836 cells that repair leaves over the slices to the
nearest edge of the slice's halo, which for a cell in a slice's middle third
is the north or south edge. For example, the net from ``wire27000`` at
(104.1, 140.7) um in the channel between the rows to ``wire26999`` at
(174.5, 89.1) um in the first column channel runs 51 um down the channel
before it turns. Run 41 moved each cell out along its nets instead (west or
east when the pins that it connects to spread wider than tall, 7,087 of the
7,836). The overflow rose to 13,653, with more of it in the column channels
and on M5 and M3. The repeaters that had gone north or south were relieving
the column channels, which are themselves full, so this change was dropped.

.. image:: ../../doc/images/kopje_rtc_gr_overflow_run41.png

The crossing inside each column channel
----------------------------------------

Each pair's column register drives the tile-in pins of both of its slices,
one in each row, and the merge registers take the coded-out data of both.
The slices' pin edges face each other across the channel between the rows,
so all of this wiring runs vertically inside the column channel. We counted
the nets of run 32's placement whose pins lie within 3 um of a column channel
and on both sides of the channel between the rows (``CROSSING_DB=... openroad
-no_init -exit scripts/channel_crossing.tcl``, which counts a slice pin at its
own place):

=============  ==============  =================================
channel (um)   nets crossing   examples
=============  ==============  =================================
164.9-176.9    587             ``u_merge0`` select logic
315.4-327.4    626             ``u_merge1.column_data_n_q[102]``
465.9-477.9    611             ``u_merge2.column_data_n_q[100]``
=============  ==============  =================================

Each of these nets passes both edges of the channel between the rows inside
its column channel. The router gives the 12 um channel about 540 vertical
tracks there: M3 (0.036 um pitch, adjustment 0.3), M5 (0.048 um, 0.25) and M7
(0.064 um, 0.25, less the supply straps), which the congestion report shows as
a vertical capacity of 25 or 26 in each of the channel's 21 routing cells. The
crossing alone fills the channel before any clock, scan enable, reset or
repeater net, and what does not fit moves onto M7 over the slices and back
through M6 at the pins' heights, where the horizontal overflow lies. The
specification's cut table counts the vertical cuts across the whole die and
has no entry for this cut.

Wider column channels
---------------------

The slices must stay on the top's M7 grid, because their supply pins are
joined to the M7 straps above them, so a column channel can only grow by a
whole M7 pitch (10.752 um). Run 42 set the channel to 22.752 um, which puts the
columns 161.28 um apart (15 pitches) and gives the router about 1,030
vertical tracks in each channel. The die grows to 705.456 x 295.11 um
(208,187 um2 against the 219,300 um2 goal) and stays about twice as wide as
tall. The channel between the rows stays at 12 um. Everything else is as in
run 39 (the same synthesized top, fences, strips and slice views). The grid
stage joined all 3,984 slice supply pin sections to the M7 straps, as before.

The same count gives 585, 578 and 579 nets in the wider channels. The global
route overflows by 524, of which 451 on M6, spread thinly over the
die rather than in the channels (map below). Its total wire length is 2.060 m
against 2.109 m in run 39, and placement reads -367.3 ps against -333.7 ps
(ideal clocks with the 110 ps allowance, worst path the same counter path from
``u_slice1``).

.. image:: ../../doc/images/kopje_rtc_gr_overflow_run42.png

What follows
------------

The column channels are 22.752 um wide from commit 0f67a42 on (a top setting,
so the slice is not rebuilt), and the plan and the design review say why
(finding C1). The requirement of plain channels of at most 12 um still holds
for the channel between the rows, which carries wiring only. The column
channels hold the pairs' column and merge registers with their wiring, and
their width follows from the crossing count above. Run 43 builds the top with
them from synthesis, on the slice that was signed off in run 37.

Run 43 (``make top-final LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final
THREADS=10`` at 0f67a42, with the route stage's own settings) reached these
figures before this record was written:

=========  ==========  ==========  ==========  ========================================
stage      setup (SS)  TNS         hold (FF)   notes
=========  ==========  ==========  ==========  ========================================
placement  -377.2 ps   -32,291 ps  --          ideal clocks, 110 ps allowance
tree       -102.5 ps   -7,207 ps   -36.4 ps    9,410 hold buffers, insertion 844.4 ps
=========  ==========  ==========  ==========  ========================================

The tree stage's hold repair stopped short of its margin on tile-in inputs
(worst ``tin3_valid`` into ``u_steer3.discard_q``), the padding of record 24.
``clk_axi``'s crossing registers stand 36.4 ps ahead of ``clk``'s at SS.
The route stage of run 43 began its global route at 06:56 with the stage's
30 congestion iterations, and it was in its 16th when this record was written.
Run 44 repeated a ten-iteration global route on run 43's tree database beside
it (4 threads, 41 minutes): 530 of overflow (444 on M6), setup -233.6 ps at SS
and hold -28.8 ps at FF on the global route's parasitics before the route
stage's repair, against 8,933, -385.6 ps and -10.6 ps on run 32's tree
(record 24).

Not done: the pins over the whole edges were judged on a copy of the slice's
abstract only, and the slice was not built that way; the repeater move of run
41 was not tried together with the wider channels. The global-route timing
that the trial script printed is not quoted, because it timed the placed
database with propagated clocks and no tree.
