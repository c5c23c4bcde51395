# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-cts-place.png" width="150" alt="placed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the placed top level of the run at commit `42a0102` (engines as blue abstracts, spine and channel logic between them, the L2 strips at the top and bottom edges; `scripts/layout_image.py` on `build/dve/3_place.def`) and the routed engine of the recorded run.

**Status: not signed off.** The engine is signed off: `signoff run signoff/dve_engine.toml --record` gave SIGNOFF PASS with 27 checks (flow at commit `b823579`, run folder `build/signoff/engine_full`, figures in `runs/signoff.csv` and `runs/engine-route.rst`). The top level's first detailed route (commit `42a0102`) stopped with DRT-0255 on engine pins of rows 2 and 3, whose M6 pins stood between the top's tracks; the engine rows now stand on a 0.192 um grid with a floorplan check of every engine pin (commit `2a7f6ac`). The top was taken again through placement, scan, the clock tree and global route (`make top-gds`, build/dve, `runs/top-route.rst`): no overflow, setup -63.6 ps and hold -9.2 ps on global-route parasitics. Its detailed route was still running at this landing (iteration 0 left 20,885 violations, iteration 1 3,131, and the count stood at 2, metal spacing on M6, from iteration 51 on, about four hours in), so the top has no GDS or sign-off run yet. An ECO stage on the routed database (`flow/eco.tcl`) follows it in the flow. The RTL is frozen at commit `e503a2a` (see below).

## Targets and results

Engine figures are from the recorded engine run above; the top's are from the top's make run at commit `2a7f6ac` (build/dve, `runs/top-route.rst`). Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +44.5 ps at sign-off (func, SS); top -63.6 ps at global route (TNS -158.7 ps; clock-gate enables from `rast_valid` and `shd_ready`, `scan_out[0:1]`; -72.7 ps after the clock tree), not yet detail-routed | engine met; top open |
| hold | no violation | engine +5.3 ps at sign-off (FF, every mode); top -9.2 ps at global route (TNS -19.4 ps, input-queue registers; -32.4 ps after the clock tree) | engine met; top open |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | first write t+6, second t+7; only indirectly checked by the bench | partly covered |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 synthesized cells at LANES = 2 (12,337 at LANES = 1); 23,032 placed cells after scan, tree and repair | synthesized count under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 29,195 synthesized cells (45 scan ports); 50,470 cells after global route and its repair | met |
| SLVT share | at most 32% of cells | 0% at both levels (LVT only) | met |
| engine utilization | 46% | 52.6% routed (45.0% placed, before the 4,013 scan flops and 5,018 hold buffers) | over by 6.6 points, listed |
| channels between engines | at most 12 um | 11.88 um | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine M2-M6; top not routed | engine met; top not routed |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.290% at sign-off; top not run; the IR split check (`make check-targets-final`) waits for it | engine met; top not run |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); engine 4 chains of 1,003 and 1,004; shift simulation through the routed engine's 4 chains, 4,023 bits, no error; scan distance 2.83% of the routed engine's signal wire; the top's routed chains wait for its route | engine met; top open |
| MBIST through the TAP | March C-, first failing address per macro | engine gatesim 22 of 22 on the routed netlist, with and without an injected fault; top not run on a routed netlist | engine met; top open |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 19 of 20 with the ready-rule and snapshot-window checks (commit `9e8e91b`), engine 29 of 30 and 20 of 20 (`runs/mutants.rst`) | met |
| coverage | 90% of lines and branches | engine 100% and 100% at sign-off; in CI at both levels | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (27 checks); top not run on a layout (bench, mutants, coverage and `--early` pass in CI) | not signed off |

## Open items

- The top level: detailed route (running at this landing), the ECO stage, GDS and its whole sign-off run, then flat timing (`make flat-timing`), the clock report, the routed-chain checks and the IR split. The spine stands at 84.9% utilization after global route, and the detailed route needs about an hour an iteration at eight threads while the violations on M2 and M3 come down: the spine's density, most of it hold buffers, is the next thing to reduce. Global route left setup at -63.6 ps on clock-gate enables behind hold buffers on `rast_valid` and `shd_ready` and on two `scan_out` ports, and the unbuffered `test_mode` net at 733 ps of slew (the ECO stage repairs it with `test_mode` freed). The clock plan (`flow/clock_top.tcl`, `runs/top-clock.rst`) replaced the stock tree, whose hold buffers could not be legalized; the north and south engines stand 10 to 40 ps outside the hold window that the engine's views leave.
- Hold buffers on scan inputs dominate at both levels (about 11,400 top endpoints after the tree): the chains step between clock-gate branches. A chain order that follows the clock branches would need fewer, and would change the engine's scan stage.
- The own checks that need the routed top fail for want of it and stand in `signoff/pending` under their target names.
- The write edge at E7 is checked only through the drained rows and the drain latency, because the bench may not look inside the design.
- One top-level mutant survives: a macro read enable stuck at 1 outside BIST, whose extra reads no output uses (`runs/mutants.rst`); no check at the ports can see it.
- Engine utilization is 52.6% against the planned 46%: the scan flops and 5,018 hold buffers (mostly on scan inputs between flops of different clock leaves) came after the core was sized. A chain order that follows the clock leaves would need fewer.
- The engine's worst hold is +5.3 ps at FF, on `l2_in_data[18]` into the L2 register, below the 4 to 6 ps that flat timing of a chip can read worse than a block alone.
- `make signoff` from a clean checkout (commit `a2c7da8`, then `590da7e`) rebuilt the engine to the same netlist, DEF, GDS and views byte for byte, and the top through its clock tree with the same figures; its global route completed, and it was stopped at the start of the top's detailed route to free the cores, so it has not run end to end. Global route there found 1,123 hold endpoints against 1,150 here: placement's mirroring flipped one cell differently, so the top's runs do not repeat exactly.

## RTL freeze

The RTL is frozen at commit `e503a2a` (45 scan ports): no file under `rtl/` has changed since, and none of the runs above called for a change. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench, case generator and the SRAM model with the macro's real ports |
| `model/` | reference model of the update rule and the cycle model of the spine queues |
| `constraints/` | one SDC a mode and level |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | own checks and small tools (floorplan, targets, scan, four-state run, SRAM run-time Liberty, layout picture, GDS) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | generated test inputs |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`. Nothing is copied from the kit; `build/` holds run-time copies.

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 6 min 15 s on a clean clone with an empty HOME at commit `e40c519`.

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. It has not been run end to end: a rebuild from a clean checkout reproduced the engine and completed the top's global route, and was stopped at its detailed route (see Open items).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` and `scan-check-final` (chain balance, scan wirelength, shift simulation through every chain), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
