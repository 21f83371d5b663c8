Kopje-RTC specification
=======================

Kopje-RTC is the write-side lossless compressor for FP16 render targets in
one GPU memory partition. Tiles of 8x8 RGBA FP16 pixels (512 bytes) arrive from
the L2 crossbar on four tile-in ports, are coded into 32-byte sectors by eight
compression slices, and leave on four coded-out ports towards the memory
controller, with one 32-bit metadata record per tile that tells the reader how
many sectors the tile took. The block is built in ASAP7 for 1.0 GHz at the slow
corner. It is made of eight copies of one partition, ``rtc_slice``, which is
hardened once, and a top level, ``kopje_rtc``, that steers tiles to the slices,
merges their sectors and records, and holds the AXI4-Lite registers.

Everything seen at the ports, the registers and the coded format are given in
the chapter *Kopje-RTC interface*. This chapter explains how the block meets
them: the rates and sizes, the slice and top micro-architecture, clocks and
resets, test, floorplan, and the timing and power budgets.

Rates and sizes
---------------

A slice packs ``PACK_LANES`` fields a cycle. A tile has 256 values, so a slice
codes one tile every 256 / ``PACK_LANES`` cycles, and eight slices code
``8 x 512 x PACK_LANES / 256 = 16 x PACK_LANES`` bytes a cycle. At the planned
8 lanes that is 128 bytes a cycle, exactly the four tile-in ports at one
256-bit beat a cycle each. Nothing in a slice may therefore lose a cycle, for
any tile. The RTL is built for 8 lanes, the only value in the accepted range
of 6 to 8 that splits a group's 16 fields evenly over whole cycles; other
values stop elaboration.

At full rate each port alternates its tiles between the two slices of its pair,
so a slice receives a 16-beat burst every 32 cycles. This holds while no index
is written again while it is in flight. A second write of an index that is
still in flight goes to the same slice, so repeated indices break the
alternation, and both writes of a pair reach one slice as 32 beats back to
back, where the plan sized the slice's transpose queue for 16-beat bursts. In
simulation of the RTL with every output ready (record 30), a port whose tiles
all have one index takes a tile every 32 cycles, half its rate. Writes in
pairs of one index (A, A, B, B, ...) of mixed tiles on all four ports took
1,062 to 1,076 cycles for 60 tiles a port against 960, about 115 bytes a
cycle, and 1,090 cycles with every tile coded. Raw pairs took 960. The resources of a slice
are then fully used:

=========================  ============================================  ==========
resource                   use per tile                                  in 32 cycles
=========================  ============================================  ==========
input SRAM (single port)   16 writes, 16 reads (coded or raw)            32
packer                     16 groups, two cycles each (coded tiles)      32
output SRAM (single port)  up to 16 writes and 16 reads, alternating     32
coded-out slot at merge    one cycle in two                              16 sectors
=========================  ============================================  ==========

The output SRAM and the merge slot are the reason a raw tile can still run at
full rate: a raw tile has 16 sectors, and it gets exactly the 16 write cycles
and 16 read cycles that the alternating schedule gives it. A coded tile never
needs more than 15 sectors (a tile of 16 or more is stored raw), so its 16-word
output slot never overflows.

The fill pointer of the packer advances by at most ``38 + 8 x 16 = 166`` bits
a cycle: the header of a group and eight fields of the widest kind (delta
width 5 and mantissa width 11).

Sizes
~~~~~

The plan estimated 27,000 cells and 6,000 flops for a slice and 16,000 cells and
13,000 flops for the top. Synthesis at full size, with ``PACK_LANES`` at 8,
gave the figures below (run table, runs 3 and 8; the unit figures that follow
are from runs 2 and 3). The slice is a third
larger than planned, mostly in flops: the three-subblock queue and its output
register alone hold 3,072 bits, and the packer keeps several 256-bit stages. We
take the synthesized sizes as the plan from here: about 36,000 cells and
10,200 flops a slice, and about 31,000 cells and 13,800 flops at the top (after
the timing fixes of the first top placement). Both
stay well inside the locked size bar (1.5 times ``cells``).

==========  ======  =========  ============  ======  ==================
level       cells   of which   flops         clock   size bar
                    buffers                  gates   (cells x 1.5)
==========  ======  =========  ============  ======  ==================
rtc_slice   35,810  2,517      10,220        60      81,000
kopje_rtc   30,551  1,669      13,756        117     48,000
==========  ======  =========  ============  ======  ==================

