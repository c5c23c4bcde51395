# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level of the third release run's database with the ECO stage of commit `277e6fe` (signed off, `runs/release-1.0.rst`) and the routed engine of the third release run (byte for byte the picture of the first run's): engines and SRAMs in blue, the spine's and the lanes' cells between them, the L2 bus columns as pale bands.

**Status: the current RTL is not signed off, and Release 1.0 is not made.** The RTL changed after its freeze at commit `55f2b6a` (MBIST results held through a core reset, see RTL freeze), and no layout of it has been signed off yet. The figures below are of the last signed-off layout, made from the RTL before that change. The engine of the third clean `make signoff` (commit `a8e168b`) and the top of that run's routed database, taken through the ECO stage of commit `277e6fe` by `make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release` in a copy of its build folder, gave SIGNOFF PASS at both levels (engine 30 checks, top 30 checks, record 19 of 19 each; `runs/release-1.0.rst`, The ECO stage mended on the third run's layout). Release 1.0 needs a clean `make signoff` of one commit, which has not been made with this ECO stage: the fourth clean run (commit `771dcf0`) was stopped in the top's detailed route, and it showed that the top's scan stage does not repeat exactly. The engine is 87.696 x 140.400 um (12,312.5 um2 against the 12,400 um2 goal), 46.9% routed, setup +46.1 ps, hold +2.9 ps; the top is 207.792 x 615.600 um (127,917 um2 against 130,000), setup +14.5 ps, hold +7.1 ps. The RTL is frozen at commit `e503a2a` (see below).

## Release 1.0

Not made. No clean `make signoff` of one commit has signed off both levels. The latest completed clean run is of commit `a8e168b` (from 18:10:42 UTC on 2026-12-25, `runs/release-1.0.rst`, Third run): engine SIGNOFF PASS, top SIGNOFF FAIL on three misses of its ECO stage. That stage was mended (`93316a4`, `771dcf0`, `277e6fe`) and run on the third run's routed top in a copy of its build folder, from 05:29 UTC on 2026-12-26 at commit `277e6fe` (sign-off with the pending list of `65e773e`):

| level | verdict | open, with figure and cause |
|---|---|---|
| `dve_engine` | SIGNOFF PASS, 30 checks (release bars) | none |
| `dve` | SIGNOFF PASS, 30 checks (release bars) | none in sign-off; the layout is not from a clean run of one commit |

The own checks of that build: see Targets and results. The fourth clean run (commit `771dcf0`) was stopped in the top's detailed route.

## Targets and results

