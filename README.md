# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level (engines as blue abstracts, the spine's cells between the columns; `scripts/layout_image.py` on `build/dve/6_final.def` of the run in `runs/top-signoff.rst`) and the routed engine of its recorded run.

**Status: not signed off.** The engine is signed off: `signoff run signoff/dve_engine.toml --record` gave SIGNOFF PASS with 27 checks (flow at commit `b823579`; run again at commit `b2a752b` on its GDS written without time stamps, with the same recorded figures; `build/signoff/dve_engine`, `runs/signoff.csv`, `runs/engine-route.rst`). The top level is routed and has GDS and a whole sign-off run in all four modes at SS, TT and FF (`make signoff-dve SIGNOFF_FLAGS=--record` at commit `b2a752b`, on the top routed with the flow of commit `2a7f6ac`; build/signoff/dve, `runs/signoff.csv`, `runs/top-signoff.rst`): SIGNOFF OPEN, 24 checks pass and every failure stands in `signoff/pending` with its figure: setup -109.6 ps (the input clock gate's enable), output setup -59.6 ps (`scan_out`), hold -8.1 ps, `clk` port skew 103.7 ps against 56.1, `tck` clock slew 255.8 ps against 60, signal slew (a tie cell over 14 clock gates at 832 ps, the unbuffered `test_mode` net at 811 ps), static IR drop 6.3% and 6.7% against 2.0%, and 35,473 DRC markers in the grid's M5-to-M8 via stacks. The flow at this commit mends the grid's via stacks, keeps cells off the strips' bus columns (`flow/pdn.tcl`), buffers `test_mode` and splits tie cells (`flow/place.tcl`); the top has not been routed with it. The RTL is frozen at commit `e503a2a` (see below).

## Targets and results

Engine figures are from the recorded engine run above; the top's from its recorded sign-off run (commit `b2a752b`, build/signoff/dve, `runs/top-signoff.rst`) and the own checks run on the same files at that commit. Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +44.5 ps at sign-off (func, SS); top -109.6 ps at sign-off (func, scan_capture and mbist at SS; 4 endpoints, TNS -209.2 ps: `rast_valid` to the input clock gate's enable, `rast_data[173]` to `ready_register`, `scan_in[32]` to a BIST synchronizer), `scan_out[13]` -59.6 ps; flat timing of the chip -166.4 ps on the same gate | engine met; top missed, listed |
| hold | no violation | engine +5.3 ps at sign-off (FF, every mode); top -8.1 ps at FF (one scan input into a drain skid register); flat timing of the chip passes (+0.5 ps) | engine met; top missed by one endpoint, listed |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | first write t+6, second t+7; only indirectly checked by the bench | partly covered |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 synthesized cells at LANES = 2 (12,337 at LANES = 1); 23,032 placed cells after scan, tree and repair | synthesized count under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 29,195 synthesized cells (45 scan ports); 50,470 routed cells, 84.9% of the spine's rows; size check passed | met |
| SLVT share | at most 32% of cells | engine 0.0%, top 0.1% (53 cells), chip 0.0% (`make check-targets-final`) | met |
| engine utilization | 46% | 52.6% routed (45.0% placed, before the 4,013 scan flops and 5,018 hold buffers) | over by 6.6 points, listed |
| channels between engines | at most 12 um | 11.856 um (`make check-targets-final`) | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7 (`make check-targets-final`); grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.290% at sign-off; top 6.28% (VDD) and 6.71% (VSS) at sign-off, in the strips above and below the engine columns where M5 is kept off the L2 buses, at most 1.0% elsewhere; 7.84% and 8.38% at 1.25 times peak, and with the engine's 0.33% and 0.36% a split of 8.17% and 8.74% against 3% (`make check-targets-final`) | engine met; top missed, listed; grid fix in the flow, not yet routed |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); scan distance 2.61% of the routed signal wire (engine 2.83%, top 2.14%); shift simulation through the routed netlists: engine 4 chains, 4,023 bits, top 45 chains, 46,954 bits, no error | met |
| MBIST through the TAP | March C-, first failing address per macro | gatesim 22 of 22 on the routed netlist at both levels, with and without an injected fault | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20 with the macro read count check (bench at commit `c7f4732`), engine 29 of 30 and 20 of 20 (`runs/mutants.rst`) | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7% at sign-off; in CI at both levels | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (27 checks); top SIGNOFF FAIL, 23 checks passed, failures in slack, clocks, electrical, ir and drc listed in `signoff/pending` | not signed off |