Per unit, the slice's coding pipeline takes 18,610 cells (the packer 14,133),
the transpose 7,108, ingress 5,501, egress 4,294 and the metadata buffer 261. At
the top the four coded-out buffers take 3,192 cells each, the four steering
units 2,268 each, the metadata merge 2,392 and the counters 2,154.

Slice
-----

Data flows from west to east through the slice's units.

=====================  ============================================================
unit                   job
=====================  ============================================================
``rtc_ingress``        tile-in registers, configuration latch, input SRAM writes
                       into four tile slots, per-group widths and the raw decision
                       as the beats arrive, tile descriptors, tile-in credits
``rtc_transpose``      input SRAM reads, the subblock queue, regather of a
                       subblock by channel and plane
``rtc_coder``          the coding pipeline: ``rtc_exp_coder`` (exponent deltas),
                       ``rtc_mant_predictor`` (residuals and zigzag) and
                       ``rtc_pack`` (fields into 256-bit words at the fill pointer)
``rtc_egress``         output SRAM with four tile slots, the read and write
                       phases, coded-out registers and credits, records, status
``rtc_meta_buffer``    256-deep record FIFO in the metadata SRAM, records out
                       against credits
=====================  ============================================================

.. _slice-ingress:

Ingress
~~~~~~~

Ingress writes each beat into the input SRAM at ``16 x slot + beat`` as it
arrives, so writes never wait. While doing so it computes, for each of the four
groups of the beat's subblock, the minimum and maximum exponent, whether any
exponent is 31, and the largest zigzag residual. Column 0 is predicted from the
pixel above, which is the previous beat of the same subblock, so ingress keeps
the last beat's column-0 mantissas. At the subblock's fourth beat the group
widths are final, and the group sizes ``38 + 16 dw + 15 mw`` are added to the
tile's running sum. After the 16th beat ingress knows the sector count and
decides raw, before any coding has started. This is the fix of review finding
R1: a raw tile is read once and costs the same 16 reads as a coded one.

Transpose and queue
~~~~~~~~~~~~~~~~~~~

Ingress keeps, for each of its four tile slots, the base and widths of the 16
groups and the raw flag; a slot is reused as soon as its last subblock has been
read, because the queue entry carries its own copy. The tile descriptor (index
and sector code) leaves seven cycles after the last beat, and a freed slot is
returned as a credit two cycles after its last read.

