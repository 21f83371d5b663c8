# Kopje-RTC

Kopje-RTC is the write-side lossless compressor for FP16 render targets in one
GPU memory partition. Tiles of 8x8 RGBA FP16 pixels arrive on four 256-bit
tile-in ports, eight identical compression slices code them into 32-byte
sectors, and four coded-out ports and a metadata port carry the sectors and
one record per tile to the memory controller. The block is built in ASAP7 for
1.0 GHz at the slow corner, as one partition (`rtc_slice`, hardened once and
placed eight times) and a top level (`kopje_rtc`), with 24 SRAMs.

![Routed top, run 79 (the finishing stage's picture, reduced)](doc/images/kopje_rtc_routed_run79.png)

## Release 1.0

Release 1.0 takes its figures from the slice built at f5532e9 (run 33) and the
top built at a215a57 (run 32); later commits change scripts and documents only.
**The block is not signed off.** The slice is: the sign-off command with the
release bars passes run 33's layout (run 37, SIGNOFF PASS, 28 passed), and our
own slice checks pass on it (run 35). The top (run 32, built at a215a57
on run 25's slice views, the last top before the release) was routed with its
global route still overflowing (8,933) and its detailed route cut to the first
pass, so it leaves 47,088 router violations and -775.5 ps of setup at SS in
the flow's own extraction. The sign-off command with the release bars judged
it in run 38 (record 24): SIGNOFF FAIL, with routing, drc, lvs, slack, clocks
and electrical failing, and 20 checks passing, the IR drop among them (1.23%
and 1.21% against 2%). The release note (`doc/release-1.0.rst`)
lists what 1.0 holds, and `signoff/pending` holds each open item with its
figure and cause. Since the release the top's column channels are 22.752 um
wide (0f67a42), because the pairs' wiring that crosses between the rows did
not fit in 12 um (record 25). A top built that way (run 43) has been through
its global route and the route stage's repair on it (runs 45 and 46, record
26), and its detailed route had not ended when these figures were written.
The per-layer map of its global route (run 49, record 27) places about half
of the remaining M6 overflow in the channel between the rows, which the far
columns' buses fill on every horizontal layer, and five changes judged at
global route moved the overflow rather than removing it (runs 50 to 57). A
trial detailed route of it without the route stage's repair (run 58) fell
from 39,992 violations after the first pass to 1,891 after iteration 9,
falling by 3 to 9% an iteration at the end, and was still routing at landing.
Record 28 finds one reason why the buses left the M6 tracks over the slices:
placement moved the repeaters that fell over a slice into the channel between
the rows and below the south row. With no cells in those channels and a
tile-in minimum input delay of 150 ps, which took the tree's hold buffers from
9,410 to 2,630, the built top's global route fell to 450 (run 61). The sign-off
command's sdc check holds input minimums at 0 or below, so the budget was taken
back, and without it the cut rows give 861 (run 63), so the flow keeps cells in
the channels. Record 29 traces the tile-in hold padding to the
derates on both sides of the tile-in budget, about 64 ps a bit at FF. The tree
stage now clocks the tile-in edge registers ahead of the mean and pads hold
with a delay cell, which takes the tree's hold cells from 9,410 to 3,801 on
run 43's placement (run 69). The global route stood at 490 on the tree with
the delay cell alone (run 70) and at 642 with the lead as well (run 71), the
difference lying in the channel between the rows. A trial detailed route of the
new tree ended its first pass at 31,944 violations against run 58's 39,992
(run 73). The route stage is now two stages, so that the
top's routing can span two sessions, and the slice's two parts reproduce its
signed-off route byte for byte (run 72). The slice was then rebuilt at
d38de21, with the design's assertions counting from the first reset after
scan shift, and the sign-off command passes it with shift constraints that
time `scan_en` (run 77, SIGNOFF PASS, also with the release bars, record 30).
The top built on that slice's final views (run 79, record 31), with the route
stage's repair skipped, is the first whose detailed route converges: its
global route still overflows (791 in the router's table), and its detailed
route leaves 6 violations after iteration 9. The sign-off command judged it in
run 82: SIGNOFF FAIL, with routing (the 6 spacings), drc (V6 cut spacing in
the grid's via stacks), lvs (two shorts into slices), slack, clocks and
electrical open, and 21 checks passing, the IR drop among them (1.05% and
1.16%). The shorts came from the slice abstract, which left some of the
slice's own M6 tracks open at the breaks in its straps, and the V6 spacing
from the grid's default via arrays. Both are fixed in the flow (3de8a56 and
e87bfad). A top built with the new grid routes to 5 violations (run 85), but no top built with either fix has yet been judged. Setup (-474.1 ps at
SS), hold (-11.2 ps at FF) and the slew limits wait for the route stage's
repair on the top.

**RTL freeze.** The RTL is frozen as of commit 1ae43b8. Later changes to
`rtl/` need a reason from a report, a review finding or a failing test, given
in the commit message. One change has come since, for a timing report: the
coded-out buffer's clock-gate enable takes `cout_ready` as its last select
(f2122a9), with the same cycle behaviour, shown equal to the frozen module by
an equivalence proof. Both layouts of the release come from that RTL. A
second change fixes a design fault (finding T1): the design's assertions count
only from the first reset after scan shift (d38de21), because shift edges load
the gated stages while the valid bits follow the functional logic. The flags
drive nothing, and the two syntheses of each level prove equal module by
module (`scripts/synth_equiv.py`, record 30), although generated names and 39
cells of the slice differ.

## Targets and measured results

Slice figures are the sign-off command's on run 75's layout (run 77, SIGNOFF
PASS, built at d38de21 with the assertion change and judged with the shift
constraints of 5d6e788), and our own slice checks on it, unless the row says
otherwise. Top figures are the
sign-off command's on run 79's layout (run 82, built at e2865bc on run 75's
slice views, with the route stage's repair skipped) and our own top checks on
it (run 83), unless the row says otherwise. Runs are those of the run table (`runs/runs.rst`).

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | slice +26.6 ps; top -474.1 ps (683 of 34,743 endpoints), with the route stage's repair skipped; an earlier top -44.9 ps on its global route after the route stage's repair (41 endpoints, not routed) | 77, d38de21; 82, e2865bc; 46, 750ec3e |
| hold at TT and FF | met | slice +28.0 ps (TT) and +11.5 ps (FF) in both modes; top met at TT, -11.2 ps at FF (30 endpoints) | 77, d38de21; 82, e2865bc |
| AXI4-Lite clock | 500 MHz | top +624.6 ps placed | 16, 043d65d |
| throughput | 16 x pack lanes = 128 bytes a cycle | 128 (mixed, raw, NaN and 15-sector streams), while no index is written again while it is in flight; writes in pairs of one index about 115 (mixed tiles) and 112.7 (coded tiles), one index on a port half its rate | top bench `test=workload`, `make ci`; record 30 |
| pack lanes | 6 to 8 | 8 | top bench |
| slice cells | plan 27,000; bar 81,000 | 35,813 synthesized (the sign-off command's count) | 77, d38de21 |
| top cells | plan 16,000; bar 48,000 | 35,433 synthesized (the sign-off command's count) | 82, e2865bc |
| slice utilization at start | 54% | 54.4% (die 138.528 x 133.344 um, core 136.35 x 130.95 um) | 15, 1ae43b8 |
| top outline | about twice as wide as tall, channels at most 12 um | release: die 662.256 x 295.11 um (195,438 um2 against the 219,300 um2 goal), channels 12.0 um; since 0f67a42: die 705.456 x 295.11 um (208,187 um2), column channels 22.752 um holding the pairs' registers, channel between the rows 12 um (record 25) | 32, a215a57; 42, c4e200b |
| slice layers | M1 to M6, one M6 track in three for the top | M2 to M6 used; no M6 wire, patch or via pad on a reserved track after the route stage's and after the ECO's detailed route (`m6_shapes_on_reserved_tracks 0`, the flow stops on a hit) | 75, d38de21 |
| scan enable | 4.0 ns in shift (500 ps in functional mode, where `scan_en` is held at 0 and the budget binds nothing) | slice: setup +5,339.5 ps at SS from `scan_en` to the SE pins in shift mode, hold met in both modes; top on the flow's extraction of run 79's layout: +3,891.8 ps at SS, hold +97.7 ps at FF | 77, d38de21; 79, e2865bc |
| clock-pin slew at TT | at most 60 ps | slice 36.4 ps at register pins; top 64.4 ps at register pins (14 of 16,097 over), and 63 tree pins over 60 ps, worst 122.5 ps (our own check) | 77, d38de21; 82 and 83, e2865bc |
| clock arrival at port registers | within 50 ps of the mean | slice 36.8 ps at SS, 27.6 ps at TT, 23.3 ps at FF; top 66.7 ps at SS (10 of 2,525 over), 45.5 ps at TT, met at FF | 77, d38de21; 82, e2865bc |
| SLVT share | at most 35% | slice 0.2% | 19, 14cc267 |
| static IR drop | 1% slice, 2% top | slice 0.79% (VDD) and 0.64% (VSS); top 1.05% (VDD) and 1.16% (VSS) | 77, d38de21; 82, e2865bc |
| DRC and LVS | clean | slice clean; top 6 router-rule violations (M3 spacing) and no short in routing, one deck rule failing (V6 cut spacing in the grid's via stacks, 67,407 markers in 426 windows), 2 shorts into slices in LVS (both causes fixed in the flow, not yet rebuilt) | 77, d38de21; 82, e2865bc |
| global route | no overflow | top 791 in the router's table (739 on M6) and 224 in its congestion report, with a detailed route that converges to 6 violations (run 79); earlier tops 8,933 (5,777 on M6), in and beside the column channels; with 22.752 um column channels 524 placed (451 on M6), 530 on the built top's tree after ten iterations (444 on M6) and 546 after the route stage's thirty (543 on M6, 14 in the routing cells); with no cells in the channel between the rows 450 (308 on M6) with a tile-in hold budget that was taken back and 861 (681 on M6) without it; 490 (434 on M6) with the tree's delay-cell hold padding and 642 (568 on M6) with the tile-in lead as well | 79, e2865bc; 32, a215a57; 42, c4e200b; 46 and 45, 750ec3e; 61, 04313e8; 63, 1424f1a; 70, 2192a15; 71, d526a0d |
| unit R and C before routing | within 5% of extraction | slice: 19 values, none outside 5% | 77, d38de21 |
| stage setup margins | worst-1,000 mean within 25 ps of sign-off | slice: +8.3, +25.8, -6.8 and +1.0 ps (placement, tree, global route, final), the tree 0.8 ps over (run 35 on the release layout: +3.6, +23.4, -8.1 and +1.7); top +73.9, +66.2, +39.1 and +0.0 ps, with the route stage's repair skipped | 77, d38de21; 35, f5532e9; 83, e2865bc |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 99.4% | `make ci` |
| mutants | 26 of 30, 14 of 20 | slice 27 and 19 (survivor 12 now caught); top 29 and 19 (the top's full sign-off run passes its mutants check too, survivors 14 and 110, which have proofs) | record 18's so1 run; `make ci`; 82 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbenches of both levels, the reference package, SRAM macro models |
| `model/` | Python reference model of the coded format |
| `tests/` | unit tests of the RTL (`tests/unit`), proofs that surviving mutants change no output (`tests/formal`) and generated vectors (`tests/cases`) |
| `sdc/` | constraints per level and mode (`func`, `shift`) |
| `flow/` | technology set-up, synthesis and one OpenROAD script per stage |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state reset, flat timing, clock skew and slew, cell mix, RC and stage-margin correlation, bump array, views' SDC; the congestion map (overall, or per layer from the heat maps of `scripts/gr_layer_maps.tcl`) and the count of nets crossing between the rows in each column channel; the equivalence of two syntheses of one level (`scripts/synth_equiv.py`) |
| `signoff/` | sign-off configuration per level, locked limits, pending items |
| `doc/` | specification, interface, integration notes, correlation tables, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of its machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
SymbiYosys (`sby`, for the mutant proofs), Python 3 and GNU make, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges
every level. Only a run of `signoff` that ends in SIGNOFF PASS signs a level
off.

## Building and testing

The test command is

    make ci

It runs the model's self-check, the unit tests, the mutant proofs, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the slice's flow through placement with `signoff run --early`, the
floorplan check on the placed slice, and the top's synthesis with `signoff run
--early`.

Each stage of the flow is a make target that reruns when the content of its
inputs changes: `make
synth|floorplan|pdn|place|cts|global-route|route|finish|eco LEVEL=rtc_slice`
(or `kopje_rtc`), `make slice-final`, `make slice-views
SLICE_VIEWS_FROM=6_final`, `make top-final SLICE_VIEWS_FROM=6_final`. Results
go to `build/`, which is not kept in git. The top can start from the slice's
clock-tree views (`SLICE_VIEWS_FROM=5_1_cts`) with its GDS taken from the
slice's final layout (`SLICE_GDS_FROM=eco/6_final`), and
`ROUTE_CONGESTION_ITERATIONS`, `ROUTE_END_ITERATION`, `ROUTE_HOLD_MARGIN` and
`ROUTE_REPAIR=0` on the command line cut the routing of the level that
`LEVEL` names short or skip its repair on the global route. The global route
with its repair and the detailed route write databases of their own
(`5_2_global_route.odb`, `5_2_route.odb`), so that the top's routing can span
two sessions. Run 32 was made,
with run 25's slice in `build/rtc_slice`, by

    make top-final LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final THREADS=10 \
      ROUTE_CONGESTION_ITERATIONS=10 ROUTE_REPAIR=0 ROUTE_END_ITERATION=0

in two parts: the detailed route came from a saved global route of the same
settings and the finishing stage ran directly (record 24).

`make signoff` builds the slice from a clean checkout to GDS with its ECO and
its views, then runs the slice's sign-off and own checks on `SIGNOFF_THREADS`
(default 4) beside the top's flow on `THREADS`, and then the top's sign-off and
own checks (`scripts/signoff_levels.sh`; `scripts/signoff_checks.sh LEVEL`
runs one level's, described in `doc/checks.rst`, and `RELEASE=1` gives the
sign-off command the release bars in place of recording its figures, while
`SIGNOFF=0` runs only the own checks on the sign-off folders already built). It has
not yet run end to end, so its time on this machine is not known. Measured
parts: the slice to its ECO and views 4 h 50 min on 8 threads (run 25; 2 h 50
min on the machine of run 75), the
top from synthesis to its tree 35 minutes and its global route 45 minutes on
10 threads, a detailed-route pass 46 minutes and each iteration about 50
(run 32), the slice's sign-off 37 minutes on 4 threads (run 37) and the top's
2 h 30 min on 8 (run 38). On the machine of run 79 the top took 1 h 32 min
from the floorplan to GDS on 10 threads with the route stage's repair skipped,
and its sign-off 1 h 29 min on 10 (run 82). The top's route settings still let
its global route keep congestion and its detailed route keep violations
(`signoff/pending`, `top_route` and `make_signoff`).

`make views` writes each level's hand-off views from its final layout into
`build/views/LEVEL/` (GDS, LEF, Liberty at SS, TT and FF, Verilog with and
without supply pins, SPEF and a stand-alone SDC for each mode and corner), and
checks each SDC against the project's in OpenSTA. `make signoff` does not
build them.

## Figures come from

The table's figures come from the runs and commits named there. The figures
in `runs/signoff.csv` are run 77's for the slice and run 82's for the top. Runs 17 and 19 were made from the RTL before the
freeze. Figures from runs 27 to 30 are trials of the top that were not routed.
