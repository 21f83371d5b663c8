Scan shift assertions, scan-enable timing and the reserved-track check
=======================================================================

Three changes went into one rebuild of the slice: the design's assertions now
count only from the first reset after scan shift, the shift-mode constraints
leave ``scan_en`` free at both levels, and the check of slice wires against the
top's reserved M6 tracks also runs after the ECO's detailed route. The machine
had been replaced before this session, so every build folder was gone, and
the slice was rebuilt from synthesis (run 75). Runs 70 and 73 of record 29
were still running at the end of the last session and their results are lost
with it.

Assertions in scan shift
------------------------

While ``scan_en`` is 1 the clock gates are open, so every shift edge loads the
gated stages, while the valid bits beside them follow the functional logic on
the ungated clock. The new top-level test ``test=scan_shift`` enters scan
shift from full-rate mixed traffic 24 times (40 edges at 10 ns with random
``scan_in`` and readies), then applies both resets at their minimum lengths
and checks four tiles a port. On the RTL before the change the sign-off
command's bench check failed it (``signoff run --only design,bench`` on a
clone at a2c8bc0 with the new bench)::

    [7848000] %Error: rtc_pack.sv:295: Assertion failed in kopje_rtc_tb.dut.u_slice7.u_coder.u_pack: 'assert' failed.

That is the 17th edge of the ninth shift (seed 1). Seeds 1 to 5 and
``clk_axi`` lags of 0, 35 and 100 ps all failed on the same assertion, in
various slices. The ``rtc_pack``, ``rtc_out_merge`` and ``rtc_cout_fifo``
assertions are now disabled while ``scan_en`` is 1, and each flag arms again
at the next edge that samples its reset low (d38de21). With the change all 12
bench runs, coverage (100% lines, 99.41% branches) and the mutants check pass.