Figures are from the signed-off build: the third release run at commit `a8e168b` for the engine and for the top up to its detailed route, and that run's routed top taken through the ECO stage of `277e6fe` (`runs/release-1.0.rst`, The ECO stage mended on the third run's layout); the first release run at commit `a015ed9` and the earlier top build of flow commit `d27015e` (`runs/top-grid-edge.rst`, `runs/signoff.csv`) where marked. Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps; the engines' clock pins take 54 and 18 ps at the top, for the derate that their views leave out. Every timing figure rests on the SRAM's typical-only view, and every power and IR figure on the estimated 2.0 mW a macro, so both are estimates.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +46.1 ps (every mode, SS); top +14.5 ps at SS in every mode, at the output `scan_out[4]` (the third run's ECO stage had put -96.9 ps on `scan_in[19]`; mended) | met |
| hold | no violation | engine +2.9 ps; top +7.1 ps at FF in every mode (the third run's -5.0 ps on a scan hop mended); output hold +34.6 ps | met |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | 287 uncontended quads written in full over the eleven bench runs, 544 samples at t+6 and 498 at t+7, none later (bench at both levels, commit `e7b47eb`); none later than t+7 in gatesim on the clean rebuild's synthesized and routed netlists (commit `eb286cd`); a write one edge late fails 9 of the 11 runs and stands as a planted fault of the engine's sign-off (`runs/write-edge.rst`) | met (bench) |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 synthesized cells at LANES = 2 (12,337 at LANES = 1); 23,637 routed cells | synthesized count under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 29,195 synthesized cells (45 scan ports); 50,735 routed cells in the signed-off build, 85.6% of the spine's rows; with the engines 239,831 cells against the statement's about 191,000, 13,932 of the top's being hold cells (`runs/scan-branch.rst`) | met (synthesized) |
| outline | engine at most 12,400 um2, top at most 130,000 um2 | engine 12,312.5 um2, top 127,916.8 um2 (sign-off goals passed at both levels) | met |
| engine utilization | 46% | 46.9% routed (47.1% in the `bbb66ca` run) | met |
| SLVT share | at most 32% of cells | 0.0% at both levels (`make check-targets`) | met |
| channels between engines | at most 12 um | 11.856 um | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7; grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.291% (VDD) and 0.310% (VSS) at its M6 pins; top fed at its bumps VDD 1.743% (12.2 mV), VSS 1.351% (9.5 mV); split at 1.25 times peak 2.543% (VDD) and 2.077% (VSS) (`make check-targets-final` on the signed-off build) | met |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); scan distance 2.53% of the routed signal wire; 3.09% of placed HPWL at the placement stage (listed); shift simulation through the routed netlists of both levels, 45 chains, no error (`make scan-check-final`) | met on routed wire |
| MBIST through the TAP | March C-, first failing address per macro | gatesim 22 of 22 on the routed netlist at both levels, with and without an injected fault | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20, engine 29 of 30 and 20 of 20 (`runs/mutants.rst`, again at both sign-offs) | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7% | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (30 checks, release bars) and top SIGNOFF PASS (30 checks, release bars) on the build above; no clean run of one commit has given both (`runs/release-1.0.rst`) | met on one build; Release 1.0 not made |

## Open items

Recorded sign-off figures (`runs/signoff.csv`): the top's of commit `a9f16c4` (layout of flow commit `d27015e`), the engine's of `0cd6206`; the signed-off build above passed the record check at both levels (19 of 19 each), so the file was not renewed.

- Release 1.0: not made. Four clean `make signoff` runs were started (`runs/release-1.0.rst`): `a015ed9` failed the top on two port paths (fixed from `8d614d6`); `bbb66ca` stopped at the top's global route (`GRT-0232`; the cause was taken back at `a8e168b`); `a8e168b` failed the top on three misses that its ECO stage made (setup -96.9 ps through two delay cells; hold -5.0 ps on a scan hop whose net the stage's design repair had split while it kept timing the net by its old wire; two slew pins); `771dcf0` was stopped in the top's detailed route. The ECO stage was mended (`93316a4`: changed nets timed by their placement estimate; `771dcf0`: slow buffers widened; `277e6fe`: long new nets repaired again with a 100 um longest wire), and with it the third run's routed top signs off. A clean run of the final commit (about 5 h 50 min) is still to be made.
- Repeatability: the top's scan stage wrote one flop in another orientation in the fourth run than in the third from the same placement (its repair, detailed placement and mirroring share one session, as the tree stage's did before `8d614d6`), so clean runs part from there (`runs/repeat.rst`).
- Hold cells and the top's density: the top takes 13,932 hold cells at global route (9,882 on scan hops between clock-gate branches) in a spine whose rows stand at 85.6%. Ordering the chains with a 2 um cost on links between branches gave 10,271 hold cells and 46,993 cells at global route, for scan distance at about 2.86% of routed wire; tried to global route only, not in the flow (`runs/scan-branch.rst`).
- Scan distance at the placement stage: 3.09% of placed HPWL against 3%. On the routed levels it reads 2.53% of signal wire, and `make check-targets-final` passes.
- The engine's hold is +2.9 ps at sign-off, below the 4 to 6 ps that flat timing of a chip can read worse than a block alone; flat timing of the signed-off build passes every mode and corner (`make flat-timing`).
- Hand-off: the Liberty views carry VDD and VSS as plain pins, and the kit's SRAM has no layout, so its cell in the GDS is empty (`runs/handoff.rst`). The signed-off build's views of both levels were collected by `make handoff` and read back by `make handoff-readback`, SDC files included; no read failed. In the build of `d27015e`, the third release run and the signed-off build the top's slow Liberty reads a minimum `clk` insertion rise (303.9, 303.7 and 303.8 ps) above its maximum (233.7, 234.7 and 234.6 ps), which no measured latency bears out; in the first release run it read 205.4 to 235.5 ps. How write_timing_model chooses these was not traced. In scan shift a chip-level STA with the hand-off SDC leaves the registers behind clock gates untimed (OpenSTA passes no edge through a gate whose enable is held at 1); sign-off times them. The tables under `doc/tables` come from the signed-off build.

## RTL freeze

The RTL was frozen at commit `e503a2a` (45 scan ports). One change has been made since, at `55f2b6a`, for a report that a core reset made MBIST_STATUS read an engine as done with no failure: the engine's BIST results now change only at the edge that sets its done bit and are held through a start and a core reset, and the BIST start mask reaches the engines through one more flop, because `trst_n` can clear it while the start toggle crosses. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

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

The project needs the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3, GNU make and the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`. Nothing is copied from the kit; `build/` holds run-time copies.

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through its scan stage with the floorplan check and the chain checks (balance and a shift simulation through every engine chain, `make ci-chains`), the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 5 min 28 s on a clean clone with an empty HOME at commit `27bb072` (7 min 9 s at `d3e1a07`, beside a detailed route at twelve threads).

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. From a clean clone at commit `a015ed9` with an empty build folder, `make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release` took 5 h 33 min: layout 4 h 40 min (the top's detailed route 1 h 39 min and its ECO 1 h 33 min at twelve threads), the two sign-off runs 35 min, the own checks 17 min (`runs/release-1.0.rst`).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- `make handoff-readback`: reads each level's LEF and Liberty back in OpenROAD at every corner (the engine's linked by the top's netlist), each mode's SDC on the level's hand-off netlist and SPEF at SS (no message, the mode's clocks and case values, no unconstrained endpoint outside scan shift, and the worst setup slack), and each GDS in KLayout, and prints cells, pins, arcs, layers and slack (`runs/handoff.rst`).
- `make scan-table` and `make integration-tables`: write the chain table of `doc/scan.rst` and the outline, pin, supply, clock and sign-off tables of `doc/integration.rst` into `doc/tables/` from the routed databases named by `ROUTED_ENGINE` and `ROUTED_TOP` (and the sign-off reports and clock report), naming the run given in `RUN_NAME`.
- `make scan-enable-delay`: times the `scan_en` tree flat from its pin to every SE pin of the chip on the routed netlists and parasitics; 4,319.5 ps at SS (2,754.6 ps at FF) on the first release run of `a015ed9` (`doc/scan.rst`).
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` (chain balance and shift simulation through every chain of the scan databases), `make scan-distance` (scan wirelength of the placed chains), `make scan-check-final` (shift simulation through the routed netlists), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