The transpose reads a subblock as four words in the cycles that ingress does
not write. The write bursts are 16 cycles long, and in that time the packer
uses two subblocks. The queue therefore holds at least two subblocks beyond the
one being packed. Raw tiles pass through the same queue as words. They leave
at one word every two cycles (the output SRAM's write phase), while up to 16
reads arrive in the 16 free cycles, so the queue must hold at least eight
waiting words (review case S3). The queue is the output register and two
entries of four words, three subblocks in all. Each word goes from ``rd_out``
straight into a gated queue register, and the regather into planes is fixed
wiring at the queue's output, selected by one-hot registers so that no logic
sits ahead of the 1,024-bit fanout.

Coder
~~~~~

The exponent coder subtracts the group's base from each exponent. The mantissa
predictor forms the residuals against the left neighbour (the value above in
column 0) and maps them by zigzag. The packer takes a group in two cycles: the
38-bit header with fields 0 to 7, then fields 8 to 15. All fields of a group
but field 0 have the same width, so the lane offsets in a cycle are multiples
of one width, and the chunk length and the next fill pointer are computed a
stage ahead from the widths that came with the subblock. The pointer register
only steers the shifter, which is the plan's answer to its second known risk.

The pipeline after the subblock register has six stages: the lane register
(eight values and their predictors), the exponent and mantissa stage (deltas,
zigzag residuals, header, chunk length), the field build with the first merge
of pairs and the pointer add, two packer stages that merge and rotate the chunk
by the pointer, and the stage that merges it with the partly filled word. A
three-entry word queue follows, and the whole pipeline stalls only when that
queue is full. A word leaves seven cycles after its subblock was taken.

Egress and records
~~~~~~~~~~~~~~~~~~

The egress alternates a write phase and a read phase every cycle. Words from
the coder (or raw words) are written to the output SRAM only in write phases,
and sectors are read only in read phases, against the coded-out credits. A
slice therefore sends at most one sector every two cycles, which lets the
pair's merge take whichever slice is valid. The phase register starts from
the static input ``cfg_phase``, 0 on the north slice of a pair and 1 on the
south one, so the two slices of a pair never send in the same cycle. The egress
takes each tile's descriptor into a per-slot table when the tile's first word is
written, and it may start sending a tile's sectors before the whole tile is
written. After a tile's last
sector has been sent, its record goes into the metadata FIFO and a status pulse
goes to the top's counters.

Top
---

=====================  ============================================================
unit                   job
=====================  ============================================================
``rtc_tile_steer``     one per port: framing, choice of slice, in-flight tracking,
                       tile-in credits, ``tin{k}_ready``
``rtc_out_merge``      one per pair, at the pair's column: alternate cycles of the
                       two slices into one column register
``rtc_cout_fifo``      one per port, in the east strip: coded-out buffer sized to
                       the credit round trip, port registers
``rtc_meta_merge``     record queues per slice, release after the tile's last
                       sector is accepted, pairing into 64-bit beats
``rtc_axil_regs``      AXI4-Lite slave on ``clk_axi`` with ``CTRL`` and the reads
                       of the counters
``rtc_reset_pipe``     registered copies of ``rst_n`` to the slices and the top's
                       units
=====================  ============================================================

Steering and ordering
~~~~~~~~~~~~~~~~~~~~~

A tile goes to the slice of its pair with more free slots, alternating on a
tie. A tile whose index is still in flight in one slice goes to that slice. A
tile stays in flight until its record has been accepted at the metadata port,
because ending it earlier (at coded-out) would let a second write of the index
go to the other slice, whose record could then overtake the first one's and
leave a stale sector code in memory (review case S2). Tracking every record that
can wait in the slices would cost about 57,000 flops, so each slice is limited
to 8 unfinished tiles, and the steering keeps an 8-entry index tracker per
slice.

The choice is made in the west strip and held in a choice register before the
beat crosses to the pair's column, because the choice follows the tracker
compare and the column can be 470 um away. A beat therefore passes three
registers in the top (edge, choice, column) and one in the slice.

``tin{k}_ready`` stays high at a tile boundary only if both slices of the pair
have a free slot, counting the tile now arriving, and neither is at its limit of
unfinished tiles (review case S1). Because the slices alternate at full rate and
each holds four slots, this costs no rate.

Coded-out and metadata
~~~~~~~~~~~~~~~~~~~~~~

Each pair's sectors are merged at the pair's column, so one bus per pair runs
east to that port's buffer (review finding R4). Because the slices of a pair
send in opposite cycles, the merge simply loads whichever slice is valid into a
column register. The bus from there to the east strip, about 450 um from
column 0, then has a whole cycle.

The buffer holds seven sectors per pair, a queue of six and the port register.
Each slice starts with three credits, which count queue entries, and a credit
goes back when its sector enters the port register rather than when it is
accepted. A sector presented after edge ``E`` is in the column register after
``E+1`` and in the port register after ``E+2``, and it is accepted at ``E+3``
with ``cout{k}_ready`` high. Its credit can be spent on a sector presented
after ``E+5``, so three credits keep a slice sending every other cycle with one
cycle to spare. We need that spare cycle under back-pressure. With the credit
returned at acceptance, the loop would take exactly six cycles, and after a
stall on ``cout{k}_ready`` the slices would miss read phases that the port
could not make up. The credit wire back to the slice has no register at the
column, because another cycle there would need a fourth credit and two more
queue entries.

Records take the same way with two credits a slice. A record is released only
once its tile's last sector has been accepted at the coded-out port, so a
reader never sees a sector code before the sectors.

Clocks and resets
-----------------

``clk_axi`` is divided from ``clk`` by the clock controller, and its rising
edges fall on every other rising edge of ``clk``. The SDC declares it on its own
pin with a 2 ns period and edges aligned to ``clk``, with early and late source
latency of 35 ps and 100 ps for the divider's delay (review finding R3), and the
two domains are timed together as synchronous. The plan asked for a generated
clock of ``clk``; a generated clock's source latency is taken from its master's
path, so the window could not be stated on it, and a clock on the pin with the
same waveform times the same paths. There are no synchronizers. The
``clk_axi`` tree is built to the insertion delay of the ``clk`` tree at the
registers that cross between the domains: a chain of buffers at its root
brings its mean insertion there to that of ``clk``, and at every crossing
register pair the two insertions (without the pin window) differ by at most
50 ps at every corner.

The top's clock tree balances each slice by the latency from its clock pin to
its registers, which the slice's timing view gives as its clock tree path, so
the slices' registers and the top's are clocked together. After the tree
builder, its long nets get repeaters (at most 120 um apart), and then the
``clk`` tree is balanced at SS against the 90th percentile of the top's
register arrivals: every branch that runs early gets delay buffers (about 30 ps
each) as high in the tree as its whole branch can take them, each slice pin
and each register on an upper net of the tree a chain of its own, and each
leaf of the ungated tree more than 30 ps past that percentile moves onto a tree
net within 60 um whose arrival brings it nearest to it. On the trial of record
17 (run 24) that took the top's registers from 615 to 918 ps (10th to 90th
percentile 740 to 801 ps) to 767 to 842 ps (787 to 823 ps), and the slices'
registers from 682 to 727 ps to 787 to 819 ps, with 136 delay buffers and 12
leaves moved. The clock gates' registers are balanced in the same way; the
first tree stage gave each gate delay buffers of its own, measured before the
repeaters went in, and aimed them at arrivals up to 200 ps too late.

