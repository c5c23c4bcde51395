# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level and the routed engine (top flow at commit `d27015e`, `runs/top-grid-edge.rst`; engine flow at `80fb2a3`, `runs/engine-route.rst`): engines and SRAMs in blue, the spine's and the lanes' cells between them, the L2 bus columns as pale bands.

**Status: not signed off as a release.** Both levels pass sign-off, each in its own build; no clean `make signoff` from one checkout, and so no Release 1.0, has been run at the commit that brings them together. The engine: SIGNOFF PASS at its 46% outline, run at commit `0cd6206` (29 checks passed; frozen, antenna, rebuilt, levels and record not applicable) on the engine routed at `80fb2a3` (87.696 x 140.400 um, 12,312.5 um2 against the 12,400 um2 goal, 46.9% routed, setup +46.1 ps, hold +2.9 ps; `runs/engine-route.rst`, `runs/top-pins.rst`); built again at `d15e63c`, its grid stage wrote the same database byte for byte and its GDS, netlist, LEF and views are unchanged. The top (207.792 x 615.600 um, 127,917 um2 against 130,000): built again from its grid stage with the flow of commit `d27015e`, which leaves out the core grid's V7 arrays inside the engines' grid, repeats a far clock-leaf copy and widens the ECO's weak buffers, it gives SIGNOFF PASS with 29 checks passed, recorded at commit `a9f16c4` (`runs/top-grid-edge.rst`, `runs/signoff.csv`): setup +41.6 ps at SS in every mode, output setup +7.1 ps, hold +3.3 ps at FF, `clk` port skew 53.7 ps against 56.1, no slew pin over 320 ps (worst 273.7 ps), static IR VDD 1.76% and VSS 1.35% against 2.0%, DRC, LVS, routing, parasitics, gatesim and the grid. The RTL is frozen at commit `e503a2a` (see below).

## Targets and results

Figures are from the sign-off runs of the top built at commit `d27015e` (`runs/top-grid-edge.rst`) and of the engine (`runs/engine-route.rst`, run again at `0cd6206`), and from `runs/signoff.csv`. Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps; the engines' clock pins take 54 and 18 ps at the top, for the derate that their views leave out. Every timing figure rests on the SRAM's typical-only view, and every power and IR figure on the estimated 2.0 mW a macro, so both are estimates.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +46.1 ps (every mode, SS); top +41.6 ps (every mode, SS), output setup +7.1 ps | met |
| hold | no violation | engine +2.9 ps; top +3.3 ps (every mode, FF); flat timing of the chip passes in every mode and corner (setup +10.9 ps, hold +3.6 ps, `runs/flat-timing.rst`) | met |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | 287 uncontended quads written in full over the eleven bench runs, 544 samples at t+6 and 498 at t+7, none later (bench at both levels, commit `e7b47eb`); none later than t+7 in gatesim on the clean rebuild's synthesized and routed netlists (commit `eb286cd`); a write one edge late fails 9 of the 11 runs and stands as a planted fault of the engine's sign-off (`runs/write-edge.rst`) | met (bench) |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 synthesized cells at LANES = 2 (12,337 at LANES = 1); 23,637 routed cells | synthesized count under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 29,195 synthesized cells (45 scan ports); 50,743 routed cells, 85.6% of the spine's rows | met |
| outline | engine at most 12,400 um2, top at most 130,000 um2 | engine 12,312.5 um2, top 127,916.8 um2 (sign-off goals passed at both levels) | met |
| engine utilization | 46% | 46.9% routed | met |
| SLVT share | at most 32% of cells | 0.0% at both levels (`make check-targets`) | met |
| channels between engines | at most 12 um | 11.856 um | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7; grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.291% (VDD) and 0.310% (VSS) at its M6 pins; top fed at its bumps VDD 1.76% (12.3 mV), VSS 1.35% (9.44 mV) at sign-off; split at 1.25 times peak 2.561% (VDD) and 2.073% (VSS) (`make check-targets-final`) | met |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); scan distance 2.53% of the routed signal wire; 3.09% of placed HPWL at the placement stage (listed); shift simulation through the routed netlists of both levels, 45 chains, no error (`make scan-check-final`) | met on routed wire |
| MBIST through the TAP | March C-, first failing address per macro | gatesim 22 of 22 on the routed netlist at both levels, with and without an injected fault | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20, engine 29 of 30 and 20 of 20 (`runs/mutants.rst`, again at both sign-offs) | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7% | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (29 checks, at `0cd6206`); top SIGNOFF PASS (29 checks, recorded at `a9f16c4`, layout of `d27015e`); no clean run of both from one checkout | met at each level; no release run |

