Slice ECO on the routed layout
==============================

Run 13: ``make eco LEVEL=rtc_slice`` at commit 5a60417 on run 11's final
database, 8 threads, then ``signoff run signoff/rtc_slice.toml --record`` on
``eco/6_final.odb`` and its GDS.

The stage extracts the routed slice, repairs design rules, setup and hold
(15 ps hold margin, ``scan_en`` free) on that extraction, legalizes, and routes
again. Its first version routed only the 3,216 changed nets and stopped with a
segmentation fault after ``Error: checkConnectivity break, net tin_addr[11]``,
a net that the repair had not touched. The stage now removes every signal wire
and runs a new global and detailed route (0 violations after the 6th stubborn
tiles iteration, about 60 minutes).

::

    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0046] Found 379 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 898 hold buffers.
    [INFO FLW-0571] ECO changed 3216 nets.

=========================  ===============  ===============
figure                     run 11           run 13 (ECO)
=========================  ===============  ===============
setup at SS                +31.0 ps         +16.9 ps
hold at TT                 -14.3 ps (55)    +12.8 ps
hold at FF                 -28.2 ps (236)   -1.8 ps (1)
port register skew at SS   50.1 ps          45.8 ps
slew over 320 ps (SS)      136 pins         138 pins
IR drop                    0.70%            0.79%
power                      31.8 mW          31.9 mW
checks passed              22               24
=========================  ===============  ===============

Sign-off fails on the one hold endpoint (``u_egress.g_word_entry[2].data[190]``
to ``u_egress.g_word_entry[0].data[190]`` SI, -1.8 ps at FF) and stays open on
slew: 91 to 138 pins over 320 ps at the three corners, worst 385 ps. The
repair found 9 slew violations where sign-off finds 138, so the two read the
limit or the parasitics differently; that has not been traced.

Later tracing (session of record 11) showed that guess to be wrong. The flow's
set-up on the ECO layout with sign-off's SPEF gives sign-off's 138 and 135 pins
exactly, and RSZ-0034 counts nets (the 9 nets held 149 pins). The misses after
the ECO are on nets that it did not touch: it repairs on run 11's wiring and
then routes every net again, and 134 of the 138 pins at SS are on nets whose new
routes came out slower (net ``_27747_`` went from 40 to 113 um). The hold
endpoint has the same cause: its repair saw +32.5 ps, and the reroute made clock
net ``clknet_leaf_7_clk`` 96 um shorter, which clocks word entry 2 about 31 ps
earlier at FF.
