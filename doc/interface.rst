Kopje-RTC interface
===================

This chapter gives everything that is seen at the ports of ``kopje_rtc`` and of
the partition ``rtc_slice``: the signals, the transfer rules, the registers,
the coded format and the behaviour around each reset. A testbench can be
written from this chapter and the coded format alone.

Clocks
------

============  ========  =============================================================
clock         period    notes
============  ========  =============================================================
``clk``       1.0 ns    core clock, every port except AXI4-Lite
``clk_axi``   2.0 ns    divided from ``clk`` by the clock controller; every rising
                        edge of ``clk_axi`` falls on a rising edge of ``clk``, late by
                        35 ps to 100 ps at the pins
============  ========  =============================================================

The two clocks are synchronous. There are no synchronizers in the block. In
scan shift (``scan_en`` = 1) both clock pins run at 10 ns. Shift leaves the
functional state undefined, so both resets must be applied after it and before
any port is used again. Without them the coded-out credits and the output
buffers' tile counts can be left wrong, and the block can stop accepting
tiles.

Top-level ports
---------------

All ports are sampled and driven on the rising edge of their clock.

=====================  =====  =====  =========  ===============================================
port                   dir    width  clock      meaning
=====================  =====  =====  =========  ===============================================
``clk``                in     1                 core clock
``clk_axi``            in     1                 AXI4-Lite clock
``rst_n``              in     1      clk        core reset, active low, synchronous
``rst_axi_n``          in     1      clk_axi    AXI4-Lite reset, active low, synchronous
``tin{k}_valid``       in     1      clk        beat offered, k = 0 to 3
``tin{k}_ready``       out    1      clk        beat accepted when valid and ready are both 1
``tin{k}_data``        in     256    clk        one beat of a tile
``tin{k}_addr``        in     28     clk        tile index, the same on every beat of a tile
``tin{k}_last``        in     1      clk        last beat of the tile
``cout{k}_valid``      out    1      clk        sector offered
``cout{k}_ready``      in     1      clk        sector accepted when valid and ready are both 1
``cout{k}_data``       out    256    clk        one 32-byte sector
``cout{k}_addr``       out    32     clk        {tile index, sector number}
``cout{k}_last``       out    1      clk        last sector of the tile
``meta_valid``         out    1      clk        metadata beat offered
``meta_ready``         in     1      clk        beat accepted when valid and ready are both 1
``meta_data``          out    64     clk        two 32-bit records, low half first
``meta_keep``          out    2      clk        which halves hold a record (01 or 11)
``axi_awvalid``        in     1      clk_axi    write address valid
``axi_awready``        out    1      clk_axi    write address ready
``axi_awaddr``         in     12     clk_axi    byte address
``axi_wvalid``         in     1      clk_axi    write data valid
``axi_wready``         out    1      clk_axi    write data ready
``axi_wdata``          in     32     clk_axi    write data
``axi_wstrb``          in     4      clk_axi    byte strobes
``axi_bvalid``         out    1      clk_axi    write response valid
``axi_bready``         in     1      clk_axi    write response ready
``axi_bresp``          out    2      clk_axi    always OKAY (00)
``axi_arvalid``        in     1      clk_axi    read address valid
``axi_arready``        out    1      clk_axi    read address ready
``axi_araddr``         in     12     clk_axi    byte address
``axi_rvalid``         out    1      clk_axi    read data valid
``axi_rready``         in     1      clk_axi    read data ready
``axi_rdata``          out    32     clk_axi    read data
``axi_rresp``          out    2      clk_axi    always OKAY (00)
``scan_en``            in     1                 scan shift enable, 0 in functional mode
``scan_in``            in     9                 scan chain inputs
``scan_out``           out    9                 scan chain outputs
=====================  =====  =====  =========  ===============================================

Chains 0 to 7 hold ``clk`` registers and chain 8 holds ``clk_axi`` registers.
The chains are stitched after synthesis, so in the RTL ``scan_out`` is tied
low and ``scan_in`` is unread.

Tile-in
~~~~~~~

A tile is 16 beats of 256 bits. Beat ``4s + r`` carries row ``r`` of subblock
``s``; subblocks are numbered in raster order (0 top-left, 1 top-right,
2 bottom-left, 3 bottom-right). Within a beat, pixel ``p`` (column 0 to 3, left
to right) is at bits ``[64p +: 64]`` and channel ``c`` of that pixel (R, G, B,
A for c = 0 to 3) at bits ``[64p + 16c +: 16]``. Each value is an IEEE FP16
number: sign in bit 15, exponent in bits 14 to 10, mantissa in bits 9 to 0.

