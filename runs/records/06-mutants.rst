Mutant survivors at both levels
===============================

Run: ``make ci`` on a clean clone at commit 5260b66 (the sign-off command's
mutant check, default draw). Both levels pass their bars: the slice catches 26
of 30 and 19 of 20 in control logic, the top 29 of 30 and 19 of 20. The
survivors, and what the benches' owners found when they tried to kill them:

==========  ==============================================  ==========================================
level       survivor                                        finding
==========  ==============================================  ==========================================
rtc_slice   2: egress descriptor count, reset value bit 3   no change at the ports in any run; the
                                                            proof was undecided at 8 frames
rtc_slice   6: a clock gate's clock pin inverted            its registers then load on the falling
                                                            edge, and the value is read many cycles
                                                            later, which a zero-delay simulation
                                                            cannot show
rtc_slice   12: packer queue-depth compare                  adds latency only; the rate stays at 32
                                                            cycles a tile, and the interface states no
                                                            latency to check against
rtc_slice   15: one packer flush-mask term stuck at 1       no change at the ports in any run
rtc_slice   101: transpose read-issue term stuck at 0       no change at the ports in any run
kopje_rtc   14: raw-count adder bit 2 stuck at 0            not reachable: the partial sum covers
                                                            slices 0 to 4, at most three of which report
                                                            in one cycle because of the sending phases
kopje_rtc   108: reset term of the coded-out port valid     the reset pin already clears the register;
                                                            it would show only with a reset of one or
                                                            two edges, below the 8-edge minimum
==========  ==============================================  ==========================================

The slice's survivors 2, 15 and 101 are weaknesses of the slice bench: no test
yet reaches a state in which they differ at the ports. They are kept here until
a better test or a proof settles them.

After the RTL changes of the second pass (run 11's commit), the top's draw
changed: 108 is no longer drawn, and a new control mutant survives, 110
(``u_steer1.column_load`` stuck at 1, so the column register of port 1 loads
every cycle). It has not been analysed yet and stands as a weakness of the top
bench until a test or a proof settles it. The slice's survivors are unchanged
(``make ci`` on a clean clone at 3a281f2: slice 26 of 30 and 19 of 20, top 29 of
30 and 19 of 20).

Survivors analysed
------------------

Run: ``signoff run signoff/rtc_slice.toml --only mutants -j 2`` and
``signoff run signoff/kopje_rtc.toml --only mutants -j 2``, each with its own
``--out``, at commit a6f6214 (default draw). The figures are those of the
second pass: the slice catches 26 of 30 and 19 of 20, the top 29 of 30 and 19
of 20. The top's draw set aside 9, 12 and 101 as RAM or scan changes and drew
again. The survivors are the seven below, with the check's own wording.

::

    survivor 2 (all): rtl/rtc_egress.sv:148: bit 3 of 'desc_count + 4'(desc_valid) - 4'(desc_pop)' inverted in 'if (!rst_n) begin', in the logic of u_egress.desc_count
    survivor 6 (all): rtl/rtc_clock_gate.sv:9: u_coder.u_pack.g_queue[0].u_entry_gate.clk inverted at pin CLK of u_ingress.g_slot[0].g_subblock[1].u_entry_gate.u_icg
    survivor 12 (all): rtl/rtc_pack.sv:304: bit 0 of a constant inverted in 'queue_count != COUNT_BITS'(QUEUE_DEPTH)'
    survivor 15 (all): rtl/rtc_pack.sv:48: u_coder.u_pack.flush_terms[34] stuck at 1 in 'terms[16 + b / 16] & terms[32 + b % 16]'
    survivor 101 (control): rtl/rtc_transpose.sv:57: 'read_address[1:0] != 2'd0' stuck at 0, in the logic of u_transpose.read_issue
    survivor 14 (all): rtl/rtc_counters.sv:58: bit 2 of 'raw_count + {3'd0, tile_sent[s] & tile_raw[s]}' stuck at 0
    survivor 110 (control): rtl/rtc_tile_steer.sv:391: u_steer1.column_load stuck at 1

We looked for a port difference for each one. None of them has one that a
test can reach under the interface's rules, so the benches are unchanged.
Survivors 15, 101 and 110 are settled by four proofs of our own in
``tests/formal`` (SymbiYosys, run by ``tests/formal/run.sh`` and ``make ci``),
and a fifth proof carries the slice's part of the argument for survivor 14.
Each proof was seen to fail on a bad copy of its RTL or its assumptions.