## Open items

Recorded sign-off of the top at commit `a9f16c4` (layout of flow commit `d27015e`): SIGNOFF PASS with 29 checks passed; figures in `runs/signoff.csv`. The engine's recorded sign-off is that of `0cd6206`, on files that are byte for byte those built again at `d15e63c` (no engine input changed after it).

- Release 1.0: not made. It needs one `make signoff` from a clean checkout with an empty build folder, giving SIGNOFF PASS at both levels, and then `signoff run --release` at each level. The passes above come from builds that reused earlier stages (`runs/top-grid-edge.rst`).
- Scan distance at the placement stage: 3.09% of placed HPWL against 3%. On the routed levels it reads 2.53% of signal wire, and `make check-targets-final` passes.
- Hold cells: the top takes 13,980 (12,205 in its tree stage, 1,773 more at global route), 10,722 of them on scan inputs (`runs/top-grid-edge.rst`). In the run at `0cd6206` the tree stage's hold repair put two delay cells on `l2w_in_valid` where one was enough, and global route's setup repair took them out again (`runs/top-pins.rst`).
- The engine's hold is +2.9 ps, below the 4 to 6 ps that flat timing of a chip can read worse than a block alone.
- Hand-off: the Liberty views carry VDD and VSS as plain pins, and the kit's SRAM has no layout, so its cell in the GDS is empty (`runs/handoff.rst`). The views of the top built at `d27015e` and of the engine were collected by `make handoff-dve_engine handoff-dve` and read back by `make handoff-readback`; the top's slow Liberty reads a minimum `clk` insertion rise (303.9 ps) above its maximum (233.7 ps), not traced; the SDC files are not read back. The tables under `doc/tables` come from that run.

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

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 3 min 35 s on a clean clone with an empty HOME at commit `994e833`.

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. From a clean clone at commit `eb286cd` it took 4 h 36 min with `make -j 3 signoff SIGNOFF_CORES=14` (`runs/top-route.rst`). The top's figures above come from a build that reused the engine's routed files and the top's floorplan and rebuilt the top from its grid stage: detailed route took 1 h 31 min and the ECO round 1 h 19 min at twelve threads, and the sign-off runs and own checks were run one target at a time (`runs/top-grid-edge.rst`).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- `make handoff-readback`: reads each level's LEF and Liberty back in OpenROAD at every corner (the engine's linked by the top's netlist), each mode's SDC on the level's hand-off netlist and SPEF at SS (no message, the mode's clocks and case values, no unconstrained endpoint outside scan shift, and the worst setup slack), and each GDS in KLayout, and prints cells, pins, arcs, layers and slack (`runs/handoff.rst`).
- `make scan-table` and `make integration-tables`: write the chain table of `doc/scan.rst` and the outline, pin, supply, clock and sign-off tables of `doc/integration.rst` into `doc/tables/` from the routed databases named by `ROUTED_ENGINE` and `ROUTED_TOP` (and the sign-off reports and clock report), naming the run given in `RUN_NAME`.
- `make scan-enable-delay`: times the `scan_en` tree flat from its pin to every SE pin of the chip on the routed netlists and parasitics; 4,574.6 ps at SS on the clean rebuild (`doc/scan.rst`).
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` and `scan-check-final` (chain balance, scan wirelength, shift simulation through every chain), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
