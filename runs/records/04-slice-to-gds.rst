Slice to GDS and its first sign-off run
=======================================

Run: ``make finish LEVEL=rtc_slice`` from the placed slice (run 4), 8 threads,
then ``signoff run signoff/rtc_slice.toml`` on ``6_final.odb`` and
``6_final.gds``. The scripts are those of commit e93dbe9 except the scan-enable
naming fix below, which came out of this run.

==========================  =======  =======  =======  ==============  ====
stage                       SS WNS   SS TNS   SS hold  FF hold (TNS)   util
==========================  =======  =======  =======  ==============  ====
placement (ideal clock)     +128     0        --       --              0.546
clock tree, before repair   -45      -89      -80      -69 (-33,770)   0.559
clock tree, after repair    +36.7    0        +35.6    +8.5 (0)        0.587
global route, after repair  +13.4    0        +31.6    -2.5 (-6.5)     0.588
final, extracted            +44.6    0        +19.1    -5.4 (-18.1)    0.588
==========================  =======  =======  =======  ==============  ====

Times are in ps. Detailed routing took 48 of the 55 routing minutes and 19.9 GB,
from 13,160 markers to none; global routing showed no overflow (M2 47%, M3 49%,
M4 30%, M5 20%, M6 6% used). The clock tree has a mean latency of 351 ps at SS,
and the worst clock-pin slew at TT is 37 ps against the 60 ps bar. It inserted
6,829 hold buffers, almost all on scan inputs between flops under differently
gated branches, whose skew is about 150 ps.

The sign-off command's verdict was FAIL. These passed: lock, design, bench,
coverage, mutants, size, placement, macros, grid, routing, drc, lvs, corners,
clocks, sdc, constrained and exceptions. The failures:

- ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power`` and
  ``ir`` stopped with a Yosys error, and ``parasitics`` found 444 nets without
  parasitics. Both come from one fault: the scan-enable tree gave each buffer
  and its net the same name (``scan_en_tree_L_N``), which the Verilog and SPEF
  readers merge. Nets are now named ``..._net`` (commit e93dbe9).
- ``slack``: hold at FF, -5.417 ps on 5 endpoints (17 ps in all), worst
  ``u_egress.g_word_entry[0].data[190]_reg`` to ``[3].data[190]_reg/SI``. Our
  own final report gave -5.4 ps for the same path.
- ``electrical``: 10 pins over the slew limit at FF, worst 324.8 ps against
  320 ps.
- ``record``: ``runs/signoff.csv`` had no row yet.

The hold and slew misses are the ECO stage's work (``make eco``), which has not
been run yet. The figures rest on the SRAMs' typical-only view derated by 10%,
so they are estimates.