Not shown: with only the ``rtc_pack`` part of the change the case passes on
seeds 1 to 5, so the ``rtc_out_merge`` and ``rtc_cout_fifo`` checks never fired
in RTL and their part of the change is not shown by a failing run. The bench
holds 12 runs, the sign-off command's limit, so ``test=scan_shift +seed=1``
took the place of ``test=random +seed=1``. The dropped run caught no mutant
that the others miss, and coverage did not fall. The gate-level bench holds
``scan_en`` at 0 (the sign-off configuration's inserted-logic rule), so the
case shifts only in RTL.

The flags drive nothing, but the synthesized netlists are not byte-identical.
The slice's ingress module and the top's four coded-out buffers come out with
other generated names (different numbering after the flag's cells were
removed), with 42 more gates in the slice. ``scripts/synth_equiv.py`` compares
the two syntheses module by module, where a module of identical text is equal
and every other module must be proved with Yosys:

=========  ===============================  ===========================
level      modules                          result
=========  ===============================  ===========================
slice      8 identical, ``rtc_ingress``     proved on 2,649 points
top        13 identical, 4 coded-out        proved on 2,675 points each
           buffers
mutant     slice, one AND2 in the ingress   fails, 11 points unproven
           module turned into an OR2
=========  ===============================  ===========================

The syntheses compared are a2c8bc0's and d38de21's ``1_synth_hier.v``. The
flat netlists that the flow reads are flattened from these. A proof of the
two flat slice netlists in one piece (the same Yosys passes) was still in
``equiv_simple`` with 46,243 points open when its 90-minute limit ended it, so
it is undecided and the module-by-module proof is the one we rely on.

Scan enable in shift mode
-------------------------

Both shift SDCs held ``scan_en`` at 1, so no check reached the scan flops' SE
pins, the clock gates or the SRAM enables. They now leave it free (5d6e788),
and the functional paths are timed at the shift clock with it. On run 75's
tree-stage database with placement parasitics (propagated clocks, a scratch
OpenSTA script):

======  ===============================  ===============================
corner  setup from ``scan_en``           hold from ``scan_en``
======  ===============================  ===============================
SS      +5,350.5 ps (egress SE pin)      +81.1 ps (metadata SRAM ce_in)
FF      +5,637.8 ps                      +22.7 ps (metadata SRAM ce_in)
======  ===============================  ===============================

The port reaches the SE pins through about 460 ps of buffers at SS, and no
slew or capacitance violator was reported in shift mode. On the top built
with run 75's tree-stage views the worst setup slack from ``scan_en`` is
+4,125.6 ps at SS (``u_cout_fifo1`` entry registers) and the worst hold slack
+93.0 ps at FF after placement with ideal clocks (run 76), and +3,989.6 ps and
+99.6 ps (``u_steer3`` entry gates) after the tree stage on placement
parasitics (run 78), with no slew violator on the scan-enable nets. The top
has not been routed on these constraints.

The sign-off command times the slice on its routed layout (run 77): setup from
``scan_en`` to the SE pins +5,339.5 ps at SS, +5,516.3 ps at TT and
+5,619.2 ps at FF in shift mode, hold in shift mode +11.5 ps at FF (a scan
path, as in functional mode), and 53,093 timed endpoints against 42,811 in
run 35. The functional budget of 500 ps binds nothing, because the functional
mode holds ``scan_en`` at 0. A capture cycle at speed is in neither mode.

Reserved M6 tracks after the ECO
--------------------------------

The check moved into ``flow/reserved_tracks.tcl`` and now counts via pads on M6
as well as wires and patches. The route stage and the ECO's detailed route
both call it and stop on a hit. It was seen to fail on a scratch copy of run
75's tree database with three added wires: an M6 wire on an own track gave 0,
one on a reserved track 1, and a VIA56 whose M6 pad sits on a reserved track
2. Run 75's route stage reads ``m6_shapes_on_reserved_tracks 0``.

Run 75
------

``make eco LEVEL=rtc_slice THREADS=8`` in a clone at d38de21 on the new
machine. A first start at a2c8bc0 was stopped in its global route when the
assertion change turned out to change the synthesized netlist.

===============================  ===========================================
stage                            figure
===============================  ===========================================
synthesis                        35,816 cells (35,777 at a2c8bc0)
global route                     0 overflow, 5,307 hold buffers
detailed route                   0 violations after 49 min, no M6 shape on a
                                 reserved track
finish                           setup +35.6 ps SS, hold +13.3 ps FF
ECO                              854 nets changed, 11 hold buffers, 0
                                 violations, no M6 shape on a reserved track
ECO final                        setup +26.5 ps SS, hold +11.5 ps FF
===============================  ===========================================

Synthesis to the ECO's final layout took 2 h 43 min on 8 threads, and the
views 7 minutes. The sign-off command on that layout (run 77, ``THREADS=8
scripts/signoff_checks.sh rtc_slice`` in the build's clone, pulled to
f1c6401, whose flow and constraints match d38de21's and 5d6e788's) ends in
SIGNOFF PASS with 27 checks passed (lock, frozen, antenna, rebuilt, levels,
faults and record not applicable; the clone has no locked limits beside it,
and the lock check passes in the repository). With the release bars
(``signoff run signoff/rtc_slice.toml --release -j 8``) it ends in SIGNOFF
PASS with 28 checks passed, the record check comparing the figures that the
first run wrote. Against run 35 on the release
layout:

=================================  ===================  ===================
figure                             run 35 (f5532e9)     run 77 (d38de21)
=================================  ===================  ===================
setup at SS                        +45.7 ps             +26.6 ps
hold at TT, FF                     +30.7, +13.5 ps      +28.0, +11.5 ps
port register skew SS, TT, FF      36.5, 25.1, 20.4 ps  36.8, 27.6, 23.3 ps
static IR VDD, VSS                 0.77%, 0.64%         0.79%, 0.64%
wire length                        335,297 um           337,874 um
=================================  ===================  ===================

Our own slice checks pass (scan shift, clock skew and slew, cell mix, RC
correlation) except the stage margins: the tree checkpoint reads +25.8 ps
from the signed-off mean against 25 ps (placement +8.3, global route -6.8,
final +1.0). Run 25 read the same +25.8 ps there, and run 35 passed with
+23.4 ps. It stays in ``signoff/pending``.

Measurements on the RTL
-----------------------

Two statements of the interface and the specification were measured with a
scratch copy of the top-level testbench (RTL, Verilator, seeds 1 to 3, not
committed). With ``cout{k}_ready`` held at 0, eight flat tiles of one index
went to one slice, and four sectors left it before the rise. After the rise
they were accepted at ``R+1`` to ``R+4`` (``R`` the last edge that samples
ready low), the fifth at ``R+7`` or ``R+8`` and the rest every other edge,
the 24th at ``R+45`` or ``R+46``, on each of the four ports. With every output
ready, a port whose tiles all have one index took a tile every 32.0 cycles.
Writes in pairs of one index, 60 tiles a port on all four ports, took 1,067,
1,076 and 1,062 cycles with mixed tiles, 1,090 with flat or 15-sector tiles
and 960 with raw tiles, against 960 for unique indices. Why raw pairs lose
nothing was not looked into.

.. figure:: ../../doc/images/rtc_slice_routed_run75.png

   Run 75's slice after the ECO: the finishing stage's picture
   (``eco/reports/finish/final.png``), reduced to 900 pixels with ImageMagick's
   ``convert -resize 900x900``.
