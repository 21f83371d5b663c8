Top first synthesis: over its size bar
=======================================

Run: ``kopje_rtc`` synthesis with the slice as a blackbox, Yosys with the
hierarchy kept, ASAP7 RVT at SS, on the first complete top RTL.

The top came to 66,555 cells and 25,685 flops, against the plan's 16,000 cells
and 13,000 flops and a size bar of 48,000 cells (1.5 times the locked 32,000).
The coded-out buffers were most of it:

==================  ===============  ===============
unit                cells / flops    after rework
==================  ===============  ===============
u_cout_fifo (x4)    8,269 / 3,498    3,192 / 1,759
u_steer (x4)        3,963 / 1,553    2,268 / 1,082
u_merge (x4)        2,780 / 946      354 / 0
u_meta_merge        3,713 / 1,211    2,392 / 674
u_counters          1,926 / 411      2,154 / 411
u_regs              531 / 73         717 / 73
top total           66,555 / 25,685  26,892 / 12,524
==================  ===============  ===============

Cause: each pair had a holding register per slice and a column register in the
merge, then a 12-entry buffer sized for six credits a slice, so a sector was
stored in up to 15 places of 291 bits. The credit round trip, once the column
register is gone, is five cycles, which three credits cover at one sector every
two cycles.

Fix: the two slices of a pair now send in opposite cycles (a static
``cfg_phase`` input on the slice), so the merge is a plain select; the column
register on coded-out is gone; three coded-out credits and two record credits a
slice; six entries a pair including the port register; an in-flight tracker of
eight tiles a slice. The unit tests were updated and each was seen to fail on a
broken copy. With the real slice each port then takes 512 of 512 beats.

A second finding came with it: the first steering alternated only on ties, so
one slice could take two tiles in a row and each port took only 442 of 512
beats. A tie now goes to the slice that did not take the previous tile.
