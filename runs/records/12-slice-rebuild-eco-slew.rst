Slice rebuilt, ECO with slew margin
===================================

Run 15: the slice from a clean build folder on the replacement machine, ``make
eco LEVEL=rtc_slice THREADS=8`` at commit a6f6214, then ``signoff run
signoff/rtc_slice.toml --record -j 8`` on ``eco/6_final``. Synthesis gave
35,873 cells, the tree left setup at +32.0 ps and hold at +8.9 ps at FF, the
route stage found 10,090 endpoints under its 25 ps hold margin, and detailed
routing ended with no violation. The route stage's hold repair took about 50
of its 65 minutes.

The only change is in the ECO. In run 13, 134 of the 138 pins over the slew
limit at SS were on nets that the ECO had not touched and whose new routes came
out with up to twice the slew. The ECO's ``repair_design`` now aims 25% under
the limit (``-slew_margin 25``)::

    [INFO RSZ-0034] Found 52 slew violations.
    [INFO RSZ-0046] Found 380 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 899 hold buffers.
    [INFO FLW-0571] ECO changed 3799 nets.
    [INFO DRT-0199]   Number of violations = 0.

=========================  ====================  ====================
sign-off figure            run 13                run 15
=========================  ====================  ====================
setup at SS                +16.9 ps              +26.8 ps
hold at FF                 -1.8 ps (1)           -7.6 ps (9)
slew over 320 ps, SS       138 pins, 385 ps      5 pins, 398.7 ps
slew over 320 ps, TT       91 pins               1 pin
slew over 320 ps, FF       135 pins              0
IR drop                    0.79%                 0.93%
power                      31.9 mW               31.9 mW
checks passed              24                    25
=========================  ====================  ====================

The verdict is FAIL on ``electrical`` and OPEN on ``slack``. The slew misses
are down to five pins at SS, the worst at ``u_coder.u_pack.cell_2517/A``
(398.7 ps), which the ECO's own final report shows as well. The hold misses
are the same kind as before: scan inputs between ``u_egress`` word entries
behind different clock gates, the worst again from entry 2 to entry 0 at bit
190. The ECO repairs hold on the old wiring and then routes every signal net
again, clock nets included, so the gated branches' arrivals move after the
repair. Routing the clock nets before the repair has not been tried. The
pending rows for slew at FF were removed, since nothing fails under them.

Both misses were traced afterwards on copies of the two layouts. The route
stage's global route had sent the leaf clock net ``clknet_leaf_7_clk``, which
feeds the clock gates of word entries 2 and 3, round the egress SRAM (164.6 um,
52.9 ps from its buffer to entry 2's gate output at FF). The ECO repaired hold
against that late clock, and its reroute then took the net the short way (40.4
um, 16.4 ps), so entry 2 was clocked 36 ps earlier and its unbuffered scan
paths into entries 0 and 1 failed. The slew pins sit on two nets that the
ECO's own global route sent round the egress and transpose SRAMs (``_11499_``
from 64.5 to 172.9 um, 117 to 398.7 ps at SS), after its repair had run. Both
congestion reports show vertical overflow at the egress SRAM's lower-left
corner. An ECO variant that kept the clock nets' wires failed in detailed
routing (DRT-0206, broken connectivity on 104 nets, 97 of them the kept clock
nets), so it is not in the flow. A second repair on the ECO's own global route,
as the route stage does, and a routing blockage beside the SRAM are the next
steps; neither has been run through routing.

The slice's sign-off figures in ``runs/signoff.csv`` are this run's.
