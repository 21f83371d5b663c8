# Kopje-RTC

Kopje-RTC is the write-side lossless compressor for FP16 render targets in one
GPU memory partition. Tiles of 8x8 RGBA FP16 pixels arrive on four 256-bit
tile-in ports, eight identical compression slices code them into 32-byte
sectors, and four coded-out ports and a metadata port carry the sectors and
one record per tile to the memory controller. The block is built in ASAP7 for
1.0 GHz at the slow corner, as one partition (`rtc_slice`, hardened once and
placed eight times) and a top level (`kopje_rtc`), with 24 SRAMs.

![Routed slice](doc/images/rtc_slice_routed.png)

**State: not signed off.** The slice signs off: its ECO stage, with a second
repair on its own global route, gives SIGNOFF PASS in both modes at every
corner (run 19), and the project's own checks pass on it except the placement
stage margin (+29.2 ps against 25). The top has been clocked, routed and
finished to GDS from the slice's final layout (run 17), and the sign-off
command has judged most of it. Its global route now sees the free M6 tracks
over the slices (overflow 22,035, down from 593,774), but the buses still
converge on the band round the channel between the rows (finding R4), where
three detailed-route passes left 28,212 violations. Its timing is not repaired
after the tree (setup -293.5 ps at SS, hold -135.3 ps at FF). Since then the
floorplan has been changed for finding R4 (record 16), and the top's tree
stage balances `clk` after its long nets get their repeaters (record 17): on a
trial placement of the new floorplan the tree stage ends with hold met at SS
and FF (+13.3 and +3.9 ps) and setup at -154.0 ps, worst on port paths,
against -62.6 ps of hold and -161.9 ps of setup on the same placement with the
clock gates' own delay step, and a ten-iteration global route of it overflows
by 4,850 (22,035 in run 17). Neither change has been through detailed routing
or the sign-off command yet. Every open item is listed in `signoff/pending`,
with its figure and cause.

**RTL freeze.** The RTL is frozen as of commit 1ae43b8. Later changes to
`rtl/` need a reason from a report, a review finding or a failing test, given
in the commit message. The freeze's one change guards the packer's assertion
until reset has been seen, which synthesis removes but which still changes how
ABC maps the slice, so run 19's layout comes from the RTL before the freeze.
Both levels are being built again from the frozen RTL by `make signoff` (run
22, see below), with a new floorplan for finding R4: the slice's buses spread
over its west and east edges, and the far columns' buses moved to the outer
bands of the top's strips. On the placed top, a three-iteration global route
overflows by 23,735 with both changes against 53,164 on run 17's placement
(specification, Floorplan).

