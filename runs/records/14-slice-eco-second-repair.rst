Slice ECO: second repair on its own route, row under the SRAMs kept free
========================================================================

Runs 18 and 19: the ECO stage alone on run 15's final database, 6 threads,
then ``signoff run signoff/rtc_slice.toml --record -j 6`` on ``eco/6_final``.
The route stage's script has changed since that database was built, so make
would have routed the slice again. The stage was therefore run directly from
the repository's root (``LEVEL=rtc_slice openroad -exit flow/eco.tcl``, then
``flow/finish.tcl`` with ``BUILD_DIR=build/rtc_slice/eco``). Run 18 was at
commit c52573c and run 19 at 14cc267.

Run 15's misses came from the ECO's own reroute. The ECO repaired on the old
wiring, then destroyed every signal wire and routed again, so a net that the
new global route sent round an SRAM (``_11499_``, 64.5 to 172.9 um) or a clock
leaf that it took the short way (``clknet_leaf_7_clk``) was never seen by a
repair. The ECO now reads the parasitics of its new global route and repairs a
second time before detailed routing, with the same slew margin (25%), setup
margin and hold margin (15 ps, ``scan_en`` free) as the first pass. On that
global route, before the second repair, run 15's hold miss was already
visible (-3.2 ps at ``u_egress.g_word_entry[0].data[190]_reg/SI``) and
``_11499_`` was 187 um long. The second repair buffered ``_11499_`` with two
BUFx6f. One of them was placed on the route over the egress SRAM's top edge,
inside its halo and 29 um from a free site, and the legalizer's default
window of 27 um left it unplaced (DPL-0036 on ``wire21573``). The second
legalization now has a 50 um window. Run 18's second pass::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0046] Found 210 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 221 hold buffers.
    [INFO FLW-0571] ECO changed 4625 nets.
    [INFO DRT-0199]   Number of violations = 0.

Run 18 passed slack, electrical and clocks but failed the IR drop on VSS::

    FAIL  ir  drop/VSS: 1.296 % (at most 1), 9.07 mV at place1056 (135.135, 83.7)

Run 15 had read 0.93% in the same row. The macro grids stop the core's M5
straps at each SRAM's halo, so the VSS rail on the halo's lower edge (y = 83.7
um under the egress SRAM) has no via to a strap from x = 99.6 um to the core's
east edge. The rail is fed along M1 and M2 from up to 38 um away. The largest
new load on it was the second repair's BUFx6f ``wire21574``, and the rail's
drop rose from 6.5 to 9.1 mV. The ECO now legalizes with a placement blockage over that
row under each SRAM, which moved 26, 23 and 11 cells from under the egress,
metadata and transpose SRAMs. The blockages are removed again before
``check_placement``, which would otherwise count the row's tap cells as
placed outside a row.

With the row cleared, the reroute sent the trunk of word entry 1's gated clock
(``clknet_0_u_egress.g_word_entry[1].entry_clk``) the long way, 116.6 um
against 27.0 um in runs 15 and 18. The second repair saw this on the global
route (-16.6 ps on 319 endpoints) and mended it. Run 19's second pass::

    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0046] Found 319 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 424 hold buffers.
    [INFO FLW-0571] ECO changed 5189 nets.
    [INFO DRT-0199]   Number of violations = 0.

From the sign-off command::

    SIGNOFF PASS rtc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==============  ==============  ==============
sign-off figure            run 15          run 18          run 19
=========================  ==============  ==============  ==============
setup at SS                +26.8 ps        +21.5 ps        +20.2 ps
hold at FF                 -7.6 ps (9)     +10.6 ps        +11.0 ps
hold TNS at FF             -16.2 ps        0               0
slew over 320 ps, SS       5 pins          0               0
slew over 320 ps, TT       1 pin           0               0
worst slew at SS           398.7 ps        284.4 ps        289.2 ps
IR drop, worst rail        0.93% (VSS)     1.30% (VSS)     0.71% (VDD)
routing and DRC errors     0               0               0
power                      31.9 mW         31.9 mW         31.9 mW
checks passed              25              26              27
verdict                    FAIL            FAIL            PASS
=========================  ==============  ==============  ==============

The blockage is a workaround in the ECO. The rail itself is still without a
via, and the route stage's database still has cells in that row, so a rebuild
of the power grid should join the halo-edge rails to the straps. The pending
rows for hold at FF and slew at SS and TT were removed, since nothing fails
under them. Not run on this layout: the project's own scan-shift, four-state,
skew and stage-margin scripts, the slice's timing views for the top, and a
DRC deck on other windows than the sign-off command's default draw (40 of
196). The slice's sign-off figures in ``runs/signoff.csv`` are run 19's.
