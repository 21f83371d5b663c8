Kopje-RTC integration notes
===========================

Kopje-RTC goes into the chip as one hard block, ``kopje_rtc``. It is a
rectangle of about 662 x 295 um in ASAP7 that holds eight copies of the
compression slice ``rtc_slice`` and the shared top logic, with 24 SRAMs inside
the slices. The core clock ``clk`` runs at 1.0 GHz at SS (0.63 V, 100 C), and
the AXI4-Lite clock ``clk_axi`` comes at half that rate from the chip's clock
controller. Signals stay on M1 to M7, M7 to M9 carry the supply, and the block
takes its power from flip-chip bumps placed on its M9 straps. What happens at
the ports is given in the chapter *Kopje-RTC interface*.

The block is not signed off yet. The slice's layout of run 33 (run 25's build
with the port-register clock ECO, f5532e9) passes every check of the sign-off
command (run 35) and our own slice checks. The top of run 32 (a215a57) was
routed with its global route still overflowing and its detailed route cut to
the first pass, and it fails sign-off with the release bars on routing, DRC,
LVS, slack, clocks and electrical rules (run 38, record 24). Each figure here names the run that made
it, using the numbers of the run table (*Runs*). Figures that come from an
older run or a trial say so. Where this chapter and the release note differ,
the release note holds the later figure.

Outline and placement
---------------------

=====================  ===========================================  ==================
item                   figure                                       run
=====================  ===========================================  ==================
die                    662.256 x 295.11 um (195,438 um2)            run 23 (trial)
core                   660.096 x 292.95 um, 1.08 um inside the die  run 23 (trial)
die of the routed top  662.256 x 295.38 um (195,617 um2)            run 17
outline limit          at most 219,300 um2 (about twice as wide     locked goal
                       as tall)
slice die              138.528 x 133.344 um                         run 22
=====================  ===========================================  ==================

