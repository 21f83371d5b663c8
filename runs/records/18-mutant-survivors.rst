Mutant survivors: two more proofs, and the two that stay open
=============================================================

Run: ``signoff run signoff/rtc_slice.toml --only mutants -j 2`` and the same
for ``signoff/kopje_rtc.toml``, each with its own ``--out``, on the RTL and
benches of commit 79912fa (default draw). Both levels pass their bars as in
record 6: the slice catches 26 of 30 and 19 of 20 in control logic, the top
29 of 30 and 19 of 20 (9, 12 and 101 set aside by rule and drawn again). The
survivors carry record 6's numbers. The top's 108 is still not drawn, so the
top's survivors are 14 and 110. The runs at the end, on the RTL of f2122a9
(the coded-out buffer's gate enable), give the same survivors, with 8 in place
of 9 among the top's set-aside mutants. The check's own wording:

::

    survivor 2 (all): rtl/rtc_egress.sv:148: bit 3 of 'desc_count + 4'(desc_valid) - 4'(desc_pop)' inverted in 'if (!rst_n) begin', in the logic of u_egress.desc_count (Yosys's $mux, pin B, bit 3 of 4)
    survivor 6 (all): rtl/rtc_clock_gate.sv:9: u_coder.u_pack.g_queue[0].u_entry_gate.clk inverted at pin CLK of u_ingress.g_slot[0].g_subblock[1].u_entry_gate.u_icg
    survivor 12 (all): rtl/rtc_pack.sv:315: bit 0 of a constant inverted in 'queue_count != COUNT_BITS'(QUEUE_DEPTH)', in the logic of u_coder.u_pack.advance (Yosys's $ne, pin B, bit 0 of 2)
    survivor 15 (all): rtl/rtc_pack.sv:48: u_coder.u_pack.flush_terms[34] stuck at 1 in 'terms[16 + b / 16] & terms[32 + b % 16]', in the logic of u_coder.u_pack.flush_mask
    survivor 101 (control): rtl/rtc_transpose.sv:57: 'read_address[1:0] != 2'd0' stuck at 0, in the logic of u_transpose.read_issue
    survivor 14 (all): rtl/rtc_counters.sv:58: bit 2 of 'raw_count + {3'd0, tile_sent[s] & tile_raw[s]}' stuck at 0, in the logic of u_counters.raw_count (Yosys's $add, pin Y, bit 2 of 4)
    survivor 110 (control): rtl/rtc_tile_steer.sv:391: u_steer1.column_load stuck at 1

Survivor 6 inverts the clock pin of one table entry's clock gate in the
ingress (the net name in the wording is only the name that the check's netlist
gives the clock). In the check's mutated netlist the gate's ``CLK`` is
``clk ^`` the mutant's select, and survivor 14 is the fifth adder of the raw
count's chain, the sum over slices 0 to 4. We traced both there.

