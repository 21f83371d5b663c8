The top's clock tree: balance after the long nets' repeaters
============================================================

Record 16 left two causes of the top tree stage's hold repair open: up to ten
hold buffers on tile-in inputs, and ``u_steer3``'s gated registers 190 ps
ahead of the free registers beside them. This record finds the common cause in
the order of the tree stage's steps, replaces the clock gates' delay step with
a balance of the whole ``clk`` tree, and takes the top through the tree stage
with it.

Set-up
------

The slice is the frozen RTL's at the floorplan of 2f72520, built by run 22's
``make signoff`` (commit 5d06880) to its clock tree and copied to a trial build
folder, where its views were written from that stage
(``SLICE_VIEWS_FROM=5_1_cts``). The top was synthesized, floorplanned and
placed there on 6 threads (die 662.256 x 295.11 um, core 660.096 x 292.95 um,
59,774 placed instances). Arrivals below are at SS, with placement parasitics,
in a session with the slow corner alone, read by a scratch script after the
tree stage's own steps up to its repair (the stage's script with the repair
left out).

Where the arrivals come from
----------------------------

The stage measures the tree for its delay steps before it repairs the tree's
long nets (``repair_clock_nets`` at 120 um). Measured there, the free
registers near the west strip's clock gates read 950 to 990 ps; after the
repair the same strip's registers read 755 to 918 ps, with a mean of 780.6 ps.
Aimed at the first figures, the gates' delays (record 16's fix, aiming each
gate at the free registers within 40 um) pushed the west strip's gated
registers to a mean of 856.3 ps against 771.0 ps for all registers:

=====================  ==========  ==========  ==========  ==========  ==========
top registers at SS     10th pct.   mean        90th pct.   max         west strip
                                                                        mean / max
=====================  ==========  ==========  ==========  ==========  ==========
stage as at 5d06880     753.9       771.0       800.7       918.4       780.6 / 918.4
gates aimed locally     755.6       794.2       866.3       918.4       856.3 / 918.4
balance, no leaf moves  789.2       805.3       827.2       923.2       804.3 / 923.2
balance and leaf moves  788.8       804.4       826.7       855.2       801.0 / 826.2
=====================  ==========  ==========  ==========  ==========  ==========

(ps; 16,031 clock pins, the slices' eight pins among them, which pull the
minimum but not the percentiles.) The same layouts at FF read 464.5 / 477.0 / 491.8 / 610.5
ps before and 484.3 / 495.0 / 507.9 / 547.4 ps after.

The gate step also measured the slices against the top's registers before the
repeaters. The slices' registers (pin arrival plus the views' 319.1 ps of
internal latency) came out at 682 to 727 ps against the top's mean of 771 ps,
50 to 90 ps early, which takes that much from every path out of a slice.

The balance
-----------

The tree stage now repairs the long tree nets first (the stage's later repair
finds nothing more to do on them) and then, in place of the gates' delay step,
balances the whole ``clk`` tree at SS (flow/cts_delay.tcl):

