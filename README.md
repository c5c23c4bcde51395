# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level and the routed engine (top flow at commit `f050f47`, `runs/top-closure.rst`; engine flow at `80fb2a3`, `runs/engine-route.rst`): engines and SRAMs in blue, the spine's and the lanes' cells between them, the L2 bus columns as pale bands.

**Status: not signed off.** The engine is signed off at its 46% outline: SIGNOFF PASS with 30 checks, run again at commit `f87d349` with the same figures (87.696 x 140.400 um, 12,312.5 um2 against the 12,400 um2 goal, 46.9% routed, setup +46.1 ps, hold +2.9 ps; `runs/engine-route.rst`, `runs/signoff.csv`). The top (207.792 x 615.600 um, 127,917 um2 against 130,000) was built again from its floorplan with the mended clock plan and engine views of commit `f050f47` (`runs/top-closure.rst`). DRC, LVS, routing, parasitics, gatesim, crossings and the grid pass, and the clock misses of the earlier run are gone: `clk` port skew 53.7 ps against 56.1, clock slew 24.5 ps against 60, hold +6.2 ps. It misses setup by 44.2 ps on the input clock gates' enables (`rast_valid`), output setup by 2.2 ps on `scan_out[12]`, VDD drop by 0.13 points (2.13% against 2.0%) and the signal slew limit on 39 pins at SS; each stands in `signoff/pending` with its figure and cause. Flat timing of the chip fails on the same setup and on hold (-3.9 ps into engine e3). Its recorded sign-off (commit `07cb783`) is SIGNOFF OPEN with 26 checks passed; the figures stand in `runs/signoff.csv`. The flow at the head no longer has that run's ECO move of port buffers (commit `af8aea4`), so a new build will not repeat these figures exactly. No Release 1.0 was made: its bars need SIGNOFF PASS at both levels. The RTL is frozen at commit `e503a2a` (see below).

## Targets and results

Figures are from the sign-off runs of the top built at commit `f050f47` (`runs/top-closure.rst`) and of the engine (`runs/engine-route.rst`), and from `runs/signoff.csv`. Setup is at SS with 5% OCV and 34 ps uncertainty (54 ps at the engines' clock pins, for the derate that their views leave out), hold at FF with 8 ps. Every timing figure rests on the SRAM's typical-only view, and every power and IR figure on the estimated 2.0 mW a macro, so both are estimates.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +46.1 ps (every mode, SS); top -44.2 ps on two endpoints, `rast_valid` to the enables of the input clock gate and its clone (func, scan_capture and mbist), and -2.2 ps on the output `scan_out[12]` | engine met; top missed, listed |
| hold | no violation | engine +2.9 ps; top +6.2 ps (every mode, FF); flat timing of the chip -3.9 ps into engine e3 | levels met; flat timing missed, listed |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | 287 uncontended quads written in full over the eleven bench runs, 544 samples at t+6 and 498 at t+7, none later (bench at both levels, commit `e7b47eb`); none later than t+7 in gatesim on the clean rebuild's synthesized and routed netlists (commit `eb286cd`); a write one edge late fails 9 of the 11 runs and stands as a planted fault of the engine's sign-off (`runs/write-edge.rst`) | met (bench) |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 synthesized cells at LANES = 2 (12,337 at LANES = 1); 23,637 routed cells | synthesized count under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 29,195 synthesized cells (45 scan ports); 50,304 routed cells, 85.6% of the spine's rows | met |
| outline | engine at most 12,400 um2, top at most 130,000 um2 | engine 12,312.5 um2, top 127,916.8 um2 (sign-off goals passed at both levels) | met |
| engine utilization | 46% | 46.9% routed | met |
| SLVT share | at most 32% of cells | 0.0% at both levels (`make check-targets`) | met |
| channels between engines | at most 12 um | 11.856 um | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7; grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.309% at its M6 pins; top fed at its 48 bumps a rail VDD 2.13% (14.9 mV), VSS 1.74% (12.2 mV) at sign-off | top VDD missed by 0.13 points, listed |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); scan distance 2.54% of the routed signal wire; 3.10% of placed HPWL at the placement stage (listed); shift simulation through the routed netlists of both levels, 45 chains, no error (`make scan-check-final`) | met on routed wire |
| MBIST through the TAP | March C-, first failing address per macro | gatesim 22 of 22 on the routed netlist at both levels, with and without an injected fault | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20, engine 29 of 30 and 20 of 20 (`runs/mutants.rst`, again at both sign-offs) | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7% | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (30 checks); top not signed off, its misses listed | not signed off |