We found no survivor that a test can see at a port under the interface's
rules, so the benches are unchanged. Survivors 15, 101 and 110 change no output
under any input (record 6's proofs, run again here), so no bench case can see
them. We added two proofs that close 6 and 14. Survivors 2 and 12 stay open.

Findings
--------

=========  =========  =========================================================  ======================================
level      survivor   finding                                                    evidence
=========  =========  =========================================================  ======================================
rtc_slice  2          Open. The count is off by 8, so the mutant differs only    argument of record 6; the
                      with eight descriptors waiting (or with none waiting and   descriptor count peaks at 4 in all
                      a first word ready, which the order of the units rules     12 bench runs and in stall runs at
                      out). Eight would need eight decided tiles without a       the 8-tile limit, at 7 with the
                      word in the output SRAM.                                   limit lifted (a probe outside the
                                                                                 bench); no proof
rtc_slice  6          Equivalent. The entry loads at the falling edge of its     ``ingress_stats_read``, k-induction,
                      enable cycle with the data of the next rising edge, so     depth 24, 1 s
                      only a read in that same cycle could see it. The
                      transpose never takes an entry's tag in a cycle in which
                      that entry loads.
rtc_slice  12         Open. A timing change: the coder stalls with two words     bench runs with the mutant on a copy
                      queued instead of three. Sectors and records keep their    of the RTL (below)
                      content and order and move in time, so no proof of equal
                      outputs exists, and the rate stays at 32 cycles a tile.
                      The interface states no latency for a test to check.
rtc_slice  15         Equivalent (record 6).                                     ``pack_flush_mask``, PDR
rtc_slice  101        Equivalent (record 6).                                     ``transpose_read_issue``, PDR
kopje_rtc  14         Equivalent. Slices 0, 2 and 4 share one read phase and 1   ``counters_raw_sum``, PDR, 90 s
                      and 3 the other, and a slice reports a tile only in its
                      read phase, so at most three of slices 0 to 4 report in
                      one cycle and the partial sum stays below 4.
kopje_rtc  110        Equivalent (record 6).                                     ``steer_column_load`` and
                                                                                 ``ingress_idle_fields``
=========  =========  =========================================================  ======================================

The new proofs
--------------

``ingress_stats_read`` holds ``rtc_ingress`` and ``rtc_transpose`` as
``rtc_slice`` wires them, with the slice's reset registers, and plays the top
on tile-in. Every tile takes a credit at its first beat, and a tile that is not
dropped has 16 beats. The top's count takes each credit pulse in the cycle
that it leaves the slice, which is earlier than the real top can. The proof
asserts that no tag load of slot k and subblock s meets an entry load of the
same slot and subblock. It closes by k-induction with nine helper assertions
that it proves along with it. Each of the four slots is a credit at the top, a
pulse on its way, a credit still to send, a tile on the port or a closed tile.
The read pointer trails the write pointer by the closed tiles, and each stage
register holds the slot that its beat was written to. The SRAM data is free,
and the clock gates pass the clock, because the four gated slot and subblock
registers are judged only in cycles in which they have just loaded.

``counters_raw_sum`` holds the whole ``kopje_rtc`` with the real
``rtc_slice``, ``rtc_egress`` and reset pipeline, and free stand-ins for the
slice's other units (``tests/formal/slice_stand_ins.sv``), so the egresses see
any input at all. It asserts that a slice reports only in its read phase, that
the read phases of slices 0 to 4 are 0, 1, 0, 1, 0 or the inverse, and that at
most three of ``u_counters.tile_sent[4:0]`` are set. It leaves out the RTL's
own assertions in ``rtc_out_merge`` and ``rtc_cout_fifo``, which do not hold
with the stand-ins. This also proves what record 6 only argued for 14: the top
gives the slices one reset, and their ``cfg_phase`` ties alternate.

Each was seen to fail on a bad copy, made in a scratch folder:

* ``ingress_stats_read`` with ``tile_pending`` taken out of the transpose's
  read issue fails at step 2 on the helper that ties the read pointer to the
  decided tiles, and its main assertion alone fails at step 14 (BMC). With
  the credit rule taken out of the harness, the proof fails its credit bound
  and its slot count at step 2.
* ``counters_raw_sum`` with ``u_slice1`` tied to ``cfg_phase`` 0 fails the
  read-phase assertion at step 5, and with the two read-phase assertions left
  out, the count assertion fails at step 19.

Survivor 12
-----------

We built the slice bench with a copy of ``rtc_pack.sv`` whose queue compare
reads 2. The workload run passes with every figure unchanged (32.00 cycles a
tile paced, 32.00 back to back, the same worst latency in each part). Its trace
differs from the good one in one sector, 2 cycles late. We ran 24 more
workloads on both, with every part mixed (raw and 15-sector tiles in turn, raw
and flat, 15-sector and flat, one raw tile in three, three in four, and random
mixes of raw, 15-sector and coded tiles). The paced rates agree within 0.01
cycles a tile and the back-to-back figures within 0.06 (2 cycles over the
31-tile window), and every run passes. In runs that hold every coded-out
credit, both start 8 tiles, the limit of unfinished tiles, so the buffer sizes
never show at tile-in. The specification's only timing figure on this path,
a word seven cycles after its subblock, is internal to the slice. A test would need a latency rule at the ports, and that is a change
to the interface rather than to the bench.

Survivor 2
----------

We tried a proof on the whole ``rtc_slice`` with the real clock gates
(``multiclock on``), free SRAM data and the top's rules on every port: tile-in
credits, 16-beat tiles, at most 8 unfinished tiles (each ended at its record's
push, earlier than the top ends it) and coded-out credits only for sectors
sent. It asserted that the descriptor count stays at 7 or below and is not 0
while a tile's first word waits. PDR had not decided it at the 30-minute limit
(frame 55, about 6,900 flops after the clock conversion), so it is not kept,
and the mutant stays open. We did not find a smaller set of lemmas that would
carry the bound. Tiles that have left the input SRAM but have no word in the
output SRAM are held in the transpose, the coder, the packer's queue and the
egress's word FIFO, and with the 8-tile limit lifted the probe reached 7
descriptors, so each part's share of the bound is tight.

The probe is a copy of the slice bench that reads ``u_egress.desc_count``. It
is not part of the bench, which does not reach inside the design.

Figures
-------

The mutant check counts only its own proofs, so its figures are those of
record 6.

==========================================  =====================  =====================
figure                                      before                 after
==========================================  =====================  =====================
slice, all and control                      26 of 30, 19 of 20     26 of 30, 19 of 20
top, all and control                        29 of 30, 19 of 20     29 of 30, 19 of 20
survivors with a proof of our own           15, 101, 110           6, 14, 15, 101, 110
survivors resting on an argument            2, 6, 14               2
timing change with no test                  12                     12
==========================================  =====================  =====================

``tests/formal/run.sh`` now runs two proofs at a time (``JOBS`` sets the
number).

Checks at the end
-----------------

====================================================================  ==========================================
run                                                                   result
====================================================================  ==========================================
``tests/formal/run.sh``                                               8 passed, 0 failed, 5 min 7 s
``tests/unit/run_all.sh`` (on a copy of the checkout)                 9 passed, 0 failed
``signoff run signoff/rtc_slice.toml --only bench,coverage,mutants``  PASS: 12 runs, lines 573 of 573, branches
                                                                      207 of 207, mutants 26 of 30 and 19 of 20
``signoff run signoff/kopje_rtc.toml --only bench,coverage,mutants``  PASS: 12 runs, lines 966 of 966, branches
                                                                      330 of 332, mutants 29 of 30 and 19 of 20
====================================================================  ==========================================

The slice's run used one job, because the whole-slice proof of survivor 2 was
still running beside it, and the top's two.

Survivor 2, third attempt
-------------------------

This attempt splits the bound into lemmas on single units and a last step that
only adds numbers. It did not close. Five proofs pass, but one assumption of
the egress lemma, that a tile's word count matches its descriptor's sector
count, is proved only on the coder's side, so survivor 2 stays open and nothing
was added to ``tests/formal``.

The proofs hold the RTL of the units as it is. The clock gates pass their
enable, and a short script then moves every register behind a gate onto
``clk`` with that enable, which is how the gated registers behave, without the
half-cycle steps of ``multiclock on``. SRAM read data is free, registers that
no checked signal depends on are cut away, and the ingress's third statistics
stage is free (its slot table entry and its tile sums load the same free
value). The whole slice cut this way has 874 flops. PDR on it had not decided
the bound at frame 29 after 487 s, so we stopped it and went on with the
lemmas.

We count tiles between events. P is the number of tiles read out of the input
buffer whose first word is not yet in the output buffer, and W the number whose
first word is there but whose record has not been pushed. The descriptor count
is the decided tiles still in the input buffer (4 at most) plus P, less a
descriptor on its way. The top's limit counts the tiles at tile-in, the decided
tiles, P and W, at most 8 of them. So the count stays at 7 when W is 1 or more,
and with W at 0 it needs P at 3 or less. The lemmas give P at most 0 + 2 + 1 + 0
in that case, for the transpose, the coder, the packer's queue and the word
FIFO in turn. The egress lemma ties the FIFO to W. A whole tile can wait in
the word FIFO only while a tile is in the output buffer, because with the
buffer empty the egress writes a waiting first word at the next write phase.

======================== =================== ==================================================== ===============
proof                    units               asserts                                              result
======================== =================== ==================================================== ===============
ingress_transpose_tiles  ingress, transpose  Tiles at tile-in and closing plus decided tiles      pass, 3 s
                                             equal the tiles begun less dropped less read. At
                                             most 4 tiles are decided. A tile read out has
                                             begun in the coder. Subblocks come in fours with
                                             one raw flag per tile. A descriptor comes before
                                             its tile's first subblock. Codes are 0 or 3 to 15.
coder_words              coder and packer    At most 2 tiles begun lack their last word in the    pass, 88 s
                                             queue, and at most 1 tile's last word waits there.
                                             A tile's last word is queued as word number
                                             ceil(bits / 256), where bits is the sum of the
                                             chunk lengths of its four subblocks.
egress_drain             egress              A whole tile in the word FIFO with nothing written   pass, 4 min 25 s
                                             means an unrecorded tile. The descriptor count is
                                             descriptors less first writes, and it is not 0
                                             while a first word waits.
egress_desc_bound        none                The descriptor count stays at 7 or below.            pass, under 1 s
======================== =================== ==================================================== ===============

The first three are k-induction proofs with smtbmc and Yices (153, 195 and
191 flops), with helper assertions on pointers, stage contents, a walk of each
queue and, in the coder, the bits of each tile at every stage. The last takes
the differences of the tile counts as signed numbers, with the three lemmas and
the top's limit as its assumptions. An earlier coder proof, ``coder_tiles``,
passed in 20 s with the two bounds only, but it assumed that every tile leaves
as 3 words or more. ``coder_words`` proves that instead of assuming it.

==================================================== ==================== ==========================================
assumption                                           made in              proved in
==================================================== ==================== ==========================================
tile-in credits, 16-beat tiles, 8 unfinished tiles,  all                  the top's rules, as in the attempts above
coded-out credits only for sectors sent
subblocks in fours, one raw flag per tile            coder_words          ingress_transpose_tiles
codes 0 or 3 to 15                                   egress_drain         ingress_transpose_tiles
a tile's words follow its descriptor                 egress_drain         ingress_transpose_tiles and coder_words
descriptor count at 7 or below one cycle earlier     egress_drain         egress_desc_bound, by induction over time
lemma bounds                                         egress_desc_bound    the three lemmas
a tile's words at the egress match its descriptor's  egress_drain         not proved (below)
sector count (16 for code 0)
==================================================== ==================== ==========================================

The last row is the gap. The egress reads as many sectors as the descriptor's
code gives, so without the match it could finish a tile early and push records
for tiles that it has not written, and the top's count would no longer hold.
``coder_words`` proves the coder's half of the match. The rest is not proved.

* ``ingress_codes`` asserts that a descriptor's code is the sector count of the
  width sums that reach the coder with the tile's subblocks. Its base case
  passes to depth 8, but the induction step at depth 8 fails on the width sums
  of the slots that hold decided tiles, so it needs more helpers than we wrote.
* ``tile_bits`` is a check without state that the chunk lengths of a tile add
  up to the ingress's size formula (608 + 16 times the delta widths + 15 times
  the mantissa widths). Yices had not decided it after 10 minutes.
