R4: slice pins over their edges, far columns' bands at the outer edges
======================================================================

Run 17's detailed route left 26,426 of its 28,212 violations in a band round
the channel between the rows, and its global route overflowed there. This
record looks for the cause on the placed top and changes the floorplan before
run 20 builds both levels again.

Where the wires go
------------------

The slice's abstract had its 256 tile-in data pins between 22.2 and 46.7 um
above its south edge, and the coded-out data pins between 22.0 and 46.5 um: each
bus packed on every second M4 track into 25 um of the southern half. Both rows
face the channel with that edge, so at every column all four buses ended in two
25 um bands beside the channel. The strips put the bands of the far columns'
buses (tile-in to columns 3 and 2, coded-out from columns 1 and 0, the buses
that cross most of the die) in their middle, so the long buses also ran
through the middle.

Trials
------

Each trial placed the top (``make place LEVEL=kopje_rtc``) and ran the route
stage's global route alone (the same M6 capacity over the slices, layer
adjustments and 10% critical nets) with three congestion iterations on 4
threads, without the tree. The slice for the new pins was the frozen RTL's,
placed, with its views written from placement. The old-pin trials used run 19's
views.

===============================================  ========  =========  =========
placed top                                       overflow  M6         wiring
===============================================  ========  =========  =========
run 17's placement                               53,164    38,736     1.793 m
pins spread                                      45,518    38,664     1.808 m
pins spread, far bands outside (first order)     27,911    20,394     1.830 m
far bands outside, pins packed                   31,661    19,313     1.788 m
pins spread, far bands outside                   23,735    19,785     1.815 m
===============================================  ========  =========  =========

Spreading the pins alone moved little on M6, because the long buses still came
out of the strips in the middle. With the far bands at the outer edges, the M6
overflow halved. In the first order the south half took tile-in to column 3 and
coded-out from column 0, which overlap over 300 um, and the horizontal overflow
sat in the south (10,132 against 1,694 in the north, summed over the congestion
report's horizontal entries). The order kept pairs
tile-in to column 3 with coded-out from column 1 in the south, and tile-in to
column 2 with coded-out from column 0 in the north, about 160 um of overlap
each (the same sums: 4,168 south, 7,900 north). The pins then take a further quarter off, mostly on M2, M4 and M5 in the
channels. With ten iterations, the spread pins alone went from 45,518 to 15,708
(27 minutes, 2.023 m of wiring); the chosen floorplan was not yet run that far.

The slice's placement did not suffer from the spread pins: setup at placement
was +88.3 ps against +82.4 ps with the packed pins, at the same 54.5%
utilization.

Changes
-------

- The slice's tile-in and coded-out pins take every fifth M4 track below the
  SRAMs' halo (``pin_min_distance``). The data buses now span 12 to 74 um.
- The top's column fences run between the highest west or east pins of the two
  slices, read from the slice's abstract, rather than through the slices'
  southern halves.
- The strips' bands, south to north: west3, west1, west0, west2 and east1,
  east3, meta, east2, east0.
- The floorplan check now holds the slice's west and east pins below the SRAMs'
  halo instead of in the southern half. It passed on the new slice and failed
  on a copy of it with ``tin_data[0]`` moved 100 um up (``tin_data[0]:beside_sram``).

The route stage as make signoff runs it
---------------------------------------

The new bands were then taken through the tree and the route stage's global
route (ten iterations, 10% critical nets), with run 19's slice views and
packed pins, so that the figures compare with run 17's (5 threads):

======================================  ======================  ======================
figure                                  run 17                  new bands
======================================  ======================  ======================
tree: setup at SS (TNS)                 -158.1 ps (-5.4 ns)     -203.2 ps (-25.0 ns)
tree: hold at FF                        -47.0 ps                -122.2 ps
tree: hold buffers                      10,470                  11,622
global route overflow                   22,035                  11,326
of it, M6                               14,040                  5,616
wiring                                  2.109 m                 2.187 m
global route: setup at SS (TNS)         -271.2 ps (-12.7 ns)    -310.0 ps (-96.1 ns)
======================================  ======================  ======================

The overflow halved, but the timing after the tree is worse, and the worst
setup paths are tile-in inputs with hold buffers on them. ``tin1_data[59]`` to
``u_steer1.edge_data_q[59]_reg`` carries ten BUFx2 hold buffers (about 460 ps at SS)
and misses setup by 166.9 ps. Timed again at FF, alone and with both corners
loaded, the same path has +139.5 ps of hold, so the tree stage's hold repair
put in far more delay than the port budget needs. The repair found 2,738
endpoints and inserted 11,622 buffers, and after legalization hold at FF was
-122.2 ps inside ``u_steer3``. Before the repair the worst hold path at FF
shows why. ``u_steer3``'s gated registers are clocked at 442.9 ps through the
clock-gate tree (``clkbuf_leaf_1_clk``, one delay buffer, the gate), and its
ungated registers at 632.7 ps through the register tree, whose trunk to the
strip's south-west band carries six repeaters (``wire33849`` to
``wire33870``). A register of the first group feeding one of the second then
misses hold by 152.3 ps, and hold repair fills that gap path by path. The
clock gates' delay buffers aim at the mean register latency, not at the
registers beside them. This is open for the next pass.

The route stage's repair on this global route (repair_design first) had made no
progress after ten minutes, as on run 17, so ``make signoff`` keeps
``ROUTE_REPAIR=0`` for the top.

Not done: the tree, the global route and detailed routing with the spread pins
and the final slice views. Run 20 does them.