Each reset is registered in its own domain before use, but the port ready and
valid registers are cleared at the first edge that samples the reset pin low,
so no port accepts a transfer while the logic behind it is in reset (review
finding R6). The top reaches its logic and the slices through two reset
registers, and each slice registers ``rst_n`` once more. The last valid or
credit pulse that can be in flight between the top and a slice when the reset
pin is first sampled low is captured one edge later, when every receiver is
already in reset, so two edges would clear every handshake. The minimum length
of 8 edges for ``rst_n`` and 4 ``clk_axi`` edges for ``rst_axi_n`` leaves margin
over that and over the longest pipeline that a reset must clear.

Test
----

Every flop is a scan flop (the kit's SDFH, which has only an inverted output,
so the chains invert). Each slice has eight chains, which the top stitches into
its own chains 0 to 7; chain 8 holds the ``clk_axi`` registers, so no chain mixes
the two clocks. Clock gates are the kit's ICG, opened by ``scan_en``, and the
SRAMs' chip enables are held off while ``scan_en`` is high.

Floorplan
---------

Slice
~~~~~

The slice's outline comes from its synthesized area at 54% utilization, where
utilization counts the scan netlist's standard cells and the three SRAMs over
the core. It is 138.528 um wide and 133.344 um high (core 136.35 x 130.95 um),
54.4% full at the floorplan. The width and the top's column channel together
make 15 pitches of the top's M7 straps (it was planned as 14 pitches less a
12 um channel), so every copy sits on the same M7 grid, and the height
is an odd number of half M6 pitches, so a mirrored copy keeps its M6 tracks.