* That the packer's queue hands each tile's words to the egress with the same
  count, and that the three tile numberings line up, is argued here and not
  proved.

Each passing proof was seen to fail on a bad input, made in a scratch folder.

======================== =========================================== ===============================================
proof                    bad input                                   failure
======================== =========================================== ===============================================
ingress_transpose_tiles  transpose copy that tags the third subblock step 34, on the last tag of the second queue
                         of a tile as its last                       entry
coder_words              subblock framing assumption taken out       step 2, on the tie of the hold register's last
                                                                     flag to the subblock count
coder_tiles              the same                                    step 2, on the same assertion
egress_drain             word-count assumption taken out             step 3, on the main assertion (a 1-word tile
                                                                     waits whole with no tile unrecorded)
egress_desc_bound        the top's tile limit taken out              at once, with a count of 9
======================== =========================================== ===============================================

The proofs and their logs are kept outside the repository. ``tests/formal`` and
``run.sh`` are unchanged, and we did not run ``tests/formal/run.sh``, since
nothing in it changed. The mutant check's figures are those of record 6.
Survivor 2 therefore rests, as before, on record 6's argument, now narrowed to
the ingress's half of the match between word counts and sector codes.

Survivor 12, a test
-------------------

The interface now states how a slice behaves behind held-back coded-out
credits (Kopje-RTC interface, Partition ports). The slice goes on coding until
its output SRAM holds four tiles and seven more coded sectors wait ahead of it,
which are the egress's word FIFO (4) and the packer's queue (3). For eight flat
tiles that reach an idle slice, the first tile leaves on the slice's three
credits, and when the credits return 400 cycles or more after the eighth
tile's last beat, the other 21 sectors must follow one every other cycle.
The design holds 19 of them at that point. The last two are coded after the
credits return, and they reach the output SRAM in time. With a two-word queue
the coder stops one word earlier (about 14 coder cycles for a flat tile), so
the last sector comes 4 cycles after the one before it.

