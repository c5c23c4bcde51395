# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level of the clean rebuild at commit `eb286cd` (engines as blue abstracts, the spine's cells between the columns, the L2 bus columns as pale bands; `runs/top-signoff.rst`) and the routed engine at its 46% outline (this session's run at commit `80fb2a3`, `runs/engine-route.rst`): the eight SRAMs in blue in two banks, the lanes' cells in the channel between them, and the L2 bus band in the strip towards the spine.

**Status: not signed off.** The engine is signed off at its 46% outline: SIGNOFF PASS with 29 checks (`signoff run signoff/dve_engine.toml --record` on the engine of the run at commit `80fb2a3`; 87.696 x 140.400 um, 12,312.5 um2 against the 12,400 um2 goal, 46.9% routed, setup +46.1 ps, hold +2.9 ps; `runs/engine-route.rst`, `runs/signoff.csv`). The top is being built again on the wider engines with this session's fixes (207.792 x 615.600 um, 127,917 um2 against 130,000); its last recorded sign-off is the clean rebuild's at commit `eb286cd`, SIGNOFF OPEN with 25 checks passed and the misses listed in `signoff/pending` (`runs/top-signoff.rst`). The RTL is frozen at commit `e503a2a` (see below).

## Targets and results

Engine figures are from this session's run (commit `80fb2a3`, `runs/engine-route.rst`); the top's from the clean rebuild at commit `eb286cd` (`runs/top-signoff.rst`) until its new run lands. Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +46.1 ps at sign-off (every mode, SS); top -88.6 ps at sign-off (rebuild: `shd_ready` to the drain clock gates' enables), `scan_out[16]` -53.7 ps | engine met; top missed, listed |
| hold | no violation | engine +2.9 ps at sign-off (FF, every mode); top +1.6 ps at FF (rebuild) | met |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | 287 uncontended quads written in full over the eleven bench runs, 544 samples at t+6 and 498 at t+7, none later (bench at both levels, commit `e7b47eb`); none later than t+7 in gatesim on the clean rebuild's synthesized and routed netlists of both levels (commit `eb286cd`); a write one edge late fails 9 of the 11 runs and stands as a planted fault of the engine's sign-off (`runs/write-edge.rst`) | met (bench) |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 synthesized cells at LANES = 2 (12,337 at LANES = 1); 23,637 routed cells after scan, tree and repair | synthesized count under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 29,195 synthesized cells (45 scan ports); 51,255 routed cells in the rebuild | met |
| outline | engine at most 12,400 um2, top at most 130,000 um2 | engine 87.696 x 140.400 um, 12,312.5 um2 (sign-off goal passed); top 207.792 x 615.600 um, 127,917 um2 (floorplan of the run in progress) | engine met |
| SLVT share | at most 32% of cells | engine 0.0%, top 0.1% (58 cells), chip 0.0% (`make check-targets-final`, rebuild) | met |
| engine utilization | 46% | 46.9% routed (sign-off figure of the run at commit `80fb2a3`) | met |
| channels between engines | at most 12 um | 11.856 um (`make check-targets`) | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7 (`make check-targets-final`, rebuild); grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.309% at sign-off (fed at its M6 pins); top fed at the bumps from this session on: 2.21% VDD and 9.44% VSS on the rebuild's layout, 1.48% and 1.90% on that layout with the flow's new 0.9 um engine halo (`runs/ir-trial.rst`) | engine met; top open |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); placement-stage scan distance 3.10% of placed HPWL (this run, listed); 2.58% of the routed signal wire in the rebuild; shift simulation through the rebuild's routed netlists with no error | met on routed wire (rebuild) |
| MBIST through the TAP | March C-, first failing address per macro | gatesim 22 of 22 on the routed netlist at both levels, with and without an injected fault | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20, engine 29 of 30 and 20 of 20 (`runs/mutants.rst`; the engine's again at sign-off of this run) | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7% at sign-off; in CI at both levels | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (29 checks); top SIGNOFF OPEN in the rebuild | not signed off |

## Open items

- The top's new run (wider engines, VSS vias at the engines' halo, bump feeding, `shd_ready` guards, port-register balance, `tck` leaves, scan ports beside their engines, slew margin on global routes) is routing; its figures replace the rebuild's when it lands.
- At global route that run read -10.8 ps of setup on `rast_valid` into the input clock gate's enables (its clone is clocked about 200 ps ahead of the port's reference), the structure that `shd_ready` had: gates high in the tree with their enables from a port. The `shd_ready` paths passed once their registers took their hold delay at their own D pins (`flow/clock_top.tcl`). The input gates need the same thought: a later clock for the gate, beside its registers.
- Hold cells: the engine took 5,365 (22.7% of its cells), 2,399 of them on scan inputs where a chain crosses between clock-gate branches (`runs/hold.rst`, `make hold-report`). A 1 um penalty on branch changes in the chain order saved a fifth of them for 11% more scan wire (`runs/scan.rst`); it is not in the flow.
- The engine's hold at FF is +2.9 ps, below the 4 to 6 ps that flat timing of a chip can read worse than a block alone.
- The ECO stage (`flow/eco.tcl`) routes the whole level again from its guides, since wires read back from a routed database stop the router's third iteration with DRT-1231 on scan enable pins, also with nothing changed. On a copy of the rebuild's engine it added 9 hold buffers and routed clean in 27 min at six threads (`runs/eco.rst`). It has not run on the top, and is off for both levels (`TOP_ECO`, `ENGINE_ECO`).
- The top grid: with the 0.9 um halo the rebuild's layout read VSS 1.90% fed at the bumps, 0.1 point inside the limit before the bus keep-outs; halving the M8 pitch read 1.43% (`runs/ir-trial.rst`) and goes into the next run.
- Stages repeat exactly at a pinned thread count: the engine's tree and global-route stages run twice on the same database gave the same summaries and byte-identical reports (`runs/repeat.rst`).
- Hand-off: the views of the clean rebuild were read back (`runs/handoff.rst`); the Liberty files carry VDD and VSS as plain pins, and the fakeram SRAM has no layout in the kit, so its cell in the GDS is empty.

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

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 9 min 25 s on a clean clone with an empty HOME at commit `0078b16`, beside a detailed route at twelve threads.

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. From a clean clone at commit `eb286cd` it took 4 h 36 min with `make -j 3 signoff SIGNOFF_CORES=14` (`runs/top-route.rst`).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- `make handoff-readback`: reads each level's LEF and Liberty back in OpenROAD at every corner (the engine's linked by the top's netlist) and each GDS in KLayout, and prints cells, pins, arcs and layers; the clean rebuild's views are recorded in `runs/handoff.rst`.
- `make scan-table` and `make integration-tables`: write the chain table of `doc/scan.rst` and the outline, pin, supply, clock and sign-off tables of `doc/integration.rst` into `doc/tables/` from the routed databases named by `ROUTED_ENGINE` and `ROUTED_TOP` (and the sign-off reports and clock report), naming the run given in `RUN_NAME`.
- `make scan-enable-delay`: times the `scan_en` tree flat from its pin to every SE pin of the chip on the routed netlists and parasitics; 4,574.6 ps at SS on the clean rebuild (`doc/scan.rst`).
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` and `scan-check-final` (chain balance, scan wirelength, shift simulation through every chain), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
