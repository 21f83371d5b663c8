Top placement: fences by connection
===================================

Run: ``make top-place`` at commit 6df5c58, 7 to 8 threads, with the slice's LEF
and placement-stage Liberty views (``make slice-views``).

Cause of run 5's failure: the flat netlist names only registers and clock gates
by hierarchy, so the fences held the flops and the 15,900 unnamed logic cells
were kept out of every fence. With the fences covering nearly all free area,
that logic landed in leftover gaps and over the slices (76,524 cells over the
slices after global placement), timing-driven placement diverged, and repair
then buffered the long nets. The legalizer also treated the suggested regions
as hard fences, which is why it stalled.

Fixes, all in the floorplan and placement scripts:

- a cell without a hierarchy name joins the fence of the cells it drives or is
  driven by (15,397 of 15,676 joined); a cell touching a slice pin joins that
  column first;
- all of the steering but the column registers sits in the west strip, since
  ``tin{k}_ready`` is decided in one cycle from the edge register, trackers and
  credits;
- one band per unit in the west and east strips, with each unit's ports on its
  band;
- global placement keeps none of its mid-run buffers, ``repair_design`` uses a
  150 um wire limit, and cells over a slice move to the nearest halo edge before
  legalization, which runs without fences.

==================================  ==================  ==================
figure                              old scripts         now
==================================  ==================  ==================
global placement                    406 s, diverged     3.5 min, converged
slew violations before repair       27,874              4,022
repair buffers                      83,490 kept         12,929 on 3,840 nets
detailed placement                  stopped at 20 min   30 s
WNS / TNS on clk                    -6,490 ps / --      -668 / -24,983 ps
WNS on clk_axi                      --                  +672 ps
==================================  ==================  ==================

Timing is at SS with scan flops, clock gates, 5% OCV and uncertainty, ideal
clocks and the slice's placement-stage Liberty view, so paths inside the slices
are not included. The worst groups are the metadata merge (``release_q`` to
``count_q``, -668 ps, its logic split between bands of the east strip), the slice
choice in the west strip to the column register of port 3 (-369 ps over about
470 um), the scan inputs to the coded-out buffers (-324 ps), the east reset copy
(-297 ps) and the ``tin{k}_ready`` loop (-185 to -194 ps). These are RTL and
chain-order matters, and the top misses the -50 ps target of the placement
stage; they are listed in ``signoff/pending``.

The floorplan check passes 13 of 14 items: 63 of 28,080 fenced cells end just
outside their fence after legalization. A congestion-only global route with two
iterations ran in 129 s, but its overflow (760,438) sits mostly over the slices,
where the router gave the reserved M6 tracks no capacity; counted by net extent,
1,572 to 1,662 nets cross each vertical cut, more than the specification's
estimate of 1,188 to 1,312. Finding R4 is therefore not confirmed.

Second run, RTL fixes (commit 5260b66)
--------------------------------------

The worst groups were then fixed in the RTL: an eligible register in the
metadata merge takes the pop last, a choice register in the west strip holds the
slice choice before it crosses to the column (a beat reaches its slice one
cycle later; nothing moves at the ports), the ``tin{k}_ready`` loop only selects
between precomputed slot checks, and the coded-out buffers and counters get
their own reset copies. The top unit tests and all 12 top bench runs pass on
it. The top grew to 30,551 cells (28,878 without buffers and ties) and 13,756
flops. ``make top-place`` then gave::

    wns_clk -342.7
    tns_clk -8327.0
    wns_clk_axi 672.5

The worst paths now run from the metadata merge's record-credit registers into
its new eligible register (-343 ps), from the ``scan_in`` ports on the south
edge to the first flops of their chains in the coded-out buffers (-316 ps), and
from the ``rst_n`` port to the port valid registers (-247 ps), which the
interface clears at the first edge that samples the pin low. The floorplan
check again fails only on fence members (66 of 30,260 just outside).