The slice bench already has twelve runs, the most the sign-off command takes,
so the case is a second part of ``+test=backpressure +seed=3``
(``run_stalled_burst`` in ``tb/rtc_slice_tb.sv``). After the random traffic
has drained, the bench holds back every coded-out credit, sends eight flat
tiles with random values, waits 400 cycles after the last beat, and checks
that exactly the first tile's three sectors went out meanwhile. It then
returns the credits as early as the top can and checks that the other 21
sectors come one every other cycle, within 84 cycles. The part takes the run
from 17,810 to 18,654 cycles.

We measured the margin with a copy of the bench that prints the packer's
pushes and the egress's SRAM writes and reads (kept outside the repository).
In the seed 3 run the last word is written 13 cycles before its read on the
real RTL, and with the mutant it is written one cycle after its read slot.

========================================  =================  ==================================
run                                       real RTL           mutant copy (``rtc_pack.sv:315``
                                                             compares with 2)
========================================  =================  ==================================
``+test=backpressure +seed=3``            PASS, 21 sectors   FAIL, sector 21 of 21 after edge
                                          from 4 to 44       22080, 4 cycles after the one
                                          cycles after the   before
                                          credits' return
the other 11 runs of the bench            PASS               PASS
``backpressure`` at seeds 1 to 15, with   PASS (30 runs)     FAIL in all 30, on the burst only
``+phase=0`` and ``+phase=1``
========================================  =================  ==================================