After release 1.0 the column channels grow from 12 um to 22.752 um (0f67a42,
record 25), because each pair's wiring crosses between the rows inside its
column channel and 12 um did not hold it. The next top is therefore 705.456 x
295.11 um (208,187 um2, run 42's floorplan) with its columns 161.28 um apart,
and the figures below that depend on the width (pin positions along the north
and south edges, bump count) change with it.

Coordinates in this chapter are in the frame of the block, with the origin at
the lower-left corner of the die and the block in R0. The slices stand in two
rows of four with 12 um channels between them. Column ``k`` holds slice ``2k``
in the north row (R0) and slice ``2k+1`` in the south row (MX), and the columns
are 150.528 um apart. A west strip of 19.3 um holds the tile-in logic, an east
strip of 38.7 um the coded-out buffers and the metadata merge, and a north
strip of 9 um the register block.

Each unit's ports sit on the edge beside the band of its strip. The pins are at
least two tracks apart and 2 um from the corners. The pin counts below come
from the port list in the chapter *Kopje-RTC interface*.

======  ====================================================  =====  =====
edge    ports, south to north or west to east                 layer  pins
======  ====================================================  =====  =====
west    ``tin3_*``, ``tin1_*``, ``tin0_*``, ``tin2_*``        M4     1,148
east    ``cout1_*``, ``cout3_*``, ``meta_*``, ``cout2_*``,    M4     1,232
        ``cout0_*``
north   ``axi_*``, ``clk_axi``, ``rst_axi_n``                 M5     108
south   ``clk`` (within 2 um of the middle of the edge),      M5     21
        ``rst_n`` (4 to 8 um east of the middle),
        ``scan_en``, ``scan_in``, ``scan_out``
======  ====================================================  =====  =====

The bands of the west and east strips are sized by the cell area of their
units, so the exact pin places come from the LEF view. The order puts the
buses of the far columns at the outer edges (specification, Floorplan).

The top routes its signals on M2 to M7. The slices use M1 to M6 and leave
every third M6 track to the top. M8 and M9 hold only the top's supply grid, and
no routing of the chip over the block has been planned or checked.

The kit's SRAMs (``fakeram7_64x256`` and ``fakeram7_256x32``) have no layout,
so the block's GDS holds them as empty cells. The chip's DRC and LVS will see
them as black boxes.

Power
-----

The block has one supply, VDD with VSS, and no power domains. Its supply pins
are the M9 straps. The grid runs as follows.

======  ===============================  ===========  =================================
layer   straps                           pitch        notes
======  ===============================  ===========  =================================
M1, M2  0.018 um rails along the rows    0.54 um      in the strips and channels
M7      0.544 um, VDD and VSS half a     10.752 um    VDD over each slice's VDD pin
        pitch apart; 0.288 um at rail                 sections, joined by 2 x 7 V6
        ends                                          arrays
M8      2.0 um, in VDD and VSS pairs     10.8 um      a quarter of the bump pitch
                                                      along M9
M9      2.0 um, in VDD and VSS pairs     43.008 um    the block's supply pins
======  ===============================  ===========  =================================

Inside a slice the grid has M1 and M2 rails, M5 straps of 0.12 um on 5.4 um
(2.7 um over the SRAMs) and M6 strap pairs on 6.144 um. The slice's supply pins
are the M6 strap sections under the top's M7 straps, 252 for VDD and 252 for
VSS.

Bumps
~~~~~

The supply comes from a flip-chip bump array over the block. Each
bump is a 16 um pad on an M9 strap of its rail. The bumps of one rail are
43.008 um apart across the straps and 43.2 um apart along them, and the VSS
rows sit half a pitch (21.6 um) from the VDD rows.

=====  =====  ============================  ==========================
rail   bumps  strap centres x (um)          pad centres y (um)
=====  =====  ============================  ==========================
VDD    112    15.032 + 43.008 j, j = 0..15  10.8 + 43.2 i, i = 0..6
VSS    96     11.832 + 43.008 j, j = 0..15  32.4 + 43.2 i, i = 0..5
=====  =====  ============================  ==========================

``scripts/bump_sources.tcl`` writes this array from the top's grid into
``signoff/kopje_rtc.bumps.toml``, and our bump-array check fails when the
committed file differs from a fresh one (it passed on run 17). The sign-off IR
analysis feeds the grid at three points 6 um apart on the strap under each pad
and counts nothing above them. The chip must therefore put a bump of the right
rail at each place in the table. With a different bump map, the top's IR drop
must be analysed again with feed points at the chip's bumps. The drop in the
bumps, the package and the chip grid is outside the block's budget.

IR drop
~~~~~~~

The static drop limit of 3% per rail is shared between the levels, because
their drops add. A slice gets 1%, and the top's grid gets 2%.

=========  ======  ==========================================  ==========================
level      limit   result                                      run
=========  ======  ==========================================  ==========================
rtc_slice  1%      0.77% on VDD, 0.64% on VSS                  run 35
kopje_rtc  2%      1.23% on VDD, 1.21% on VSS                  run 38
sum        3%      2.00% on VDD, 1.85% on VSS                  runs 35 and 38
=========  ======  ==========================================  ==========================

The top's worst nodes of run 38 lie in the north strip (8.61 mV on VDD at
550.6/286.5 um and 8.44 mV on VSS at 555.4/287.3 um). Run 17, with the older
grid, had read 2.47% and 2.60% at rail ends in the column channels. The grid
now feeds those rail ends with narrow M7 straps and has wider M8 and M9
(record 19). The slice's analysis draws the SRAMs' current at the estimates given below, so the
IR figures are estimates.

Clocks
------

=============  =======  =========  ========  ======================================
clock          pin      func       shift     source
=============  =======  =========  ========  ======================================
``clk``        south    1.0 ns     10 ns     the chip's core clock
``clk_axi``    north    2.0 ns     10 ns     divided by two from ``clk`` by the
                                             chip's clock controller
=============  =======  =========  ========  ======================================

The two clocks are timed as one synchronous pair, and the block has no
synchronizer. Every rising edge of ``clk_axi`` must fall on a rising edge of
``clk`` and reach its pin 35 to 100 ps after that ``clk`` edge reaches the
``clk`` pin, at all corners and in both modes. The SDC states this window as early and
late source latency on ``clk_axi``. A ``clk_axi`` that arrives outside it can
break hold or setup on the registers that cross between the domains, and
neither the SDC nor the testbench (which runs ``clk_axi`` 35, 60 and 100 ps
late) covers that case.

