The top's route stage on the wider floorplan
============================================

Run 43 built the top with 22.752 um column channels up to its clock tree
(record 25), and its route stage stopped with the session. Runs 45 and 46 take
that tree database (``5_1_cts.odb``, run 33's signed-off slice) through the
route stage again at 750ec3e, whose later commits change no input of the
earlier stages, so make reran the route stage alone. Run 45 uses the stage's
own 30 congestion iterations, and run 46 sets
``ROUTE_CONGESTION_ITERATIONS=10`` on make's command line. Both ran side by
side on 7 threads, with the route stage's repair on the global route switched
on, which no top had reached since run 17.

Global route
------------

==========================  ===============  ===============
figure                      run 46, 10 it.   run 45, 30 it.
==========================  ===============  ===============
overflow, all layers        530              546
overflow on M6              444              543
overflow in the report      330 (292 cells)  14 (14 cells)
wire length                 2.092 m          2.349 m
setup at SS                 -233.6 ps        -781.9 ps
hold at FF                  -28.8 ps         -117.6 ps
mean clock latency at SS    815.3 ps         876.6 ps
run time                    40 min 36 s      4 h 36 min 58 s
==========================  ===============  ===============

Timing is the stage's report on the global route's parasitics, before its
repair. The congestion report lists the two-dimensional overflow of each
routing cell, and the layer table adds what the layer assignment leaves.
Twenty more iterations cleared the routing cells but not the layers: what
stays is on M6. To make room they detoured nets, clock nets among them, so the
wiring grew by 12%, setup fell by 548 ps and the clock tree gained 61 ps of
latency and lost 89 ps of hold at FF. More iterations are therefore not the
lever. The top's route stage now takes 10 (``route_congestion_iterations``,
a top setting), as run 46 did. Only run 45 printed the router's hint
``[WARNING GRT-0704] Try reduce the layer adjustment from 20% to 0%``, which
names M4's adjustment, the only one at 20%.

.. image:: ../../doc/images/kopje_rtc_gr_overflow_run45.png

Repair on the global route
--------------------------

Run 46 went on into the stage's repair with its 530 of overflow:

=====================  ===============================================  ===========
step                   result                                           time
=====================  ===============================================  ===========
``repair_design``      509 slew violations, 562 buffers, 19 resized     about 1 h
``repair_timing``      743 endpoints, -194.8 to -44.9 ps at SS, 41      for both
                       endpoints left, worst at ``u_steer0``'s
                       ``tin_ready`` register, 389 buffers removed,
                       820 cells resized (696 of them to a faster VT)
``repair_hold``        1,258 endpoints, -39.2 to -2.2 ps at FF          about 2 h
incremental route      after detailed placement                         over 80 min
=====================  ===============================================  ===========

The setup repair does what the top needs: the stage's global-route timing,
-233.6 ps before repair (run 44), stands at -44.9 ps after it. The time goes
elsewhere. We took stack traces of the running stage with gdb: every buffer
that the resizer places calls the global router's update of dirty routes,
which runs the whole FastRoute pass, with its overflow count and congestion
history over the full 1,237 x 518 grid. During the hold repair the update ran
about 32 times a minute, and the resizer placed about 10 hold buffers a
minute. While overflow remains, the incremental router also takes in the nets
that pass through overflowing cells (OpenROAD pull request "Grt incremental
updates"), so each update does more than the buffer's own nets.

Two layer levers
----------------

Because what stays after ten iterations lies on M6 after layer assignment, we
tried the two settings that steer the assignment, each on run 43's tree
database with ten iterations, on one thread (a copy of the route stage's
global route in a scratch folder, runs 47 and 48):

==============================  =========  ======  ==========  ==========  =========
run                             overflow   M6      cells       setup (SS)  hold (FF)
==============================  =========  ======  ==========  ==========  =========
46, the stage's settings        530        444     292 (330)   -233.6 ps   -28.8 ps
47, no resistance-aware route   472        392     292 (330)   -411.7 ps   -25.6 ps
48, M4 adjustment 0 (was 0.2)   491        451     190 (209)   -197.2 ps   -28.3 ps
==============================  =========  ======  ==========  ==========  =========

The cells column is the congestion report's routing cells and their overflow.
Without the resistance-aware assignment the long buses stay on the lower
layers, which costs 178 ps of setup for 52 less overflow, so it stays on.
Opening M4 fully, as the router's hint asks, clears a third of the routing
cells and gains 36 ps of setup, but M6 keeps its 451. About 400 to 450 of
overflow on M6 survive every setting that we tried, so the next step is to
find where on M6 it lies, which the two-dimensional report does not show.

Not done
--------

Run 46's route stage was still in its incremental route after detailed
placement when this record was written, so the wider top has no detailed
route, finish or sign-off yet. Run 45 was stopped in its buffering once its
global-route figures were taken. The M4 adjustment of run 48 was not put into
the settings, because it leaves the M6 overflow as it was and was judged on
one run only. The per-layer position of the M6 overflow was not extracted.