The crossbar sends a tile's beats in order with ``tin{k}_last`` on the 16th
and holds ``tin{k}_addr`` for the whole tile. Gaps between beats are allowed.
The beat accepted after a beat with ``tin{k}_last`` = 1 starts a new tile, and
so does the first beat accepted after ``rst_n``.

A tile with ``tin{k}_last`` before its 16th beat (short) or without it on its
16th beat (long) is dropped whole. A long tile ends at the next beat with
``tin{k}_last`` = 1, and its beats up to that one are accepted and discarded.
Each dropped tile adds one to ``TILES_DROPPED{k}``. A dropped tile produces no
sector and no record. A dropped tile frees its slot at its last beat and from
then neither counts as unfinished nor holds its index in flight.

``tin{k}_ready`` is a register output. It changes only at tile boundaries:
after a beat with ``tin{k}_last`` is accepted, or while no tile is in
progress. It is 0 while either slice of the pair has no free tile slot (the
tile now arriving counted), while either slice of the pair has its limit of
unfinished tiles (see ordering below), and during reset. Otherwise it is 1. A slot that a
slice frees, or a record that the metadata port accepts, reaches ``tin{k}_ready``
within 32 ``clk`` cycles. A slice frees a tile's slot before it presents the
tile's last sector. While ``tin{k}_ready`` is 0 the crossbar may withdraw its
offer or offer another tile.

Coded-out
~~~~~~~~~

Port ``k`` carries the sectors of slices ``2k`` and ``2k+1``. Each tile's
sectors appear in order, sector 0 first, with ``cout{k}_last`` on the final
one. ``cout{k}_addr`` is ``{tile index[27:0], sector number[3:0]}``. A coded
tile has 3 to 15 sectors and a raw tile 16. Sectors of tiles from the two
slices can interleave; the sectors of one tile never interleave with another
tile from the same slice. ``cout{k}_valid`` stays 1 and the sector stays
unchanged until it is accepted. ``cout{k}_last`` is 0 in reset and whenever
``cout{k}_valid`` is 0; the data and address are undefined then. A stall on
one coded-out port holds back only that port's tiles and records.

Metadata
~~~~~~~~

A record is 32 bits: the tile index in bits 27 to 0 and the sector code in
bits 31 to 28. The sector code is the sector count of a coded tile (3 to 15)
and 0 for a raw tile. A record is presented only after the edge at which its
tile's last sector is accepted on its coded-out port. ``meta_data[31:0]`` holds the first
record and ``meta_data[63:32]`` the second; ``meta_keep`` is 01 when only the
low half holds a record and 11 when both do. The high half of an 01 beat is
zero. ``meta_valid`` stays 1 and the beat stays unchanged until it is accepted.
``meta_keep`` is 00 after every edge that samples ``rst_n`` low, until the
next beat, and then keeps the last beat's value while ``meta_valid`` is 0.

Ordering of writes to one tile index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar maps every tile index to one port, so an index is never in
flight on two ports at once. This is an integration rule and is not checked.

A tile is in flight from its first beat until its record is accepted at the
metadata port. A tile whose index is in flight in one slice of the pair goes
to that slice, and each slice is in order from tile-in to coded-out and
metadata. So for two writes of one index on one port, every sector and the
record of the first write are accepted before the record of the second, and
the second write's sectors come after the first write's sectors. A tile whose
first beat is accepted at the very edge that accepts the record of an earlier
write of its index may be in flight with it or not. Such a tile may go to
either slice. A memory that
applies sectors and records in acceptance order therefore ends with the second
version. Each slice holds at most 8 unfinished tiles (first beat seen, record
not yet accepted at the port).

AXI4-Lite
~~~~~~~~~

The register block is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data, on ``clk_axi``. It takes one write's address and data and one read's address at a time, and the
next while the response or read data waits. Write
address and write data can arrive in either order or together; the response
follows once both have been accepted. Addresses are word aligned (bits 1 and
0 are ignored). Unmapped addresses read as zero and ignore writes, with an
OKAY response.

Registers
---------

=======  =====================  ======  ===========  ==========================================
offset   name                   access  reset        contents
=======  =====================  ======  ===========  ==========================================
0x000    ``ID``                 RO      0x4B525443   block identifier
0x004    ``CTRL``               RW      0x000000F1   bit 0 ``CODE_EN``, bits 7:4 ``MAX_SECTORS``
0x008    ``INFO``               RO      0x00000088   bits 3:0 pack lanes, bits 7:4 slices
0x00C    ``CLEAR``              WO      0            writing 1 to bit 0 clears every counter
0x010    ``TILES_IN{k}``        RO      0            whole tiles accepted on port k, at
                                                     0x010 + 4k