Inside the block the ``clk`` tree balances the slices' registers with the top's
own. The tree builder reads each slice's latency from its clock pin to its
registers out of the slice's timing view. The ``clk_axi`` tree waits behind a
chain of delay buffers until its insertion at the crossing registers matches
that of ``clk``, and each crossing pair must then agree within 50 ps at each
corner (our skew check).

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - figure
     - SS
     - FF
     - run
   * - slice, clock pin to its registers (timing views)
     - 312.3 ps
     - not recorded
     - run 19's layout
   * - same, rebuilt slice at its clock-tree stage
     - 319.1 ps
     - not recorded
     - run 22 (views for record 17's trial)
   * - top, mean clock arrival at the port registers
     - 857.5 ps
     - not recorded
     - run 17 (routed, tree not balanced)
   * - top, register arrivals with the balanced tree
     - 767.1 to 842.1 ps
     - not recorded
     - run 24 (trial, placement parasitics)
   * - top, insertion with the balanced tree
     - 801 ps
     - 493 ps
     - record 17 trial
   * - slices' registers with the balanced tree
     - 787.4 to 818.6 ps
     - not recorded
     - record 17 trial
   * - ``clk_axi`` against ``clk`` at the crossing registers (means)
     - 816.3 against 845.3 ps
     - not recorded
     - run 17, tree stage
   * - same, with the balanced tree
     - 769.0 against 795.7 ps
     - not recorded
     - record 17 trial (design review, R3)
   * - crossing pairs after routing
     - 50.4 to 96.9 ps apart
     - not recorded
     - run 17, fails (limit 50 ps)
   * - top, mean clock arrival at the port registers
     - 900.9 ps
     - 559.5 ps
     - run 38 (run 32's layout; 683.2 ps at TT)
   * - port registers from that mean
     - up to 67.2 ps
     - up to 53.8 ps
     - run 38, fails (limit 50 ps)
   * - ``clk_axi`` ahead of ``clk`` at crossing pairs
     - 63.7 to 114.2 ps
     - 82.4 to 118.9 ps
     - run 36's own checks, fails (limit 50 ps)

Because the port budgets count from the mean clock arrival at the block's
registers, a port's timing inside the block starts about 0.8 ns after the
``clk`` pin at SS. The chip's budgets for these ports must allow for this
insertion, which differs by corner.

Resets
------

Both resets are synchronous and active low. Each is sampled by its own clock,
so that clock must run while the reset is held. The ready and valid registers
at the ports clear at the first edge that samples the pin low, so no port takes
a transfer while the logic behind it is in reset.

=============  ====================  ============  ==============================================
reset          minimum length        budget        what it does alone
=============  ====================  ============  ==============================================
``rst_n``      8 ``clk`` edges       500 ps on     clears the slices, the tile steering, the
                                     ``clk``       coded-out and metadata paths and the
                                                   counters, keeps ``CTRL``
``rst_axi_n``  4 ``clk_axi`` edges   500 ps on     clears the AXI4-Lite state machines and
                                     ``clk_axi``   ``CTRL``, lets tiles in flight finish
=============  ====================  ============  ==============================================

The minimum lengths leave margin over the two edges that clear every handshake
between the top and the slices, and over the longest reset pipeline. If ``R``
is the first edge that samples ``rst_n`` high again, ``tin{k}_ready`` first
rises after edge ``R+5``. The full sequence is given in the chapter *Kopje-RTC
interface* (Resets).

Run 17's routed top misses setup from ``rst_n`` to ``u_steer2.tin_ready_reg``
(-158.6 ps at TT, -98.9 ps at FF), so the reset budget is not met yet.

Scan
----

Every flop is the kit's SDFH, which has only an inverted output, so each stage
of a chain inverts. The chains are stitched in the layout, and no chain mixes
the two clocks.

=======  ===========  ====================================================  ==============================
chains   clock        contents                                              length
=======  ===========  ====================================================  ==============================
0 to 7   ``clk``      the top's own ``clk`` registers, then chain ``k`` of  not recorded, at least
                      every slice in the order ``u_slice0``, 1, 3, 2, 4,    8 x 1,277 = 10,216 flops
                      5, 7, 6
8        ``clk_axi``  the top's ``clk_axi`` registers                       not recorded
=======  ===========  ====================================================  ==============================

A slice has 8 chains of near-equal length. In run 4 they held 1,277 or 1,278
flops of 10,220, and the frozen RTL has 10,219 flops (record 15). The top
registers add about an eighth of its 13,756 flops (run 8's synthesis, both
clocks) to each ``clk`` chain, so a load takes roughly 12,000 shift cycles,
about 120 us at the shift rate. These lengths are estimates until a run records
them.

In shift mode ``scan_en`` is 1 and both clock pins run at 10 ns (100 MHz). The
tester gets 40% of the shift cycle on each side (4.0 ns). The SRAMs' chip
enables are held off while ``scan_en`` is high. The SRAMs are not in the
chains, and the repository holds no memory test. The functional SDC holds
``scan_en`` at 0, so its functional budget binds nothing. The shift SDC leaves
it free at both levels, so a change of ``scan_en`` is timed in shift mode
against its 4.0 ns budget at the scan flops, the clock gates and the SRAM
enables, together with the functional paths at the shift clock. A capture
cycle at speed belongs to neither mode and is not timed.

Our shift simulation passes through all 9 chains of run 17's netlist. Shift
timing is not met there (hold -131.1 ps in flat timing, run 17).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, with a minimum of 0 on all ports. The
inputs are driven by a ``BUFx2_ASAP7_75t_R``, and each port is loaded with
4 fF. Uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates on
cells and nets.

==============================================  ===========  ======  ============
ports                                           clock        func    shift
==============================================  ===========  ======  ============
``tin{k}_valid``, ``_data``, ``_addr``,         ``clk``      550 ps  4.0 ns
``_last`` (in)
``tin{k}_ready`` (out)                          ``clk``      500 ps  4.0 ns
``cout{k}_valid``, ``_data``, ``_addr``,        ``clk``      400 ps  4.0 ns
``_last``, ``meta_valid``, ``meta_data``,
``meta_keep`` (out)
``cout{k}_ready``, ``meta_ready`` (in)          ``clk``      500 ps  4.0 ns
``axi_*`` (in and out)                          ``clk_axi``  900 ps  4.0 ns
``rst_n`` (in)                                  ``clk``      500 ps  4.0 ns
``rst_axi_n`` (in)                              ``clk_axi``  500 ps  4.0 ns
``scan_en``, ``scan_in[0..7]``,                 ``clk``      500 ps  4.0 ns
``scan_out[0..7]``
``scan_in[8]``, ``scan_out[8]``                 ``clk_axi``  500 ps  4.0 ns
==============================================  ===========  ======  ============

These port paths miss their budgets on the latest layouts:

===============================================  ==================  ==================
path                                             setup at SS         run
===============================================  ==================  ==================
``u_slice6`` to ``scan_out[0]``, func            -154.0 ps           run 23 (trial,
                                                                     after the tree)
same                                             -96.1 ps            run 17 (routed)
``cout0_ready`` to ``u_cout_fifo0``'s output     -100.5 ps           run 23 (trial,
gate                                                                 after the tree)
``tin1_valid`` to ``u_steer1.tin_ready_reg``     -85.5 ps            run 23 (trial,
                                                                     after the tree)
===============================================  ==================  ==================

The crossbar must map every tile index to one port, so that an index is never
in flight on two ports at once. The block relies on this and does not check
it.

Views
-----

``make signoff`` builds both levels from a clean checkout to GDS and runs
sign-off on them. It has not yet run end to end, so its time is not known, and
it resumes at the stage that was cut off. ``make views`` then writes the
hand-off views of each level into ``build/views/<level>/``, with a manifest of
file, corner, mode and commit::

    make signoff THREADS=8
    make views

==========  =============================================================
view        contents
==========  =============================================================
GDS         the layout, slices included, SRAMs as empty cells
LEF         the abstract, with pins and obstructions
Liberty     timing at SS, TT and FF
Verilog     the netlist, with supply pins and without
SPEF        parasitics, one file per corner
SDC         one file per mode and corner (``func``, ``shift``; SS, TT,
            FF), stand-alone
==========  =============================================================

The SDC files under ``sdc/`` source the sign-off command's helper (review
finding Q8), so they can't be read where that command is not installed. The
stand-alone SDC of the views is the one to take. It gives each port's budget
as a number, from the reference arrival of the final layout at that corner,
so there is one file for each corner. ``make views`` reads each file back in
OpenSTA with the view netlist and SPEF and compares every port's setup and
hold slack with the project SDC's, within 0.1 ps. On run 22's slice all six
files agreed within 0.0009 ps. The top's views were written from run 32's
layout, where all six files agreed within 0.0010 ps (record 24). None have
been written from run 79's.