The input SRAM ``u_in_buf`` stands in the north-west corner, mirrored so that
its pins (all on one edge, on M4) face east into the logic. The output SRAM
``u_out_buf`` stands in the north-east corner with its pins facing west, and the
metadata SRAM ``u_meta_buf`` beside it with a 10 um pin channel. Strips in front
of the SRAM pin edges are held at half density during global placement to leave
room for hold buffers. Tile-in pins are on the west edge and coded-out pins on
the east edge, each bus spread over the edge below the SRAMs' halo with a pin
on every fifth M4 track (the data buses span 61 um, from 12 to 74 um above the
slice's south edge). Packed at every second track into the southern half, as
first planned, a data bus took 25 um and drew every wire of the top's columns
into one band (finding R4). Metadata, configuration, status, reset, scan and
clock pins are on the south edge, which faces the channel between the top's
rows. Signals use M1 to M6.

The slice's grid has M1 and M2 rails, M5 straps of 0.12 um on a 5.4 um pitch
(which also reach the SRAMs' supply pins) and M6 strap pairs. Between the pairs
every third M6 track is reserved for the top (review finding R9). A strap wider
than 0.033 um needs 0.072 um to its neighbours, so a pair cannot sit between
reserved tracks 0.192 um apart; instead each pair (two 0.16 um straps 0.096 um
apart) takes 9 tracks of every 96, on a 6.144 um pitch. Of the slice's 2,083 M6
tracks, 695 are reserved, and after the 21 strap pairs 632 stay free for the
top. The supply pins are the M6 strap sections under the top's M7 straps (252
for VDD and 252 for VSS), so the slice's own IR check feeds the grid where the
top will.

Top
~~~

The top places the slices in two rows of four on a 705.456 x 295.11 um die
(208,187 um2, run 42's floorplan; the routed top of release 1.0 was 662.256 um
wide, with 12 um column channels).
Column ``k`` holds the pair of port ``k``: slice ``2k`` in the north row (R0) and
slice ``2k+1`` in the south row (MX), so that both south pin edges face the
12 um channel between the rows. Columns are 161.28 um apart with 22.752 um
column channels. The channel between the rows carries wiring only and stays a
plain 12 um channel. The column channels also hold the pairs' column and merge
registers, and their width comes from the wiring that crosses between the rows
inside them (below). A west strip of 19.3 um holds the tile-in port registers and the
steering, an east strip of 38.7 um the coded-out buffers and the metadata
merge, and a north strip of 9 um the register block and counters. The strips
are sized for 38% utilization of the logic fenced into them, because at 50%
their M2 and M3 were over full in global routing.

Each pair's column registers stand in fences 10.296 um wide beside its slices'
pin edges. A fence runs from the highest pin of the south slice across the
channel between the rows to the highest pin of the north slice (both counted
from the edge that faces the channel), with the tile-in column register and trackers beside
the west pins and the coded-out column register beside the east pins. The
channel between two columns therefore holds one pair's coded-out register and
the next pair's tile-in register, and column 0's tile-in register and column
3's coded-out register stand at the inner edges of the strips. The buses can
then meet the pins at any height of the pin range, instead of all running in the
channel between the rows.

The strips are cut into bands, one for each unit, with the unit's ports on the
die's edge beside it. The buses of the far columns cross most of the die, so
their bands lie at the outer edges, where they can take the M6 tracks over the
far halves of the slices. Tile-in to column 3 and coded-out from column 1,
which overlap least, share the south half, and tile-in to column 2 and
coded-out from column 0 the north half. Three-iteration global routes of the
placed top (4 threads, without the tree) compared the pins and bands:

=============================================  ========  ===========
placed top                                     overflow  of it, M6
=============================================  ========  ===========
run 17 (pins packed, far bands in the middle)  53,164    38,736
pins spread                                    45,518    38,664
far bands outside, pins packed                 31,661    19,313
far bands outside, pins spread                 23,735    19,785
=============================================  ========  ===========

The global router merges a hardened block's obstructions on one layer into a
single rectangle, so the slice's M6 lines would close M6 over the whole slice,
reserved tracks included. The top therefore reads a copy of the slice's LEF
without its M6 lines and places the same lines as routing obstructions of its
own. The detailed router and sign-off see the same shapes either way. The
global router does not: with those lines as obstructions it gave M6 no
capacity at all over the slices. The route stage therefore takes the lines out
for global routing and sets M6's capacity over each slice row by row of
routing cells (0.57 um) to the free tracks that lie in the row, two or three
of its 8.9 and 2.77 on average, and it puts the lines back before detailed
routing. The router can only set whole tracks and rounds the end rows and
columns of each region its own way, so it sees about 2.40 tracks a cell
(record 21). One rounded figure for the whole slice gave 3 in the inner cells
and so counted M6 that is not there.

The top's grid has M7 straps of 0.544 um on a 10.752 um pitch, joined to the
slices' M6 pins by via arrays, and M8 and M9 straps of 2.0 um on 10.8 um and
43.008 um pitches. The first M7 strap at the west edge is the net that fits
there first, and a rail end more than half an M7 pitch from its net's nearest
strap gets a narrow M7 strap of 0.288 um, so that no rail of the strips and
channels runs more than 10.752 um without a via (record 19).

The supply comes from a flip-chip bump array over the die. Each bump has a
16 um pad on an M9 strap of its own rail, so the bumps of one rail stand
43.008 um apart across the straps and 43.2 um apart along them, with the VSS
rows half a pitch from the VDD rows (119 VDD and 102 VSS bumps on the 705 um die,
112 and 96 on the 662 um die of release 1.0). The sign-off IR
analysis is fed at three points 6 um apart on the strap under each pad.

Each vertical cut between columns carries the tile-in buses of the pairs east
of it, the coded-out and record buses of the pairs west of it, and their
credits. From the RTL's bus widths (tile-in 293 wires a pair, coded-out 291,
records 33, credits and tracker pops a few):

=============================  =======  ===========  =========  ========
cut                            tile-in  coded-out    credits    wires
                                        and records
=============================  =======  ===========  =========  ========
west strip to column 0         1,172    0            16         1,188
column 0 to column 1           879      324          24         1,227
column 1 to column 2           586      648          24         1,258
column 2 to column 3           293      972          28         1,293
column 3 to east strip         0        1,296        16         1,312
=============================  =======  ===========  =========  ========