## Open items

- Top setup, -44.2 ps at the input clock gate's clone and -26.7 ps at the gate itself, both from `rast_valid`. The gates hang high in the tree, about 180 ps ahead of the port registers' mean, which is the ports' reference. Splitting the leaves moved that mean 29 ps later, and the ECO's move of `rast_valid`'s input buffer to its pin (since taken out) left 217 um of unbuffered wire into the enable logic. What a next run needs is the `rast_valid` pin beside its enable logic, or gates lower in the tree with shallower subtrees (`runs/top-closure.rst`).
- Pin order on the west edge. The `rast_valid` and `rast_data[175]` pins stand in the upper channel and the ring input pins in the lower one, while the logic of each sits across from its pins. Either the pins or the buffers then carry 150 um of wire.
- Output setup, -2.2 ps on `scan_out[12]` from engine w3.
- Signal slew: 39 pins over 320 ps at SS (worst 562.5 ps behind the moved ring input buffers). The ECO round repairs the limits it sees and then routes the whole level again, which makes new ones.
- VDD drop 2.13% against the top's 2.0% (VSS 1.74%). M8 straps at 5.4 um read 1.43% on the earlier layout (`runs/ir-trial.rst`) and are not yet in the flow, since they change the grid file that the engine shares.
- Flat timing of the chip: setup as above, and hold -3.9 ps at FF from queue 7 into engine e3, which the top alone reads within its +6.2 ps. The engine's fast view carries no derate, and the top gives the engines' clock pins no hold uncertainty for it (`runs/flat-timing.rst`).
- Scan distance at the placement stage: 3.07% of placed HPWL against 3%. On the routed levels it reads 2.51% of signal wire (`make check-targets-final`), which also fails the VDD split: 3.025% at 1.25 times peak against 3%.
- Hold cells: the top now takes 12,514 in its tree and global-route stages (14,167 before). Most sit on scan inputs where a chain crosses between clock-gate branches (`runs/hold.rst`).
- The engine's hold is +2.9 ps, below the 4 to 6 ps that flat timing of a chip can read worse than a block alone.
- Hand-off: the Liberty views carry VDD and VSS as plain pins, and the kit's SRAM has no layout, so its cell in the GDS is empty (`runs/handoff.rst`). The hand-off views and tables under `doc/tables` come from the earlier run.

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
| `doc/` | specification, interface, scan description, integration notes and design review; `doc/tables/` holds tables generated from a routed run |
| `runs/` | run table, run records and pictures |
| `tests/cases/` | generated test inputs |

## Tools

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`. Nothing is copied from the kit; `build/` holds run-time copies.

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 4 min 3 s on a clean clone with an empty HOME at commit `9ef0873`.

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. From a clean clone at commit `eb286cd` it took 4 h 36 min with `make -j 3 signoff SIGNOFF_CORES=14` (`runs/top-route.rst`). This session's figures come from a build that reused the rebuild's synthesis: the top's global route took 81 min and its detailed route 1 h 36 min at twelve threads, and the sign-off runs and own checks were run one target at a time (`runs/top-signoff.rst`).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- `make handoff-readback`: reads each level's LEF and Liberty back in OpenROAD at every corner (the engine's linked by the top's netlist) and each GDS in KLayout, and prints cells, pins, arcs and layers; the clean rebuild's views are recorded in `runs/handoff.rst`.
- `make scan-table` and `make integration-tables`: write the chain table of `doc/scan.rst` and the outline, pin, supply, clock and sign-off tables of `doc/integration.rst` into `doc/tables/` from the routed databases named by `ROUTED_ENGINE` and `ROUTED_TOP` (and the sign-off reports and clock report), naming the run given in `RUN_NAME`.
- `make scan-enable-delay`: times the `scan_en` tree flat from its pin to every SE pin of the chip on the routed netlists and parasitics; 4,574.6 ps at SS on the clean rebuild (`doc/scan.rst`).
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` and `scan-check-final` (chain balance, scan wirelength, shift simulation through every chain), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