=========  =========  ==========================================================  =====================================
level      survivor   finding                                                     evidence
=========  =========  ==========================================================  =====================================
rtc_slice  2          The count is off by 8. It holds back a tile's first write   argument below; 4 descriptors at
                      only at 0, and a tile's words never reach the egress        most in all 12 runs (a probe
                      before its descriptor, so the mutant differs only with      outside the bench)
                      eight descriptors waiting. That is out of reach.
rtc_slice  6          The entry loads at the falling edge of its enable cycle     unchanged from the first
                      instead of the next rising edge, with the same data. The    analysis
                      transpose reads an entry only after its tile is decided.
                      Equal in every cycle, so a timing question.
rtc_slice  12         The packer queue holds two words, so the coder stalls a     bench runs with the mutant on
                      word earlier. Sectors and records keep their content and
                      order but move in time (1,278 of 1,675 output lines of
                      the backpressure run). The rate stays at 32.00 cycles a
                      tile, and the interface gives no latency to test.
rtc_slice  15         Equivalent. The extra mask bit lies just above a flushed    ``pack_flush_mask``, PDR, 3 to 5 min;
                      word's end, where only zeros can be.                        covers reach the changed mask
rtc_slice  101        Equivalent. Inside a subblock the entry being filled is     ``transpose_read_issue``, PDR,
                      never complete, so the row term adds nothing.               1 s
kopje_rtc  14         The stuck bit is on the sum of slices 0 to 4 (the fifth     ``egress_send_phase``, PDR, 1 s,
                      adder of the chain in the check's mutated netlist). A       and the top's reset copies
                      status pulse leaves only in a read phase, and the read
                      phases of even and odd slices alternate from one release
                      edge, so at most three of these (0, 2, 4) pulse at once.
kopje_rtc  110        Equivalent at the top's ports. The column register then     ``steer_column_load``, PDR, 7 s;
                      loads in every cycle but holds the same beat whenever a     ``ingress_idle_fields``,
                      slice valid is set, and the slice reads data, index, last   k-induction, 20 s
                      and drop only with ``tin_valid``.
=========  =========  ==========================================================  =====================================

The pack proof assumes what the coder guarantees: the chunk length of its
formula, deltas and residuals that fit the group's widths (the ingress takes
the widths from the same values with the same predictor), one raw flag for a
whole tile, and a first half that ends a tile only when its group is flat.
Without the last rule it fails, because the eighth field of a first half lands
just above the chunk's end. With them, a flushed word holds nonzero bits above
its end only after a last chunk that wrapped, and those begin at that chunk's
start pointer. The extra bit lies at most two bits above the end, so it could
reach them only with a chunk of 254 bits or more (a coded chunk has 199 at
most).

The bound for survivor 2 is an argument, not a proof. Eight waiting
descriptors would need eight unfinished tiles, the limit of a slice, none of
which has a word in the output SRAM. The output SRAM then holds no tile, so
only the read phase holds back a write. The input SRAM holds at most four
tiles, and the other four would have to be past it without a word written. The
transpose queue and the coder's hold register take four subblocks, one tile,
and a tile's first word is complete before its last subblock leaves the hold
register, so that cannot happen. The probe saw at most four descriptors
waiting, in runs that reach eight unfinished tiles. We also tried a proof of
the bound on the whole slice (good tiles only, group widths free, SRAM data
free), and PDR had not decided it after 40 minutes, so it is not kept.

The bench and coverage checks pass at commit a25903e, where the RTL and the
benches are as at a6f6214: the slice's 12 runs with 100% of lines and
branches, the top's 12 runs with 100% of lines and 99.39% of branches. The
mutant check counts only its own proofs, so its figures stay as they were.

==========================================  =====================  =====================
figure                                      before                 after
==========================================  =====================  =====================
slice, all and control                      26 of 30, 19 of 20     26 of 30, 19 of 20
top, all and control                        29 of 30, 19 of 20     29 of 30, 19 of 20
survivors standing as bench weaknesses      2, 15, 101, 110        none
survivors with a proof of our own           none                   15, 101, 110
==========================================  =====================  =====================

Survivor 14 needs, besides the slice's proof, only that the top gives every
slice the same reset, which its eight copies of one reset register do, and
that ``cfg_phase`` is 0 on even slices and 1 on odd ones. Survivors 2 and 6
rest on arguments, since a proof would need the whole slice. Survivor 12 is a
real change of timing that only a latency rule could catch.