0x020    ``TILES_DROPPED{k}``   RO      0            short or long tiles dropped on port k,
                                                     at 0x020 + 4k
0x030    ``TILES_CODED``        RO      0            coded tiles sent by the slices
0x034    ``TILES_RAW``          RO      0            raw tiles sent by the slices
0x038    ``SECTORS_OUT``        RO      0            sectors accepted on the four coded-out
                                                     ports
0x03C    ``RECORDS_OUT``        RO      0            records accepted on the metadata port
=======  =====================  ======  ===========  ==========================================

``CODE_EN`` = 0 stores every tile raw. A tile whose coded size is more than
``MAX_SECTORS`` sectors is stored raw. Byte strobes apply to ``CTRL``, whose
unused bits read as zero. ``CLEAR`` reads as zero. Counters
are 32 bits and wrap. They are kept in the ``clk`` domain, cleared by
``rst_n`` and by ``CLEAR``, and not by ``rst_axi_n``. ``CTRL`` is cleared to
its reset value by ``rst_axi_n`` and not by ``rst_n``.

Coded format
------------

A tile is coded as 16 groups, one for each subblock and channel, in the order
subblock 0 R, G, B, A, then subblock 1, and so on. Within a group the 16
values are numbered ``i = 4 * row + column``.

For each group the coder emits a 38-bit header and 16 fields:

=======  ======  ========================================================
bits     width   field
=======  ======  ========================================================
15:0     16      sign plane, bit ``i`` = sign of value ``i``
20:16    5       exponent base, the minimum exponent of the group
23:21    3       delta width ``dw``, bits needed for (max - min) exponent (0 to 5)
27:24    4       mantissa width ``mw``, 0 to 11
37:28    10      mantissa of value 0, unchanged
=======  ======  ========================================================

For ``i`` > 0 the mantissa is predicted from the left neighbour (value
``i - 1``) where the column is above 0, and from the value above (``i - 4``)
in column 0. The residual ``m[i] - prediction`` lies in -1023 to 1023 and is
zigzag-mapped to 0 to 2046 (``2r`` for ``r`` >= 0, ``-2r - 1`` otherwise).
``mw`` is the number of bits needed for the largest of the 15 mapped
residuals (0 when all are zero). Field 0 is the exponent delta of value 0 in
``dw`` bits. Field ``i`` > 0 is the exponent delta in its low ``dw`` bits and
the mapped residual in the next ``mw`` bits. A group therefore takes
``38 + 16 dw + 15 mw`` bits.

The groups are packed one after another from bit 0 of sector 0, each field
least significant bit first, and the last sector is padded with zeros. Bit
``b`` of the stream is bit ``b mod 256`` of sector ``b / 256``. A flat tile
takes 608 bits, 3 sectors.

A tile is stored raw, as its 16 beats unchanged in sectors 0 to 15, when any
value has exponent 31, when the coded tile needs 16 or more sectors, when it
needs more than ``MAX_SECTORS`` sectors, or when ``CODE_EN`` is 0.

Resets
------

``rst_n`` and ``rst_axi_n`` are synchronous and active low. Each is
registered in its own domain before it reaches the logic, but the port ready
and valid registers are cleared at the first edge that samples the pin low.

=============  ==============  ===========================================================
reset          minimum length  what it does alone
=============  ==============  ===========================================================
``rst_n``      8 ``clk``       clears the slices, the tile steering, the coded-out and
               edges           metadata paths and the counters; ``tin{k}_ready``,
                               ``cout{k}_valid`` and ``meta_valid`` are 0 and
                               ``meta_keep`` 00 after every edge that samples it low;
                               ``CTRL`` is kept
``rst_axi_n``  4 ``clk_axi``   clears the AXI4-Lite state machines and ``CTRL``;
               edges           ``axi_awready``, ``axi_wready``, ``axi_arready``,
                               ``axi_bvalid`` and ``axi_rvalid`` are 0 after every edge
                               that samples it low; tiles in flight finish normally
=============  ==============  ===========================================================

A tile that was partly accepted when ``rst_n`` was asserted is lost. The
crossbar's remaining beats of it form a short tile after reset, which is
dropped and counted. ``rst_n`` loses every tile whose record has not been
accepted. Sectors of such a tile that were already accepted stay in memory
without a record, so that index is undefined until it is written again.

Edges are counted on the clock of the reset. ``P`` is the first edge that
samples the pin low and ``R`` the first edge that samples it high again.