![Routed top, run 17 (the finishing stage's picture, reduced to 1,000 pixels)](doc/images/kopje_rtc_routed.png)

## Targets and measured results

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | slice +20.2 ps; top -293.5 ps (both routed and extracted) | runs 19, 17 |
| hold at TT and FF | met | slice +20.6 ps (TT) and +11.0 ps (FF); top -109.8 ps (TT) and -135.3 ps (FF) | runs 19, 17 |
| AXI4-Lite clock | 500 MHz | top +624.6 ps placed | run 16 |
| throughput | 16 x pack lanes = 128 bytes a cycle | 128 (mixed, raw, NaN and 15-sector streams) | top bench `test=workload`, `make ci` |
| pack lanes | 6 to 8 | 8 | top bench |
| slice cells | plan 27,000; bar 81,000 | 35,870 synthesized | run 15 |
| top cells | plan 16,000; bar 48,000 | 35,453 synthesized | run 16 |
| slice utilization at start | 54% | 54.4% (die 138.528 x 133.344 um, core 136.35 x 130.95 um) | run 15 |
| top outline | about twice as wide as tall, channels at most 12 um | die 662.256 x 295.11 um, core 660.096 x 292.95 um, channels 12.0 um (run 17: 295.38 um high) | run 23 |
| slice layers | M1 to M6, one M6 track in three for the top | M2 to M6 used, no slice wire on a reserved track | run 15 |
| clock-pin slew at TT | at most 60 ps | slice 39.0 ps at register pins (sign-off); own check of every tree pin passes | run 19 |
| SLVT share | at most 35% | slice 0.2% | run 19 |
| static IR drop | 1% slice, 2% top | slice 0.71% (VDD); top 2.47% (VDD) and 2.60% (VSS) | runs 19, 17 |
| DRC and LVS | clean | slice clean; top 28,212 router violations, 753 shorts in LVS | runs 19, 17 |
| unit R and C before routing | within 5% of extraction | slice: 19 values within 3.6% | run 19 |
| stage setup margins | worst-1,000 mean within 25 ps of sign-off | slice: +29.2, +15.3, +1.4, +5.0 ps (placement, tree, global route, final) | run 19 |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 99.4% | `make ci` |
| mutants | 26 of 30, 14 of 20 | slice 26 and 19; top 29 and 19 | `make ci` |

Figures marked by run come from `runs/runs.rst`. Timing rests on the SRAMs'
typical-only views derated by 10%, so it is an estimate. The slice's sign-off
figures (run 19) are recorded in `runs/signoff.csv`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbenches of both levels, the reference package, SRAM macro models |
| `model/` | Python reference model of the coded format |
| `tests/` | unit tests of the RTL (`tests/unit`), proofs that surviving mutants change no output (`tests/formal`) and generated vectors (`tests/cases`) |
| `sdc/` | constraints per level and mode (`func`, `shift`) |
| `flow/` | technology set-up, synthesis and one OpenROAD script per stage |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state reset, flat timing, clock skew and slew, cell mix, RC and stage-margin correlation, bump array |
| `signoff/` | sign-off configuration per level, locked limits, pending items |
| `doc/` | specification, interface, design review |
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
inputs changes: `make synth|floorplan|pdn|place|cts|route|finish|eco
LEVEL=rtc_slice` (or `kopje_rtc`), `make slice-final`, `make slice-views
SLICE_VIEWS_FROM=6_final`, `make top-final SLICE_VIEWS_FROM=6_final`. Results
go to `build/`, which is not kept in git. The top can start from the slice's
clock-tree views (`SLICE_VIEWS_FROM=5_1_cts`) with its GDS taken from the
slice's final layout (`SLICE_GDS_FROM=eco/6_final`), and
`ROUTE_CONGESTION_ITERATIONS`, `ROUTE_END_ITERATION`, `ROUTE_HOLD_MARGIN` and
`ROUTE_REPAIR=0` on the command line cut the routing of the level that
`LEVEL` names short or skip its repair on the global route. Run 17 was made with

    make slice-views SLICE_VIEWS_FROM=eco/6_final slice_views_source=
    make route LEVEL=kopje_rtc SLICE_VIEWS_FROM=eco/6_final slice_views_source= THREADS=12 \
      ROUTE_CONGESTION_ITERATIONS=10 ROUTE_END_ITERATION=2 ROUTE_REPAIR=0

where `slice_views_source=` keeps make from rebuilding the slice first.

`make signoff` builds both levels from a clean checkout to GDS, then runs the
sign-off command on each level (`signoff run signoff/rtc_slice.toml`, then
`signoff/kopje_rtc.toml`) and the project's own checks
(`scripts/signoff_checks.sh`, described in `doc/checks.rst`). It takes about
ten hours, longer than a working session, and resumes at the stage that was
cut off. Run 20 was the first such run, `make signoff THREADS=10` in a clean
clone with an empty build folder. Its first attempt, at e99ac76, stopped in the
slice's route stage on the resizer's buffer limit during hold repair; its
restart at 05f345f reached the slice's ECO and was lost when the machine was
replaced. Run 22 is the same on the new machine (`make signoff THREADS=8`),
started at 5d06880 and brought to ad09515, which changes only the top's tree
stage, while the slice was being built. It took the slice through detailed
routing (0 violations), its final stage (setup +35.5 ps at SS, hold +17.4 ps at
FF, on the flow's own extraction), its ECO (0 detailed-route violations) and
its views. `make top-final` then began to route the slice again with the top's
routing limits, which its command line gave every level's route stage, and run
22 was stopped there. The limits now apply only to the level that `LEVEL`
names, and `make signoff` names the top. Both sign-off runs in
`make signoff` record their figures in `runs/signoff.csv`.

## Figures come from

The table's figures come from the runs named there, on commits up to the one
that last changed this file. Runs 17 and 19 were made from the RTL before the
freeze. On run 17's netlists the top's gatesim, equiv, rtl and structure
checks now pass, each run alone with `signoff run --only` (record 15).
