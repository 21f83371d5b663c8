Design review
=============

The plan was reviewed before design work began, by readers who had no part in
it and were given only the requirements and the plan. Each reader worked
concrete cases through it and reported only faults that could be shown with a
failing case. A second reading of the plan and the requirements later added
three cases, S1 to S3. Nothing was run in either reading. The table keeps each
finding, its fix and the test or run that covers it. The test names are runs
of the top-level testbench (``test=NAME``), of the slice testbench
(``slice:NAME``) or flow runs. A run counts as covered where it passes in the
sign-off command's bench check of its level. Findings Q1 to Q9 were raised
with the closure work after run 24. Finding C1 came from the closure runs
(record 25) and changed the plan's column channels. Finding T1 concerns the
RTL's assertions in scan shift.

State is one of: *covered* (the named test or run exists and passes),
*failing* (it exists and fails; listed in ``signoff/pending``), *open* (the
test or run has not been done yet; listed in ``signoff/pending`` with its
reason).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - A tile whose groups all have delta width 3 and mantissa width 11
       (4,016 bits by the format's ``38 + 16 dw + 15 mw``; the review wrote
       4,032) is found raw only after packing: 48 reads of the input
       SRAM and up to 18 words into a 16-word output slot, so the block falls
       to 85 bytes a cycle.
     - high
     - Ingress sums each group's coded size as the beats arrive and decides
       raw at the last beat. A raw tile skips the coder and is read once.
     - ``test=workload`` (mixed, raw by size, NaN and 15-sector streams at
       full rate, 128 bytes a cycle each), ``test=directed`` (3,840 and
       3,841 bits, dw 5 with mw 11), ``slice:workload``
     - covered
   * - R2
     - Tile X (15 sectors) goes to slice 0 and a second write of X (3
       sectors) to slice 1; the second write's sectors and record land first,
       so memory holds neither version.
     - high
     - A tile whose index is in flight in one slice of the pair goes to that
       slice; each slice is in order end to end; an index is never in
       flight on two ports (integration rule).
     - ``test=directed`` (back-to-back writes of one index, coded, raw by
       size and NaN), ``test=same_index``, against a memory model
     - covered
   * - R3
     - With both clock pins taken as switching together, a counter bit
       into the AXI read-data register meets hold at FF by a few ps, while
       the divider really delays ``clk_axi`` by 35 to 100 ps.
     - high
     - Early and late source latency on ``clk_axi`` in the SDC for the
       controller's window, and the ``clk_axi`` tree built to the ``clk``
       insertion at crossing registers.
     - Sign-off timing in ``func`` at SS and FF with the window in the
       SDC; the project's skew script at the crossing registers; the
       bench runs clk_axi 35, 60 and 100 ps late. The tree stage matches
       the mean insertions (744 against 783 ps at SS, run 12; 769.0
       against 795.7 ps on record 17's trial, with clk balanced); run 17's
       routed top missed the skew script at the crossing registers (50.4
       to 96.9 ps at SS against 50), and the balanced tree is not yet
       routed
     - open
   * - R4
     - With the coded-out merge in the east strip, six 291-bit buses and the
       metadata (about 1,950 wires) cross column 3 against about 1,690
       tracks.
     - high
     - Each pair is merged at its column into one bus; every cut is
       recounted with metadata and credits.
     - Top global route with no overflow; the cut table in the
       specification (Floorplan). Run 16's global route overflowed by
       593,774 because the router gave M6 no capacity over the slices. With
       the reserved tracks counted (3 a routing cell), run 17's global route
       (10 congestion iterations) still overflows by 22,035, of which 14,040
       is on M6 in the band round the channel between the rows. With the
       slice's buses spread over its edges and the far columns' buses in
       the strips' outer bands, a three-iteration global route of the placed
       top overflows by 23,735 against 53,164 on run 17's placement
     - failing
   * - R5
     - ``rst_n`` alone after 7 beats of a tile: with no framing, the
       crossbar's beat 7 becomes beat 0 of a new tile and every later tile
       on the port is split.
     - high
     - ``tin{k}_last``; a tile is exactly 16 beats; short and long tiles are
       dropped whole and counted.
     - ``test=reset_core`` (rst_n mid-tile with the crossbar continuing),
       ``test=directed`` (short and long tiles)
     - covered
   * - R6
     - Ready and valid registers cleared by the registered reset accept a
       write one edge after ``rst_axi_n`` is sampled, and after release the
       top offers beats before a slice has left reset.
     - high
     - Port ready and valid registers clear at the first edge that samples
       the reset pin low. Tile-in credits start at zero and each slice
       returns its own when its reset ends.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``,
       ``slice:reset_mid``, ``slice:reset_first``
     - covered
   * - R7
     - A flat tile of RGBA (0.2, 0.4, 0.6, 1.0) predicts its top-left
       mantissa from zero, so its widths are 11, 11, 9 and 0 and it takes
       10 sectors.
     - medium
     - The top-left mantissa travels unchanged in a 38-bit header and is
       left out of the width, so a flat tile takes 3 sectors.
     - Model self-check; ``test=directed`` (flat tiles, the RGBA tile at 3
       sectors)
     - covered
   * - R8
     - A register write or ``rst_axi_n`` while a slice has packed 9 of 16
       groups changes the coding of groups 9 to 15 only.
     - medium
     - Each slice latches its configuration with a tile's first beat.
     - ``test=config`` (writes and ``rst_axi_n`` under traffic, every tile
       decoded under one configuration), ``slice:config``
     - covered
   * - R9
     - An M6 strap wider than 0.033 um needs 0.072 um spacing and can't sit
       between reserved tracks 0.192 um apart; the block grid blanks about
       a fifth of the free tracks, and the drop along thin straps is counted
       at neither level.
     - medium
     - Strap pairs on a fixed pitch with every third track free between
       them, strap and M7 pitches fixed together, free tracks counted after
       the straps, supply pins at the top's M7 crossings.
     - Floorplan check of free M6 tracks (placed slice: 632 free, pass);
       slice IR 0.70% in sign-off (run 11, pass); top global route and IR
       not yet run
     - open
   * - R10
     - The size check allows 1.5 times ``cells``, and ``cells`` is twice the
       estimate, so a synthesis of three times the estimate passes.
     - medium
     - None to the limits, which set ``cells`` at twice each level's
       estimate by decision. ``PACK_LANES`` is set against the project's own
       count.
     - Cell counts of the first synthesis at both levels in the run table
     - covered
   * - R11
     - Coded-out FIFOs covering a credit round trip of at least 6 cycles add
       15 to 30% to the top's flops.
     - low
     - The top's flop estimate is raised to about 13,000.
     - First synthesis of the top, flops counted by unit (run table,
       record 01)
     - covered
   * - S1
     - Index X written repeatedly on port 0 goes to slice 0 every time;
       slice 0 fills while slice 1 has free slots, and ready (dropped only
       when neither slice has a slot) stays high, so the next X overwrites a
       waiting tile or overtakes the older write in slice 1.
     - high
     - At a tile boundary ``tin{k}_ready`` stays high only if both slices of
       the pair have a free slot, counting the tile now arriving.
     - ``test=same_index`` (repeated index on one port, memory model, ready
       check), unit test ``tb_tile_steer``
     - covered
   * - S2
     - With ``meta_ready`` low, a tile's record waits behind others after
       its sectors have left; if in flight ended at coded-out, a second
       write of the index could go to the other slice and its record overtake
       the first, leaving a stale code. Tracking every queued record instead
       would need 57,344 flops.
     - high
     - An index stays in flight until its record is accepted at the
       metadata port, and each slice holds at most 8 unfinished tiles,
       with tile-in ready held low at the cap.
     - ``test=same_index`` (records held back, index deep in the tracker,
       8-tile cap)
     - covered
   * - S3
     - A stream of raw tiles writes the single-ported output SRAM for 16
       consecutive cycles, during which no sector can be read, and the merge
       gives the slice only 8 slots in the other 16, so only 8 of 16
       sectors leave per 32 cycles.
     - high
     - Raw words pass through the transpose's subblock queue (at least eight
       waiting words) and are written to the output SRAM only in alternate
       cycles, opposite the cycles in which sectors are read.
     - ``test=workload`` (raw phase at 128 bytes a cycle),
       ``slice:workload`` (32 cycles a tile)
     - covered
   * - Q1
     - Over each slice the top's global route gives M6 3 tracks a routing cell,
       where about 2.7 are free (8.9 tracks in a 0.57 um cell, times 632 free
       of 2,083). The router therefore counts about 11% more M6 over the slices
       than there is, and the overflow that it does not see moves into detailed
       routing.
     - medium
     - The route stage sets M6 over each slice row by row of routing cells to
       the free tracks in the row (flow/route_top.tcl, record 21). The router
       then sees about 2.40 tracks a cell against 2.77 free, since it rounds
       the end rows and columns of each region its own way, so it now counts
       less M6 than there is.
     - Top ten-iteration global route: 7,430 of overflow on run 24's tree (run
       27, 4,850 with the old figure) and 7,129 on the placed top (run 28);
       routing strips at the edges 7,054 (run 29). 98% of it lies in and beside
       the column channels (record 21). Run 32's tree: 8,933, and 47,088
       violations after the detailed route's first pass, half of them in the
       band round the row channel (record 24)
     - failing
   * - Q2
     - ``make signoff`` takes about ten hours, and it routes the top with
       ``ROUTE_CONGESTION_ITERATIONS=10``, ``ROUTE_END_ITERATION=2`` and
       ``ROUTE_REPAIR=0``, which stops detailed routing two iterations after
       its first pass and skips the repair on the global route. Routed that
       way, run 17 left 28,212 violations and its timing as the tree stage had
       repaired it, so the run that is to sign the top off cuts its route
       short.
     - high
     - make signoff now runs the slice's sign-off and own checks beside the
       top's flow (scripts/signoff_levels.sh), each level's checks on their
       own, and gives the top no routing limits on its command line. The top's
       route settings still allow congestion until its global route is clean.
     - A make signoff from a clean checkout, timed. Not run end to end; runs 20
       and 22 stopped before the top. Measured parts: the slice to its ECO and
       views 4 h 50 min on 8 threads (run 25), the top from synthesis to its
       tree 35 minutes and its global route 45 minutes on 10 threads, one
       detailed-route pass 46 minutes and each iteration about 50 (run 32), so
       the top's route alone does not fit beside the rest in six hours while
       its global route overflows
     - open
   * - Q3
     - The top's tree stage inserts about 12,000 hold buffers for 4,430
       endpoints, most of them scan inputs (worst -125.0 ps at FF before the
       repair, ``u_merge1.sector_last_reg/SI``). The chains are ordered by
       placement, so neighbours on a chain can hang on different clock
       branches.
     - medium
     - The tree stage stitches the top's chains again on the built tree, by
       clock leaf and location (flow/cts_scan.tcl, record 20). On run 24's tree
       the hold buffers on scan paths fall from 3,580 to 46 and all hold
       buffers from 12,165 to 8,415. The rest sit on tile-in and other input
       paths, whose inputs may change at the mean arrival. The tile-in edge
       gates take their clock ahead of the mean (flow/cts_delay.tcl), and the
       top's hold repair may use a delay cell (flow/hold_top.tcl).
     - Top tree stage, hold buffers before and after (record 20; run 29 with
       the re-stitch on a new placement: 10,280 for 2,075 endpoints; run 32:
       9,520 for 2,606, no lockup latch). The input paths' padding comes from
       the derates on about 800 ps of insertion and overshoots (record 24).
       Run 43: 9,410, 8,619 of them in the west strip on tile-in. A tile-in
       minimum input delay of 150 ps took them to 2,630 (run 60), but the
       sign-off command's sdc check holds every input's minimum at 0 or
       below, so the change was taken back (record 28). The tile-in padding
       comes from the derates on both sides of the port budget (about 64 ps
       a bit at FF with the edge registers at the mean). The tree stage now
       clocks three of the four edge gates 32 to 40 ps ahead of the mean and
       pads hold with HB3xp67 delay cells: 3,801 hold cells on run 43's
       placement, with setup TNS at SS -8.2 ns against -7.2 ns (run 69,
       record 29). Not routed
     - failing
   * - Q4
     - After the tree, port paths miss their budgets in functional mode:
       ``scan_out[k]`` from the slices (worst ``u_slice6`` to ``scan_out[0]``,
       -154.0 ps at SS), ``cout{k}_ready`` (worst ``cout0_ready`` into
       ``u_cout_fifo0``, -100.5 ps to its output gate and -92.3 ps to
       ``count_q[2]``) and ``tin{k}_valid`` (worst ``tin1_valid`` to
       ``u_steer1.tin_ready_reg``, -85.5 ps).
     - high
     - The coded-out buffer's clock-gate enable takes cout_ready as its last
       select (f2122a9, equal to the frozen RTL by an equivalence proof), and
       the re-stitched chains end beside their scan_out pins (record 20).
       tin{k}_valid into tin_ready is not changed.
     - Top slack in func at SS after the tree: scan_out[0..7] +255.5 to +328.5
       ps on run 24's tree (record 20). cout0_ready still fails behind hold
       buffers on its input. Not routed
     - failing
   * - Q5
     - At the top, the mean setup slack of the worst 1,000 endpoints at
       placement reads +146.7 ps from the signed-off mean against 25 ps (tree
       +13.3, global route -0.5, final +0.0 ps). Placement times the long buses
       before their repeaters go in, with unit R and C on M5 to M7 that no
       extraction of the top has checked (M5 and M6 come from the routed slice,
       M7 from the platform).
     - high
     - The top's placement allowance is 110 ps (the slice's 40). On run 24's
       trial the placement mean read 105.9 ps and the tree stage's, before
       any repair, 20.6 ps, so the gap comes from the built tree (about 800
       ps of insertion under 5% derates), not from the hold buffers. The
       slices' internal latency explains 6.7 ps of it (record 20).
     - scripts/stage_margins.py on the top (run 17); placement against tree
       stage on run 24's trial
     - failing
   * - Q6
     - The routed top misses its clock, electrical and IR limits (run 17). Port
       registers sit up to 171.5 ps from the mean clock arrival at SS (941 of
       2,520 over 50 ps), crossing register pairs 50.4 to 96.9 ps apart against
       50 ps, clock-pin slew reaches 88.6 ps at TT against 60 ps (43 tree pins
       over 60 ps, worst 292.6 ps), 1,293 pins are over the 320 ps slew limit
       at SS, and the static drop is 2.47% on VDD and 2.60% on VSS against 2%.
     - high
     - The tree stage balances clk at SS (record 17). The top's grid gets
       narrow M7 straps at rail ends, a better-placed first M7 strap and wider
       M8 and M9 (record 19): on run 24's trial our own analysis reads 1.04%
       (VDD) and 0.96% (VSS) against 2.51% and 1.57% before. Not routed or
       judged by the sign-off command.
     - Top sign-off clocks, electrical and ir, with scripts/clock_skew.tcl and
       scripts/clock_slew.tcl (run 17); record 19's drop analysis on run 24's
       trial
     - failing
   * - Q7
     - The slice's VSS rails on the SRAM halos' edges had no via to the M5
       straps, because the core's straps ended at the halo. The rail at y =
       83.7 um under the egress SRAM was fed along M1 and M2 from up to 38 um
       away and dropped 1.30% against 1% (run 18).
     - medium
     - The grid script ends the core's M5 straps one row inside each halo's
       lower and upper edges, and the grid stage fails when an M2 rail runs
       more than ``pdn_rail_gap_max`` (6.0 um in the slice) without a via.
       Before that the ECO kept the row under each SRAM free (record 14).
     - The grid stage's rail check, seen to fail with FLW-0522 on the old
       halo (VSS rail at y 83.7 (x 1.08 to 137.43) runs 39.3 um without a
       via); 5.4 um on run 25's slice. The sign-off command's grid and ir
       checks pass on it (run 31: 0.77% and 0.64%)
     - covered
   * - Q8
     - Every SDC sources ``/opt/signoff/sdc.tcl`` and takes its port budgets
       from that helper's ``at_mean_arrival``, so the chip team's tools can't
       read the hand-off SDC without the sign-off command.
     - medium
     - make views writes a stand-alone SDC for each mode and corner, with the
       reference arrivals resolved to numbers, and checks it in OpenSTA against
       the project SDC port by port (flow/views.mk, Kopje-RTC integration
       notes, Views).
     - The views' SDC check, within 0.1 ps: all six of run 22's slice within
       0.0009 ps; the top's six on run 32's final layout within 0.0010 ps
       (``make views-kopje_rtc``, worst setup -775.5 ps at SS in both the
       view and the database)
     - covered
   * - Q9
     - The RTL builds only with ``PACK_LANES`` at 8 (``rtc_coder`` and
       ``rtc_pack`` stop elaboration at any other value), so the accepted range
       of 6 to 8 lanes is not available.
     - low, no change
     - None. 8 is the only value in the range that splits a group's 16 fields
       over whole cycles, and it gives the planned 128 bytes a cycle
       (specification, Rates and sizes).
     - Top bench at 8 lanes and 128 bytes a cycle (``test=workload``,
       ``bench_pack_lanes`` 8 in run 17's sign-off figures). A Verilator lint
       of ``rtc_slice`` at 6 and at 7 stops on the check in ``rtc_pack``
     - covered
   * - C1
     - Each pair's tile-in column register drives the pins of both of its
       slices and the merge registers take both slices' coded-out data, so
       this wiring crosses between the rows inside the pair's column channel:
       587 to 626 nets a channel in run 32's placement, against about 540
       vertical tracks that the router has in 12 um. The plan's cut table
       counts only the vertical cuts across the die.
     - high
     - Column channels of 22.752 um, one more M7 pitch, so that the slices
       stay on the top's M7 grid (0f67a42). The die becomes 705.456 x 295.11
       um, within the outline goal. The channel between the rows stays a plain
       12 um channel.
     - Placed global route of run 32's synthesized top: 8,808 with 12 um
       channels (run 39), 524 with 22.752 um (run 42); slice pins over the
       whole edges 7,168 (run 40) and repeaters moved along their nets 13,653
       (run 41) (record 25). The top built with them (run 43): 530 on its
       tree after ten iterations (runs 44 and 46) and 546 after thirty (run
       45), almost all on M6 (record 26); the per-layer map (run 49) puts 219
       of the 444 on M6 in the channel between the rows, which the far
       columns' buses fill, and five capacity and floorplan changes moved the
       overflow rather than removing it (runs 50 to 57, record 27). The
       buses ran there partly because placement had put their repeaters into
       the channel between the rows; with no cells there the global route fell
       to 450 with a tile-in hold budget that was taken back (run 61) and rose
       to 861 without it (run 63, record 28), so the cells stay; not yet
       routed
     - open
   * - T1
     - Scan shift entered while every slice is coding. While ``scan_en`` is 1
       the clock gates are open, so every shift edge loads the gated stages,
       and their contents no longer match the valid bits beside them. The
       ``rtc_pack`` check that a flush and a completed word never meet in
       one cycle then fires in shift, although the resets after shift clear
       that state.
     - low
     - The functional assertions of ``rtc_pack``, ``rtc_out_merge`` and
       ``rtc_cout_fifo`` are off while ``scan_en`` is 1 and count again from
       the next edge that samples their reset low.
     - ``test=scan_shift`` (24 shifts of 40 edges at 10 ns from full-rate
       mixed traffic, then both resets at their minimum and four checked
       tiles a port). Before the change it failed in ``rtc_pack`` at the 17th
       edge of the ninth shift (seed 1). The other two checks did not fire in
       RTL with seeds 1 to 5
     - covered