- The target is the 90th percentile of the top's register arrivals.
- Each net of the tree gets the shortfall that every sink below it can take
  (its earliest sink's distance to the target), walking down from the clock
  port through buffers, inverters and clock gates; a chain of delay buffers
  (BUFx4, about 30 ps each) goes in at the highest net that can take it, and
  the nets below take only the rest. A first round rounds down, a second round
  on new arrivals rounds to the nearest step.
- A slice shares its leaf net with registers, so it gets a chain of its own on
  its clock pin, and its leaf is balanced for the registers alone.
- Padding cannot take delay off a branch. Each net of the ungated tree whose
  registers run more than 30 ps past the target moves onto the ungated tree
  net, with its driver within 60 um, whose arrival plus the moved net's own
  delay comes nearest the target.

In the flow's own session (both corners loaded, SS figures):

=====================================  ==========================================
step                                   top registers at SS (16,023)
=====================================  ==========================================
before balancing                       614.8 to 918.4 ps, 740.1 / 757.8 / 800.7
round 1 (101 delay buffers)            642.0 to 918.4 ps, 778.9 / 788.4 / 804.9
round 2 (132 delay buffers in all)     642.0 to 918.4 ps, 787.5 / 801.1 / 824.6
12 late leaves moved                   642.0 to 842.1 ps, 787.2 / 800.7 / 823.4
=====================================  ==========================================

(10th / 50th / 90th percentiles.) The moved leaves are the west strip's
corner leaves: ``clknet_leaf_69_clk_regs`` in the south-west corner (918.1 ps,
onto a delay net of the builder's own) and ``clknet_leaf_10`` to ``17_clk_regs``
in the north-west (847 to 887 ps). The slices' registers came to 787.4 to
818.6 ps. A first version that kept the slices on their shared leaves padded
only the slices that had a leaf of their own (three of eight).

Through the tree stage
----------------------

Each variant was taken through the whole tree stage (setup repair at SS, then
hold repair at SS and FF with ``scan_en`` free) on the same placement, 6 threads:

=================================  ==============  ==============  ==============
figure after the stage             gates aimed     balance, no     balance and
                                   locally         leaf moves      leaf moves
=================================  ==============  ==============  ==============
setup at SS before repair          -407.5 ps       -389.2 ps       -389.2 ps
setup at SS (TNS)                  -161.9 (-8.8 ns) -154.9 (-7.0 ns) -154.0 (-5.7 ns)
hold at FF (TNS)                   -62.6 (-10.4 ns) -84.3 (-1.8 ns) +3.2 (0)
hold at SS                         -38.2 ps        -13.4 ps        +13.3 ps
hold endpoints before repair       4,069           4,484           4,430
hold buffers                       12,399 (limit)  12,389 (limit)  12,171
worst-1,000 setup mean             33.6 ps         12.6 ps         8.4 ps
=================================  ==============  ==============  ==============

("limit": the resizer stopped at its buffer limit, RSZ-0060, and the stage went
on.) With the balance but no leaf moves, the worst hold path at FF ran from
``tin0_last`` to ``u_steer0.edge_last_q_reg``, clocked by
``clknet_leaf_12_clk_regs`` at 627.2 ps against the input's reference pin at
464.1 ps; the worst setup paths were ``scan_out[0]`` (-154.9 ps, from
``u_slice6``) and ``tin3_valid`` into ``u_steer3.beat_q`` (-127.3 ps), both on
the late west leaves or at the port budget.

With the leaf moves, hold is met at both corners after the tree stage for the
first time (+3.2 ps at FF, +13.3 ps at SS), and the hold repair finished below
the resizer's buffer limit. It still needed 12,171 buffers for 4,430 endpoints,
most of them scan inputs (worst before the repair -125.0 ps at FF, at
``u_merge1.sector_last_reg/SI``). The worst setup paths after the stage are
port paths:

- ``u_slice6`` to ``scan_out[0]``, -154.0 ps: the slice's scan-out pin to the
  top's scan-out port across the die, against the output's budget.
- ``cout0_ready`` to ``u_cout_fifo0.u_out_gate.u_icg``, -100.5 ps, and to
  ``u_cout_fifo0.count_q[2]_reg``, -92.3 ps.
- ``tin1_valid`` to ``u_steer1.tin_ready_reg``, -85.5 ps.

The mean slack of the worst 1,000 setup endpoints is +8.4 ps.

Registers on upper nets
-----------------------

Some registers hang on upper nets of the tree beside its branches, so the
balance of their net followed the branches and left them early (``u_merge1``
and ``u_merge2`` had registers at 638 to 653 ps at SS). Each such register now
gets a chain of its own, as a slice pin does. In the flow's session the
registers' minimum at SS rose from 642.0 to 767.1 ps for four more delay
buffers (136 in all), with the percentiles and the late-leaf moves unchanged.
Through the tree stage (4 threads, against 6 for the columns above, so small
differences can come from the thread count):

=================================  ==========================
figure after the stage             with chains on upper nets
=================================  ==========================
setup at SS before repair          -389.2 ps
setup at SS (TNS)                  -154.0 (-5.7 ns)
hold at FF (TNS)                   +3.9 (0)
hold at SS                         +13.3 ps
hold endpoints before repair       4,432
hold buffers                       12,165
worst-1,000 setup mean             8.4 ps
clock-pin slew at FF               37.0 ps (53.4 before)
=================================  ==========================

The hold repair's load did not change. Before it, the worst hold paths at FF
were functional: ``u_regs.rst_q_reg/D`` (-118.8 ps),
``u_cout_fifo0.entry_q[218]_reg`` to ``cout_valid_reg`` (-98.6 ps) and
``entry_q[85]_reg`` to ``u_reset_pipe.g_fifo[0].copy_q_reg`` (-93.2 ps). The
balance is made at SS; a branch padded with delay buffers shrinks more from SS
to FF than one whose delay is mostly wire, so padded branches run early at FF.
With 801 ps of insertion at SS and 493 ps at FF, the SDC's 5% derates also
take about 50 ps from every short path whose launch and capture part near the
root, which a scan input between branches is.

The global route of the balanced tree
-------------------------------------

The route stage's global route alone (10 congestion iterations, the worst
tenth of the nets first, the stage's M6 capacity over the slices) was run on
the tree stage's database with the balance and leaf moves (6 threads, 41
minutes), with a scratch copy of the route stage that stops after the global
route:

=======================  ===============  ===============  ===============
figure                   run 17           record 16 trial  this trial
=======================  ===============  ===============  ===============
slice pins               packed           packed           spread
far columns' bands       middle           outer            outer
overflow                 22,035           11,326           4,850
of it, M6                14,040           5,616            3,214
wiring                   2.109 m          2.187 m          2.200 m
setup at SS (TNS)        -271.2 (-12.7)   -310.0 (-96.1)   -271.3 (-28.7)
=======================  ===============  ===============  ===============

(TNS in ns.) The worst setup endpoints on the global route are
``u_slice5/tin_drop`` (-271.3 ps) and ``u_cout_fifo0.out_n_q`` (-242.6 ps and
below). Hold on the global route reads -125.6 ps at scan inputs in
``u_counters`` (``tiles_in``, ``tiles_dropped``), which the route stage's hold
repair would take up; it was not run here. The overflow is the lowest so far,
but not zero, so detailed routing was not started.

Not done
--------

- The tree stage still inserts about 12,000 hold buffers. Balancing at FF as
  well (a padded branch against a wire branch), less insertion delay, and
  scan chains ordered by tree branch are the candidates; none was tried.
- The port paths above need their budgets or their logic looked at.
- Detailed routing and sign-off of this tree, and a global route without
  overflow: run 22 builds the top with this tree stage once its slice is
  finished.
