Kopje-RTC release 1.0
=====================

Release 1.0 hands Kopje-RTC to chip integration as a hard block, ``kopje_rtc``,
built from the RTL frozen at 1ae43b8 with the one later change to the
coded-out buffer's clock-gate enable (f2122a9). The slice is signed off: the sign-off command with the release bars passes
run 33's layout (run 37, SIGNOFF PASS). The block as a whole is not signed
off: the sign-off command with the release bars fails its top (run 32's
layout, run 38, SIGNOFF FAIL) on routing, DRC, LVS, slack, clocks and
electrical rules.

What 1.0 contains
-----------------

=========================  =====================================================
item                       source
=========================  =====================================================
RTL, testbenches, model    ``rtl/``, ``tb/``, ``model/``, ``tests/``
constraints                ``sdc/``, both modes (``func``, ``shift``)
flow                       ``flow/`` and ``Makefile``
slice layout               run 33: run 25's build with the port-register clock
                           ECO (f5532e9)
top layout                 run 32: built at a215a57 on run 25's slice views
views                      ``make views`` (GDS, LEF, Liberty at SS, TT and FF,
                           Verilog, SPEF, stand-alone SDC), not kept in git
documents                  specification, interface, integration notes,
                           checks, correlation tables, design review
=========================  =====================================================

Figures
-------

=================================  ===========================  ==========================
figure                             rtc_slice (runs 33, 35, 37)  kopje_rtc (runs 32, 36, 38)
=================================  ===========================  ==========================
sign-off verdict                   PASS, release bars           FAIL, release bars
setup at SS                        +45.7 ps                     -775.5 ps, 1,551 endpoints
hold at FF                         +13.5 ps                     -32.7 ps, 216 endpoints
port registers from the mean, SS   36.5 ps                      67.2 ps, 66 over 50 ps
static IR drop, VDD / VSS          0.77% / 0.64%                1.23% / 1.21%
router violations                  0                            47,088
DRC markers                        0                            66,874 in 23 rules
global-route overflow              0                            8,933
LVS                                clean                        2,016 shorts
slew over 320 ps                   none                         1,987 pins at SS
die                                138.528 x 133.216 um         662.256 x 295.11 um
power on the workload              31.7 mW                      313.2 mW
=================================  ===========================  ==========================

Timing rests on the SRAMs' typical-only views, so it is an estimate at SS and
FF. The views for integration come from ``make views`` on these layouts. The
slice's six stand-alone SDCs time within 0.0005 ps of the project SDC and the
top's within 0.0010 ps.

Open items
----------

Every open item is a row of ``signoff/pending`` with its figure and cause,
and the integration notes list them. The top's are the large ones. Its global
route overflows by 8,933 at the pin band beside the column channels, so the
route stage's repair stalls and a detailed-route iteration takes about 50
minutes, and the routed top keeps shorts, long unrepaired nets and slow
slews. The cause is the pairs' wiring that crosses between the rows inside the
12 um column channels (record 25). Column channels of 22.752 um bring the
placed top's global route to 524 (run 42), and a top built with them is under
way after this release (run 43). ``make signoff`` has not run end to end, and slice mutant
survivors 2 and 12 have neither a test nor a proof.
