RTL freeze: the packer's assertion from a random start, and the top's equivalence
==================================================================================

No layout was made for this record. It takes the top's sign-off misses of run 17
that point at the RTL or at the sign-off configuration, settles them with runs
of single checks on run 17's netlists, and freezes the RTL. Run 20, a full
``make signoff`` from an empty build folder, was started on the frozen RTL.

The packer's assertion
----------------------

Run 17's top gatesim failed every test from the second random start, on the
synthesized and on the final netlist::

    [3000] %Error: rtc_pack.sv:284: Assertion failed in kopje_rtc_tb.dut.u_u_slice1.u_coder.u_pack: 'assert' failed.

The top's netlist holds each slice as a black box, so gatesim runs the slice's
RTL inside it. The slice's ``rst_n`` for its own logic is a register behind the
top's reset pipeline (``root_q``, then one copy a slice), so from a random start
it takes three edges before that register is low. Until then ``disable iff
(!rst_n)`` does not hold the assertion off, and it judged random state
(``flush_pending`` and a completed word in one cycle). The slice's own gatesim
drives the slice's ``rst_n`` pin low from the start, which leaves one such edge,
and it had passed on all three seeds.

The assertion now counts only from the first edge that samples ``rst_n`` low,
through a flag with an initial value of 0. Verilator keeps that value under
``+verilator+rand+reset+2`` and under the all-ones start (checked on a small
test before the change). The flag drives nothing but the assertion, and
synthesis, which ignores assertions, removes it. A checker construct would have
kept the flag out of synthesis altogether, but Yosys's slang front end stops
on a checker instance even with ``--ignore-assertions``.

Synthesis of the slice from the new RTL still gives a different netlist,
because ABC maps ``u_ingress`` differently once the elaborated design holds one
more (removed) register:

=================================  ===============  ===============
slice synthesis                    before (run 15)  frozen RTL
=================================  ===============  ===============
cells in all                       35,873           35,777
u_ingress cells                    5,537            5,441
flops                              10,219           10,219
=================================  ===============  ===============

So run 19's layout, which signs off, was made from the RTL before the freeze,
and the slice has to be built again. The sign-off checks of the RTL on the
new slice RTL (``signoff run signoff/rtc_slice.toml --only
lock,design,bench,coverage,mutants`` and ``--only design,bench,gatesim``) pass:
lines and branches 100%, mutants 26 of 30 and 19 of 20, gatesim 24 of 24.
With the top's run-17 netlists, ``signoff run signoff/kopje_rtc.toml --only
gatesim`` passes all 24 runs (185 s).

Equivalence, rtl and structure
------------------------------

The top's equiv and rtl checks failed on the 64 ``scan_in`` pins of the slices,
which the RTL ties low and the layout's scan stitching drives, and rtl left
four registers undecided (``u_counters.coded_count_q[1]``,
``raw_count_q[0..1]``, ``u_steer0.track_count_q[7]``). ``[[inserted]]`` takes
only top-level ports in its ``ports`` list (``u_slice*/scan_in*`` there was an
error), so the pins are held at 0 in its ``hold`` table beside ``scan_en``.
While ``scan_en`` is low no slice register reads them. Both checks then pass on
run 17's netlists, the four registers included::

    note: compared only with scan_en = 0, u_slice*/scan_in* = 0

Structure failed on four constant outputs and 34 unread inputs. ``axi_bresp``
and ``axi_rresp`` are always OKAY, as the interface chapter says, and the
register map takes only bit 0, bits 4 to 7 and byte strobe 0 of the write
data, at word addresses. These are listed under ``[[allow]]``, and structure
passes.

The far coded-out path
----------------------

The routed top's worst setup path (-293.5 ps at SS) runs from
``u_merge0.column_addr_n_q[19]_reg`` to ``u_cout_fifo0.out_n_q[275]_reg``,
about 560 um. In sign-off's report two wire segments without repeaters take
335 and 333 ps. On run 17's clock-tree database, timed at SS with placement
parasitics, the same kind of path has its repeaters and meets::

    wire31190/Y (BUFx16f_ASAP7_75t_R)   118.0
    wire31189/Y (BUFx16f_ASAP7_75t_R)    92.7
    wire31188/Y (BUFx16f_ASAP7_75t_R)   114.3
    wire31187/Y (BUFx16f_ASAP7_75t_R)   105.4
    u_cout_fifo0.out_n_q[163]_reg/D      74.2   slack (MET)

So one cycle is enough for the bus from column 0, as planned, and the path
needs repair after routing rather than a pipeline register. No other RTL change
came out of run 17.

Other changes
-------------

The global router's ``-critical_nets_percentage 10`` had been added for the top
but applied to the slice as well. It is now a level setting, set at the top
only, so the slice routes as run 19's database was routed.

Run 20
------

``make signoff THREADS=10`` on a clean clone of e99ac76, with an empty build
folder, builds the slice to GDS with its ECO, its views, the top, and then
runs the sign-off command and the project's own checks. It takes longer than a
working session and resumes at the stage that was cut off.

Not done here: the power grid still leaves the halo-edge VSS rails under the
SRAMs without a via to the M5 straps (the ECO keeps that row free), and the
top's floorplan has not changed for finding R4.