Both were built with ``verilator --binary --timing -j 2 -Wno-fatal
--top-module rtc_slice_tb --timescale 1ns/1ps`` from the bench, the RTL of
``designs/rtc_slice.json``, the two SRAM models in ``tb/models`` and
``tests/unit/models/ICGx2_ASAP7_75t_R.sv``, each in a scratch folder. The check
also fails on the real RTL when the credits return too early for the coder to
have filled its buffers: with the credits back 0 or 50 cycles after the last
beat, it sees gaps after 9 and 15 sectors. From 100 cycles on it passes.

The sign-off run, ``signoff run signoff/rtc_slice.toml --only
bench,coverage,mutants -j 2`` on the working tree above 0265cdd, passes all three
checks:

::

    PASS  bench        15 of 15 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 456 s
    figures: bench_slice_cycles_per_tile=32 bench_cycles=10800

The coverage stays at 573 of 573 lines and 207 of 207 branches. The mutant
check lists mutant 12 as caught by ``test=backpressure,seed=3``, and its
survivors are now 2, 6, 15 and 101.

==========================================  =====================  =====================
figure                                      before                 after
==========================================  =====================  =====================
slice, all and control                      26 of 30, 19 of 20     27 of 30, 19 of 20
timing change with no test                  12                     none
==========================================  =====================  =====================

Cases we tried first
~~~~~~~~~~~~~~~~~~~~

The other cases either change nothing at the ports or change figures that
also move with details that have nothing to do with buffering, so none of them
became a check.

* With credits returned as early as the top can, the last of 100 tiles
  finishes in the same cycle on both for flat, 15-sector, random, raw and
  mixed coded tiles. The one difference seen, a sector 2 cycles late in the
  workload run (above), could only be caught by a latency bound with no
  margin.
* A single stall of coded-out credits in a stream of flat tiles costs both
  designs the same up to 190 cycles. From 200 cycles on, the mutant loses 4
  to 6 cycles more. With stalls 800 cycles apart the difference over 100 tiles
  stays at 6 to 14 cycles rather than growing with each stall. We did not
  trace where the lead is lost.
* Periodic stalls give steady rates, in cycles a tile, whose ranges come close
  or overlap (flat tiles, tiles 80 to 240, six start offsets and both phases):

  ======================  ===============  ===============
  credits held back       real RTL         mutant
  ======================  ===============  ===============
  300 of every 600        39.22 to 40.79   41.17 to 41.50
  300 of every 500        40.99 to 43.95   44.23 to 46.42
  250 of every 600        36.16 to 37.70   36.20 to 37.70
  350 of every 700        43.67 to 43.99   43.70 to 43.99
  ======================  ===============  ===============

  The gap in the first two rows is under half a cycle a tile and moves with
  the stall's offset, so a rate bound there would test the pattern's phase.
* The tile-in credits that a stalled slice returns differ for some 4 and 8
  sector tiles (7 against 6 and 6 against 5), but which tiles depends on where
  their words end within the subblocks.
* After a stall that starts mid-stream with a tile part sent, the real design
  also leaves a gap (21 of 23 sectors without one), and so it does after a
  burst of eight 4, 5 or 6-sector tiles (25 of 29, 33 of 37 and 41 of 45).
  This is why the interface's example starts from an idle slice and uses flat
  tiles. With random 3-sector coded tiles the mutant still passes at 7 of 31
  seeds, because their words end at other points.

We did not run gatesim (the checkout that ran so1 held no slice layout for its
final netlist), the top's bench, ``tests/unit`` or a full sign-off.
