# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/trial-top-place.png" width="150" alt="placed top level: eight engines in two columns about the spine">

The picture is the placed top level of the trial run (engines as blue abstracts, spine and channel logic between them).

**Status: not signed off.** Both levels are placed at full size. The engine has been taken through its clock tree, routing and GDS and has had one whole sign-off run (SIGNOFF FAIL, 23 checks passing; the misses stand in `signoff/pending`). The top's clock tree failed to legalize its hold buffers in the narrow spine, so the top has no routed database or GDS. The scan stage runs on the placed databases but is not yet part of the routed engine. The RTL is not frozen.

## Targets and results

Figures are from the trial run (commit `0f59a7b`, `make synth engine-place top-place`, recorded in `runs/trial.rst`) unless the row says otherwise. Placement timing uses ideal clocks and estimated wires, the SRAM's typical-only Liberty with a 10% derate, and at the top the placed engine's timing model, so every timing figure here is an estimate.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 34 ps uncertainty | 1.122 ns, placed WNS no worse than -56 ps | placed: engine +163.9 ps, top +150.7 ps, TNS 0 at both; routed engine at sign-off +91.1 ps (`runs/engine-route.rst`, commit `801e29b`) | met at placement; engine met routed |
| hold at FF, 8 ps uncertainty | no violation | routed engine +4.7 ps in func; -140 ps in scan shift on one crossing (no scan cells yet); top not routed | open |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (commit `0757a98`) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | first write t+6, second t+7; only indirectly checked by the bench | partly covered |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 cells at LANES = 2, 12,337 at LANES = 1 | under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 28,902 | met |
| SLVT share | at most 32% of cells | 0% (LVT only) | met |
| engine utilization | 46% | 44.2% placed; 45.9% with scan-flop area allowed for | met |
| channels between engines | at most 12 um | 11.88 um | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | routed engine M2-M6 signal wiring; top not routed | engine met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.375% (sign-off ir); top not run | engine met |
| scan chains | balanced within 5%, 3% of wirelength | on placement: 45 chains within 2.24%; scan distance 2.93% of HPWL over the design, 3.35% in the engine alone (`runs/scan.rst`) | partly met, not routed |
| MBIST through the TAP | March C-, first failing address per macro | passes on RTL (`test=mbist`, with and without an injected fault) | RTL only |
| mutants | 26 of 30 and 14 of 20 in control logic | top 29 of 30 and 18 of 20, engine 29 of 30 and 20 of 20 (`runs/mutants.rst`) | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine: SIGNOFF FAIL with 23 checks passing (gatesim since fixed); top: `--only lock,design,bench,mutants` and `--early` pass | not signed off |

## Open items

- The engine: scan stage ahead of the clock tree, port buffers, one over-slew net, and a record run (`signoff/pending`).
- The top: the floorplan now gives the spine the 30 um its vertical nets need (`runs/top-spine.rst`), which cut the unplaced hold buffers from 303 to 47 but not to zero; a clock structure of the top's own along the spine comes next, then routing, GDS and its sign-off run.
- Flat timing across the hierarchy and the scan shift simulation on routed netlists. The four-state reset run (`scripts/four_state.sh`) and the target check (`scripts/check_targets.py`) pass on the RTL and the trial placement; the routing-layer target waits for routing.
- The write edge at E7 is checked only through the drained rows and the drain latency, because the bench may not look inside the design.
- No sign-off item is listed in `signoff/pending` yet, because only the bench, mutants and early checks have been run; the full run will list every miss there with its figure.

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

It runs the sign-off bench and mutants at both levels, the engine flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top. Other targets: `make synth` (both levels and the one-lane engine count), `make engine-place`, `make engine-abstract`, `make top-place`, `make engine-cts`, `make engine-route`, `make engine-gds` and the same for the top (whose clock tree does not legalize yet). The own checks are `scripts/four_state.sh`, `scripts/check_targets.py`, `scripts/check_scan.py` and `scripts/scan_shift_sim.py`. A stage reruns only when the content of its inputs changes.
