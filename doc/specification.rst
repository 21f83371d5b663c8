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
so a slice receives a 16-beat burst every 32 cycles. The resources of a slice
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

The transpose reads a subblock as four words in the cycles that ingress does
not write. The write bursts are 16 cycles long, and in that time the packer
uses two subblocks. The queue therefore holds at least two subblocks beyond the
one being packed. Raw tiles pass through the same queue as words. They leave
at one word every two cycles (the output SRAM's write phase), while up to 16
reads arrive in the 16 free cycles, so the queue must hold at least eight
waiting words (review case S3).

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

Egress and records
~~~~~~~~~~~~~~~~~~

The egress alternates a write phase and a read phase every cycle. Words from
the coder (or raw words) are written to the output SRAM only in write phases,
and sectors are read only in read phases, against the coded-out credits. A
slice therefore sends at most one sector every two cycles, which lets the
pair's merge use a one-entry holding register per slice. After a tile's last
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
to 16 unfinished tiles, and the steering keeps a 16-entry index FIFO per slice.

``tin{k}_ready`` stays high at a tile boundary only if both slices of the pair
have a free slot, counting the tile now arriving, and neither is at its limit of
unfinished tiles (review case S1). Because the slices alternate at full rate and
each holds four slots, this costs no rate.

Coded-out and metadata
~~~~~~~~~~~~~~~~~~~~~~

Each pair's sectors are merged at the pair's column, so one bus per pair runs
east to that port's buffer (review finding R4). The buffer holds six entries per
slice, which covers the credit round trip at one sector every two cycles per
slice. A record is released only once its tile's last sector has been accepted
at the coded-out port, so a reader never sees a sector code before the sectors.

Clocks and resets
-----------------

``clk_axi`` is divided from ``clk`` by the clock controller, and its rising
edges fall on every other rising edge of ``clk``. The SDC declares it as a
generated clock of ``clk`` on its own pin, divided by two, with early and late
source latency of 35 ps and 100 ps for the divider's delay (review finding R3),
and the two domains are timed as synchronous. There are no synchronizers. The
``clk_axi`` tree is built to the insertion delay of the ``clk`` tree at the
registers that cross between the domains.

Each reset is registered in its own domain before use, but the port ready and
valid registers are cleared at the first edge that samples the reset pin low,
so no port accepts a transfer while the logic behind it is in reset (review
finding R6).

Test
----

Every flop is a scan flop (the kit's SDFH, which has only an inverted output,
so the chains invert). Each slice has eight chains, which the top stitches into
its own chains 0 to 7; chain 8 holds the ``clk_axi`` registers, so no chain mixes
the two clocks. Clock gates are the kit's ICG, opened by ``scan_en``, and the
SRAMs' chip enables are held off while ``scan_en`` is high.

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

Power
-----

The static drop limit of 3% per rail is shared between the levels: 1% inside a
slice and 2% in the top grid. For analysis the SRAMs are taken at 3 mW for a
64x256 and 1.5 mW for a 256x32, estimates that rest on no characterized view.
