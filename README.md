# Kopje-RTC

Kopje-RTC is the write-side lossless compressor for FP16 render targets in one
GPU memory partition. Tiles of 8x8 RGBA FP16 pixels arrive on four 256-bit
tile-in ports, eight identical compression slices code them into 32-byte
sectors, and four coded-out ports and a metadata port carry the sectors and
one record per tile to the memory controller. The block is built in ASAP7 for
1.0 GHz at the slow corner, as one partition (`rtc_slice`, hardened once and
placed eight times) and a top level (`kopje_rtc`), with 24 SRAMs.

![Routed slice](doc/images/rtc_slice_routed.png)

**State: not signed off.** Both levels are synthesized at full size and
placed on their floorplans. The slice has been routed to GDS and through one
sign-off run after a fix of the scan step (FAIL on four checks: hold at FF by
7.0 ps on 5 endpoints, IR drop 1.49% against 1%, a second driver on one scan
output, and no recorded run yet); the top is placed only, 343 ps short of the clock.
Every open item is listed in `signoff/pending`, with its figure and cause.

![Placed top](doc/images/kopje_rtc_place.png)

## Targets and measured results

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz | slice +39.0 ps routed and extracted; top -342.7 ps placed | runs 9, 8 |
| hold at FF | met | slice -7.0 ps on 5 endpoints (ECO not yet run) | run 9 |
| AXI4-Lite clock | 500 MHz | top +672.5 ps placed | run 8 |
| throughput | 16 x pack lanes = 128 bytes a cycle | 128 (mixed, raw, NaN and 15-sector streams) | top bench `test=workload` in `make ci` at 5260b66 |
| pack lanes | 6 to 8 | 8 | top bench |
| slice cells | plan 27,000; bar 81,000 | 35,810 synthesized | run 3 |
| top cells | plan 16,000; bar 48,000 | 30,551 synthesized (28,878 without buffers and ties) | run 8 |
| slice utilization at start | 54% | 54.4% (138.5 x 133.3 um) | run 4 |
| top outline | about twice as wide as tall, channels at most 12 um | 642.4 x 295.1 um, channels 12.0 um | run 7 |
| slice layers | M1 to M6, one M6 track in three for the top | M2 to M6 used; 632 reserved M6 tracks free | runs 4, 6 |
| clock-pin slew at TT | at most 60 ps | slice 37 ps | run 6 |
| SLVT share | at most 35% | slice 0.2% | run 6 |
| static IR drop | 1% slice, 2% top | slice 1.49% (VSS, at the metadata SRAM); top not measured | run 9 |
| DRC and LVS | clean | slice clean; top not routed | runs 6, 9 |
| coverage | 90% lines and branches | slice 100% and 100%; top 100% and 99.4% | `make ci` at 5260b66 (record 06) |
| mutants | 26 of 30, 14 of 20 | slice 26 and 19; top 29 and 19 | same |

Figures marked by run come from `runs/runs.rst`. Timing rests on the SRAMs'
typical-only views derated by 10%, so it is an estimate. The top's timing at
placement uses the slice's placement-stage Liberty view and so leaves out
paths inside the slices.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbenches of both levels, the reference package, SRAM macro models |
| `model/` | Python reference model of the coded format |
| `tests/` | unit tests of the RTL (`tests/unit`) and generated vectors (`tests/cases`) |
| `sdc/` | constraints per level and mode (`func`, `shift`) |
| `flow/` | technology set-up, synthesis and one OpenROAD script per stage |
| `scripts/` | the project's own checks of the placed design |
| `signoff/` | sign-off configuration per level, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed tools of its machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and GNU make, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges
every level. Only a run of `signoff` that ends in SIGNOFF PASS signs a level
off.

## Building and testing

The test command is

    make ci

It runs the model's self-check, the unit tests, the sign-off command's lock,
design and bench checks and its mutant check at both levels, the slice's flow
through placement with `signoff run --early`, the floorplan check on the
placed slice, and the top's synthesis with `signoff run --early`.

Each stage of the flow is a make target that reruns when the content of its
inputs changes: `make synth|floorplan|pdn|place LEVEL=rtc_slice` (or
`kopje_rtc`), `make slice-place`, `make slice-views`, `make top-place`.
Results go to `build/`, which is not kept in git. Later stages:
`make cts|route|finish|eco LEVEL=...` and `make slice-final`.

The sign-off command is `signoff run signoff/<level>.toml`, with the level's
configuration in `signoff/rtc_slice.toml` and `signoff/kopje_rtc.toml`.

## Figures come from

The table's figures come from the runs named there, on commits up to the one
that last changed this file. The RTL is not frozen yet.