What rests on estimates
-----------------------

=============================  ===================================================
item                           basis
=============================  ===================================================
SRAM timing                    typical-only views of the kit's fakeram7 models,
                               derated 10% early and late (5% for the cells),
                               218 ps clock to ``rd_out``
SRAM power                     3 mW for each 64x256 and 1.5 mW for each 256x32,
                               60 mW for the block's 24, with no characterized view
block power                    31.7 mW a slice (run 77), 309.9 mW for the block
                               with its eight slices (run 82), both from the
                               sign-off power check on the testbench's workload
IR drop                        the SRAM power above, and the bump array
cut count at the top           wires over each vertical cut counted from bus widths
                               (specification, Floorplan), not by the router
=============================  ===================================================

The timing figures in this chapter therefore rest on the SRAM models and are
estimates. The top is timed with the slices' Liberty views. Our flat timing
script reads both levels' netlists and extractions and times across the
hierarchy, and it misses on run 79's layout (see below).

Open items
----------

The open items below are the rows of ``signoff/pending`` at release 1.0 (runs
36 to 43), each with its figure and the run or record that gave it. The file
itself holds the current rows, which for the top now come from runs 82 and 83
on run 79's layout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - key
     - figure
   * - ``kopje_rtc:routing``
     - run 38 (the sign-off command on run 32's layout, a215a57): 46,273 router-
       rule violations in 41 rules (17,522 end-of-line keep-outs, 12,127 shorts,
       7,425 metal spacings, 5,493 cut spacings) and 7,935 shorts between nets,
       from a detailed route cut to its first pass (47,088 in the flow's count)
       because the global route overflowed by 8,933 (record 24); the overflow
       comes from about 600 nets in each column channel that cross between the
       rows inside it, against about 540 vertical tracks there (record 25)
   * - ``kopje_rtc:drc``
     - run 38 on run 32's layout: 23 of the deck's 26 rules that sign-off draws
       fail in its windows, 66,874 markers in all, most of them V6 spacing
       (58,796) and the M4 to M6 spacing and bend rules; the first places listed
       lie in the west strip and the bands round the channel between the rows,
       where the detailed route left its violations
   * - ``kopje_rtc:lvs``
     - 2,016 shorts between nets (clk, and VDD to VSS among them) in run 32's
       GDS (run 36), from the detailed route's 47,088 violations; run 17 had 753
   * - ``kopje_rtc:slack``
     - run 36 on run 32's layout, not repaired after the tree because the route
       stage's repair stalls on the overflowing global route (run 34, record
       24): setup -775.5 ps at SS on 1,551 of 34,743 endpoints (TNS -117.4 ns),
       -465.7 ps at TT, -275.8 ps at FF, worst u_steer2.slice_drop_reg to
       u_slice5/tin_drop over unrepaired long nets through the shorted band;
       hold -32.7 ps at FF on 216 endpoints (u_regs.ctrl_max_sectors[2] to
       u_counters.cfg_max_sectors[2]), in both modes; after the tree stage the
       top stood at -114.2 ps with hold met, worst tin2_addr[6] behind nine hold
       buffers whose hold at FF then stands at +82.1 ps, padding that comes from
       the derates on 800 ps of insertion against a reference register and that
       overshoots (record 24)
   * - ``kopje_rtc:clocks``
     - run 38 on run 32's layout: port registers up to 67.2 ps from the mean
       clock arrival at SS (66 of 2,524 over the 50 ps limit), 58.8 ps at TT
       (15) and 53.8 ps at FF (7), worst u_cout_fifo0.last_accepted[1] at SS and
       u_merge1.column_data_n_q[186] at TT and FF (run 17: 171.5 ps, 941 over);
       the route was not repaired after the tree, and the tree was balanced on
       the placement estimate
   * - ``kopje_rtc:electrical``
     - run 36: slew over 320 ps at 1,987 pins at SS (1,393 at TT, 1,362 at FF)
       in both modes, worst 0.942 ns at u_steer2.column_data_n_q[222]_reg/D and
       0.882 ns at scan_en_tree_0_517/A, on nets of the band that run 32's
       detailed route left shorted and detoured and that the skipped route-stage
       repair would have buffered
   * - ``kopje_rtc:record``
     - runs/signoff.csv holds the top's figures of run 17; run 36, the recording
       run on run 32's layout, stopped with its session before it wrote them, so
       run 38 compares run 32's setup (-775.5 ps), hold (-32.7 ps) and wire
       length (1.975 m) with run 17's
   * - ``kopje_rtc:levels``
     - run 38 read the slice's sign-off folder of the build that run 32 was made
       in, run 31 on run 25's layout, which failed its clocks check; the slice
       signed off in run 37 is run 33's layout (f5532e9), and no top has yet
       been built on it
   * - ``top_fences``
     - 66 of 30,260 fenced top cells end just outside their fence after
       legalization (scripts/check_floorplan.tcl, run 8); run after the tree
       stage on the wider top (runs 43 and 61) the check reports 1,265 and
       1,281 of 35,421 outside, run 61's all within 1.5 um of their fences,
       and its scan checks then fail because the tree stage has rewritten the
       chain list
   * - ``r4_cut_count``
     - 1,572 to 1,662 nets cross each vertical cut by net extent (run 7) against
       the specification's 1,188 to 1,312; the cut that overflowed is the
       crossing between the rows inside each column channel (record 25), and the
       top's global route with 22.752 um column channels (run 42, 524) is not
       yet clean
   * - ``clock_slew_script``
     - the top misses at TT on run 32 (run 36's own checks: 86 tree pins over 60
       ps in both modes, worst wire34070/A at 140.2 ps and the
       clkbuf_leaf_*_clk_regs inputs at 131.9 to 138.6 ps); the slice passes on
       run 33 (run 35)
   * - ``flat_timing``
     - run 36's own checks on run 32's layout with the slice's run-31
       extraction: setup -863.7 ps at SS on 1,563 endpoints, -528.1 ps at TT
       (86) and -356.3 ps at FF (16) in func; hold -32.7 ps at FF (321 endpoints
       in func, 18 in shift) and -2.8 ps at TT (2); and in every corner and mode
       2 driven nets of the top without parasitics, wholly or in part, which the
       check counts as a miss; the top's own timing is not repaired after the
       tree
   * - ``top_scripts``
     - run 36's own checks on run 32's layout: scan shift through all 9 chains,
       the four-state run, cell mix and the bump array pass; clock skew misses
       at the crossing registers (clk_axi's 63.7 to 114.2 ps ahead of clk's at
       SS, 71.3 to 112.8 at TT, 82.4 to 118.9 at FF, against 50; the tree stage
       had put them 43 ps ahead), clock slew at TT (clock_slew_script), flat
       timing (flat_timing) and stage margins (stage_margins)
   * - ``top_route``
     - the top's global route overflowed by 22,035 in run 17 and by 7,054 to
       8,933 in runs 27 to 32, in and beside the 12 um column channels (record
       25); with 22.752 um column channels (0f67a42) it fell to 530 (run 46),
       most of it on M6 in the channel between the rows (record 27), where
       placement had put the long buses' repeaters that fell over a slice;
       without cells in that channel the global route fell to 450 only
       together with a tile-in hold budget that the sign-off command does not
       accept (run 61), and gave 861 without it (run 63, record 28), so the
       flow keeps the cells; the route stage's repair and detailed route have
       not run on the wider top, and the route settings still allow congestion
       and keep violations
   * - ``stage_margins``
     - slice passes (run 35 on run 33's layout: placement +3.6, tree +23.4,
       global route -8.1 and final +1.7 ps from the signed-off mean of the worst
       1,000 endpoints); the top misses on run 32's layout (run 36's own checks:
       placement +143.5, tree +112.7, global route +78.5 and final +0.0 ps),
       because run 32's detailed route detoured the nets of the overflowing band
       and the route stage's repair, which would have buffered them, was skipped
   * - ``mutant_survivors``
     - slice survivor 2 (descriptor count, needs eight waiting descriptors)
       has neither a test nor a proof after three recorded attempts (record
       18); survivor 12 (packer queue of two words) is caught by the stalled
       burst of the backpressure run, 6 and 14 have proofs, 15, 101 and 110
       had them
   * - ``make_signoff``
     - make signoff has not run end to end, so its time on this machine is not
       measured: the slice to its ECO and views took 4 h 50 min on 8 threads
       (run 25), the top from synthesis to its tree 35 minutes and its ten-
       iteration global route 45 minutes on 10 threads, one detailed-route pass
       46 minutes and each iteration about 50 (run 32), the top's sign-off 2 h
       30 min on 8 (run 38), and the placed top's global route with 22.752 um
       column channels 43 minutes on 7 (run 42), so it does not fit in six hours
       while the top's global route overflows; the top's route settings still
       allow congestion and keep violations (route_allow_congestion,
       route_keep_violations, route_end_iteration 12)