=====================================================  ==========================================
event                                                  edge
=====================================================  ==========================================
``tin{k}_ready``, ``cout{k}_valid``, ``meta_valid``    0 (``meta_keep`` 00) after ``P``
and ``meta_keep`` cleared                              
top logic and slice port registers in reset            ``P+2`` to ``R+1``
slice logic in reset                                   ``P+3`` to ``R+2``
first ``tin_credit`` pulse from each slice             set at ``R+3``
``tin{k}_ready`` first 1                               after ``R+5``, first beat accepted at ``R+6``
AXI4-Lite ready registers cleared                      after ``P`` (``clk_axi``)
``axi_awready``, ``axi_wready``, ``axi_arready``       after ``R`` (``clk_axi``), first transfer
first 1                                                accepted at ``R+1``
=====================================================  ==========================================

The top reaches its logic and the slices through two registers (one for
the AXI4-Lite logic), and each slice registers ``rst_n`` once more. The last
valid or credit pulse that can travel between the top and a slice leaves its
register at ``P+1`` and is captured at ``P+2``, where every receiver is
already in reset, so any reset of two edges or more clears the handshakes.
The minimum of 8 edges leaves margin over that. The slices return their
credits only after their own reset has ended, which is after the top's
credit counts have left reset.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write takes effect at the ``clk_axi`` edge ``B`` at which its response is
loaded (``axi_bvalid`` rises there, or stays high when the previous response is
taken at the same edge). With the B channel free this is one ``clk_axi`` cycle, two ``clk``
cycles, after the later of the AW and W handshakes. A new ``CTRL`` value is
copied into the ``clk`` domain and follows the tile-in beats to the slices, so
a tile whose first beat is accepted at ``clk`` edge ``B+1`` or later is coded
with the new value, and a tile whose first beat is accepted at ``B`` or
earlier with the old one. For example, with AW and W accepted together at
edge 100, ``CTRL`` changes at edge 102 and tiles starting from edge 103 see
it. ``rst_axi_n`` acts in the same way, with ``B`` replaced by the second
``clk_axi`` edge that samples it low. A write whose ``axi_bvalid`` has risen has
taken effect even if ``rst_axi_n`` clears its response. A write whose response
has not risen by the first ``clk_axi`` edge that samples ``rst_axi_n`` low has
no effect.