## Open items

- The top's sign-off misses (`runs/top-signoff.rst`, each in `signoff/pending`): setup on the input clock gate's enable (its clock pin sits about 190 ps ahead of the registers, behind the port's hold buffers), `rast_data[173]` to `ready_register` and a BIST synchronizer's scan input; `scan_out[13]` and `scan_out[0]` output setup (the engines' scan-out arc is about 530 ps and the ports stand far from w3 and w0); one hold endpoint (-8.1 ps); `clk` port-register skew (103.7 ps against 56.1); `tck` leaf slew (255.8 ps against 60); a tie cell spread over 14 clock gates (832 ps) and the `test_mode` net, left unbuffered because case analysis held it while the flow repaired (811 ps), and 145 more pins 1 to 152 ps over the slew limit on routed wires; IR drop in the edge strips; the grid's via stacks under the DRC deck. Flat timing of the chip (`make flat-timing`) reads the same gate at -166.4 ps.
- Mended in the flow at this commit and not yet routed: the grid's M5-to-M8 stacks (six rows of cuts at 0.08 um; on the top's floorplan, the grid alone streamed to GDS, the kit deck's M6.W.2 and V6.S.1-2-3 rules run by KLayout find none, against 770 and 53,780 with the old stacks) and no cells in the edge strips' bus columns (`flow/pdn.tcl`). A trial placement on that grid put no cell in the columns (WNS +18.3 ps, 33,502 cells); the IR drop is measured only once it is routed. Also in the flow and not yet routed (the engine's placement with these scripts is byte for byte the signed-off one): `test_mode` freed from case analysis for the port buffers and the design repair at placement, and tie cells split to one a load (`flow/place.tcl`, top only); a trial through the clock tree on the new grid left no tie or `test_mode` net over the slew limit (11 pins over, worst 362.9 ps), with setup -78.5 ps and hold -39.4 ps after the tree. The top taken again with these changes through global route (commit `106ea85`, `runs/top-route.rst`): no overflow, setup -63.2 ps (now `shd_ready` to the drain clock gates' enables, then `scan_out[16]` -38.9 ps), hold +6.1 ps, one pin over the slew limit (382.9 ps), 51,251 cells at 84.9%; its detailed route was running at the end of the session. Still to do in the flow: a slew margin for routed wires, the clock gate's tap, port-register balance and the `tck` leaves, `scan_out` port places, and wider spacing of the `tck` and `ring_in_data` pins on the west edge (the top's detailed route ended with 2 M6 spacing violations there).
- The ECO stage (`flow/eco.tcl`) repairs well on the routed top (setup -115.8 to -29.1 ps, hold to +10.1 ps, 44 cells) but its detailed route laid new wires over the kept ones (811,330 violations at 30% of the first iteration) and was stopped; it is off for the top (`TOP_ECO`).
- The spine stands at 84.9% and its detailed route took 4 h 06 min at eight threads; most of its cells are hold buffers on scan inputs, where the chains step between clock-gate branches. Ordering the chains branch by branch cut the engine's scan hold buffers from 2,548 to 532 but added 72% of scan wire, over the 3% bar, and was not taken (`runs/scan.rst`); fewer buffers must come from a tree that keeps the gated branches nearer the mean.
- The write edge at E7 is checked only through the drained rows and the drain latency, because the bench may not look inside the design.
- Engine utilization is 52.6% against the planned 46%: the scan flops and 5,018 hold buffers came after the core was sized.
- The engine's worst hold is +5.3 ps at FF, on `l2_in_data[18]` into the L2 register, below the 4 to 6 ps that flat timing of a chip can read worse than a block alone (flat timing of this chip passes hold).
- `make signoff` has not run end to end from a clean checkout. A clean clone at commit `a2c7da8`, then `590da7e`, rebuilt the engine byte for byte and the top through global route (1,123 hold endpoints against 1,150 here: placement's mirroring flipped one cell differently, so the top's runs do not repeat exactly); the same clone, moved to commit `5c13134`, was stopped again in the top's detailed route (2,432 violations after iteration 1, against 3,131 here), since the route, the engine's and the top's runs would not have ended within the session.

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

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 5 min 59 s on a clean clone with an empty HOME at commit `badcb5d`.

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. It has not yet run end to end from a clean checkout (see Open items).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` and `scan-check-final` (chain balance, scan wirelength, shift simulation through every chain), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