Against them stand the middle channel's M4 and M6 (250 and 187 tracks) and the
631 M6 tracks over each row of slices that the strap pairs and the slice's
own lines leave a minimum-width wire (counted by the route stage, record 21),
1,699 tracks in all, so the worst cut is about 77% full. The south edge
channel and the middle channel's M2 add a little more, and the north strip's
tracks serve its own logic. The top's global route is the check (review
finding R4): with M6 counted this way it overflows in the column channels
beside the slices' pins rather than along any cut, so the cut count is not
what limits the routing (record 21).

What limits it is the crossing between the rows (finding C1). Each pair's
tile-in column register drives the pins of both of its slices, one in each row,
and the merge registers take both slices' coded-out data, so this wiring runs
vertically inside the column channel, past both edges of the channel between
the rows. Run 32's placement has 587 to 626 such nets in each column channel.
After the layer adjustments and the M7 straps a 12 um channel gives the router
about 540 vertical tracks (M3, M5 and M7), and the global route overflowed by
8,808 there and on M6 over the slices beside it. A 22.752 um channel gives
about 1,030, and the same top's global route overflows by 524, spread thinly
over the die (runs 39 and 42, record 25).

Timing budgets
--------------

=====================  ============================================================
item                   budget
=====================  ============================================================
corners                SS 0.63 V 100 C for setup, FF for hold, TT for power
on-chip variation      5% early and late on cells and nets, 10% on the SRAMs,
                       whose views are typical only
uncertainty            30 ps setup, 8 ps hold
tile-in ports          550 ps input delay, from the L2 crossbar
coded-out, metadata    400 ps output delay, to the memory controller
AXI4-Lite              900 ps each way against ``clk_axi``
other top ports        500 ps each way
slice ports            500 ps outside each way; every slice port is registered
                       inside the slice
SRAM read              218 ps clock to ``rd_out``, with a flop directly after
=====================  ============================================================

The flow estimates wires before detailed routing with unit R and C taken from
the extraction of the routed slice (flow/tech/layer_rc.csv), and its stages
keep these margins: placement times setup with more uncertainty before the
tree, 40 ps in the slice and 110 ps at the top. In the slice the placement
estimate read 32.7 ps above sign-off's mean of the worst 1,000 endpoints
without it (run 9) and still 29.2 ps above with 30 ps (run 19), and 40 ps
brought it to +6.0 ps (run 25). At the top the placement mean read 105.9 ps
and the tree stage's, before any repair, 20.6 ps (run 24), so the gap comes
from the built tree's insertion under the derates. The tree stage repairs
setup to 10 ps and hold to 10 ps, the route stage repairs hold to 25 ps in the
slice and 20 ps at the top, and the ECO stage repairs hold to 15 ps on the
extracted layout.

Most of the top's hold repair pads tile-in bits. Their inputs may change at
the reference register's early clock arrival, while each edge register
captures at its own late arrival, and the 5% derates on about 520 ps of
insertion at FF make a gap of about 60 ps a bit with the register at the mean.
The top's hold repair may therefore use the kit's HB3xp67 delay cell, which
the technology set-up otherwise bars with the other cells below x1 drive. It
gives 30.9 ps at FF in 0.324 um of row, against 13.7 ps in 0.27 um for a
BUFx2, so a bit takes two or three cells instead of five to seven. The same
bits leave little setup margin at SS, because a padding cell is about twice as
slow there. The tree stage also clocks the tile-in edge registers about 35 ps
ahead of the mean at SS, within the port registers' 50 ps. That takes about
22 ps off a bit's padding at FF and 35 ps off its setup budget at SS, and since
the padding is about twice as slow at SS, setup gains a little.

Power
-----

The static drop limit of 3% per rail is shared between the levels: 1% inside a
slice and 2% in the top grid. For analysis the SRAMs are taken at 3 mW for a
64x256 and 1.5 mW for a 256x32, estimates that rest on no characterized view.

RTL freeze
----------

The RTL is frozen as of commit 1ae43b8, the last change to ``rtl/`` in the
first full pass of both levels. That change makes the packer's flush-and-word
assertion count only from the first edge that samples ``rst_n`` low, because
the top's gate-level runs from a random start fired it in a slice that was still
running on its random state. No other RTL change came out of that pass: the far
coded-out path, the worst setup path of the routed top, met with 74.2 ps to
spare at the tree stage, where it had its repeaters. From here on, a change to
the RTL needs a reason from a report, a review finding or a failing test, given
in its commit message.