Counters follow events at the ports: ``TILES_IN{k}`` the beat with
``tin{k}_last`` that completes a 16-beat tile, ``TILES_DROPPED{k}`` the last
beat of a short tile or the 16th beat of a long one, ``SECTORS_OUT`` and
``RECORDS_OUT`` the acceptance on their ports. Each of these counters changes
two ``clk`` edges after its event. A read returns the counters as they were
just before the ``clk`` edge ``V-1``, where ``V`` is the ``clk`` edge at which
the read data is loaded into ``axi_rdata`` (``axi_rvalid`` rises there, or stays
high when the previous read's data is taken at the same edge), so it counts the events accepted up to edge ``V-4`` and
none from ``V-3`` on. The counter is copied at ``V-1`` into a ``clk`` register
that changes only on the ``clk`` edges between ``clk_axi`` edges, so the value
does not depend on how far ``clk_axi`` lags ``clk``. With the R channel free,
``V`` is two ``clk`` edges after the AR handshake (``A``), and the read
therefore counts every event up to edge ``A-2`` and none from ``A-1`` on. For
example, with the AR handshake at edge 100, ``axi_rvalid`` rises at edge 102
and the read counts a tile whose last beat is accepted at edge 98 but not one
whose last beat is accepted at edge 99. ``TILES_CODED`` and ``TILES_RAW``
count a tile when its slice reports it, which is no later than the acceptance
of its last sector, and may be earlier while that sector waits in the top. A
read can therefore include a tile whose last sector has not yet been accepted.
A read counts every tile whose last sector was accepted up to edge ``V-4``. A
read of ``CTRL`` returns its value from just before the edge ``V`` at which the
read data is loaded.

``CLEAR`` clears the counters on edges ``B+2`` and ``B+3``. Events accepted up
to edge ``B+1`` are cleared and events from ``B+2`` on are counted. A read
whose AR handshake follows the write response returns cleared counters. The
write to ``CLEAR`` acts on ``axi_wdata[0]`` and ignores ``axi_wstrb``.

Partition ports
---------------

The slice's ports are registered inside the slice. Every transfer between the
top and a slice is flow-controlled by credits: the sender keeps a count of
free entries at the receiver and sends only while the count is above zero,
and the receiver returns one credit pulse for each entry that it frees.

=======================  =====  =====  =================================================
port                     dir    width  meaning
=======================  =====  =====  =================================================
``clk``                  in     1      core clock
``rst_n``                in     1      reset from the top's reset pipeline
``tin_valid``            in     1      one beat
``tin_data``             in     256    beat data
``tin_addr``             in     28     tile index
``tin_last``             in     1      last beat of the tile
``tin_drop``             in     1      with ``tin_last``: discard the tile
``tin_credit``           out    1      one input tile slot freed
``cout_valid``           out    1      one sector
``cout_data``            out    256    sector data
``cout_addr``            out    32     {tile index, sector number}
``cout_last``            out    1      last sector of the tile, 0 without ``cout_valid``
``cout_credit``          in     1      one coded-out buffer entry freed
``meta_valid``           out    1      one record
``meta_data``            out    32     record {sector code, tile index}
``meta_credit``          in     1      one record buffer entry freed
``cfg_code_en``          in     1      ``CTRL.CODE_EN``
``cfg_max_sectors``      in     4      ``CTRL.MAX_SECTORS``
``cfg_phase``            in     1      static, 0 on slice ``2k`` and 1 on slice ``2k+1``
``stat_tile_valid``      out    1      one tile finished on coded-out, for the counters
``stat_tile_raw``        out    1      with ``stat_tile_valid``: the tile was raw
``stat_tile_sectors``    out    5      with ``stat_tile_valid``: its sector count
``scan_en``              in     1      scan shift enable
``scan_in``              in     8      scan chain inputs
``scan_out``             out    8      scan chain outputs
=======================  =====  =====  =================================================

Tile-in credits count input tile slots. The top's count for each slice
starts at 0 in reset, and the slice pulses ``tin_credit`` four times, once a
cycle, when its own reset ends, then once each time a slot frees. The top
sends a tile only into a free slot and may leave gaps between its beats, in
which the slice ignores the other tile-in inputs. A short or long tile reaches
the slice as beats ending in ``tin_last`` with ``tin_drop`` = 1, and the slice
frees its slot without coding it.

Coded-out credits count entries of the top's coded-out queue for that slice
(3 each), and metadata credits count entries of the top's record queue for
that slice (2 each). The slice's counts start at 3 and 2 in reset, and the top
pulses the credit once for each entry that it frees. A slice sends a tile's
record only after it has sent the tile's last sector, and pulses
``stat_tile_valid`` in the cycle in which it presents that sector.

A slice asserts ``cout_valid`` at most every other cycle, and ``cfg_phase``
sets which cycles it may use. Counting ``clk`` edges from the first edge at
which the slice samples its ``rst_n`` high (edge 0), a slice with
``cfg_phase`` = 0 asserts ``cout_valid`` only after odd-numbered edges and a
slice with ``cfg_phase`` = 1 only after even-numbered edges. Both slices of a
pair leave reset on the same edge, so they never send in the same cycle, and
the top merges their sectors at the pair's column by loading the one that is
valid into a column register.

The top's coded-out buffer for a pair holds 7 sectors, a queue of 6 and the
port register. A sector that a slice presents after edge ``E`` is in the
column register after ``E+1`` and, with the queue empty, in the port register
after ``E+2``. With ``cout{k}_ready`` at 1 it is accepted at ``E+3``. The
credit pulse is on ``cout_credit`` after ``E+2``, the edge at which the sector
enters the port register, and not after its acceptance. The slice registers
the pulse at ``E+3`` and can read a sector in the next cycle, which it
presents after ``E+5``. Three credits cover the sectors after ``E``, ``E+2``
and ``E+4``, and a slice keeps sending every other cycle with one cycle to
spare. A sector that waits in the queue returns its credit when it moves up
into the port register.

A slice goes on coding while the top holds back its coded-out credits, until
its output SRAM holds four tiles and seven more coded sectors wait ahead of it,
so that it has sectors ready for the full rate when the credits return. The
backlog then leaves at one sector every other cycle while the coder works on
the tiles behind it. For example, if eight flat tiles (24 sectors) reach an idle slice while
``cout{k}_ready`` is held at 0, four sectors leave the slice, three on its
credits and one on the credit that the first sector returns when it enters the
port register. When ``cout{k}_ready`` rises, 400 cycles or more after the
eighth tile's last beat, those four are accepted on consecutive edges, the
fifth three or four edges after the fourth, and the other 19 one every other
cycle. Counted from the last edge that samples ``cout{k}_ready`` low, the 24th
sector is accepted at edge 45 or 46, depending on the slice's phase. These
counts were measured in simulation of the RTL on all four ports (record 30).

Each slice latches ``cfg_code_en`` and ``cfg_max_sectors`` with a tile's first
beat and codes the whole tile under that configuration.
