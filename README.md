# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level and engine of the fifth release run (commit `e03261f`, `runs/release-1.0.rst`): engines and SRAMs in blue, the spine's and the lanes' cells between them, the L2 bus columns as pale bands.

**Status: the current RTL is not signed off, and Release 1.0 is not made.** The RTL changed after its freeze at commit `55f2b6a` (MBIST results held through a core reset, see RTL freeze). The fifth clean `make signoff` (commit `e03261f`, the first of that RTL; `runs/release-1.0.rst`, Fifth run) gave the engine SIGNOFF PASS and the top SIGNOFF FAIL on three checks: DRC (40 markers of the rule that M7 may not bend, on steps in the power grid's M7 shapes in the channel between the second and third rows of engines), the slew of one clock pin at TT (63.7 ps against 60 ps) and its record (excepted endpoints moved by the RTL change). Every timing check of the top passes: setup +14.8 ps, hold +2.2 ps. The engine is 88.128 x 140.400 um (12,373.2 um2 against the 12,400 um2 goal), 47.3% routed, setup +75.9 ps, hold +6.5 ps; the top is 208.656 x 615.600 um (128,448.6 um2 against 130,000). The last layout that signed off both levels (the third run's routed top through the ECO stage of `277e6fe`, engine of commit `a8e168b`) is of the RTL before `55f2b6a`.

## Release 1.0

Not made. No clean `make signoff` of one commit has signed off both levels. The latest is the fifth run, of commit `e03261f` (from 15:09:44 UTC on 2026-12-26, sign-off again at commit `73299b4` from 19:35:14 after the generated bump file and the engine's record were renewed; `runs/release-1.0.rst`, Fifth run):

| level | verdict | open, with figure and cause |
|---|---|---|
| `dve_engine` | SIGNOFF PASS, 30 checks (release bars) | none |
| `dve` | SIGNOFF FAIL, 27 checks passed | drc: 40 markers of M7.AUX.3 (M7 may not bend) on the power grid's M7 shapes at y = 303 and 312 um, cause in the grid script not traced; clocks: `g_drain_half[1].u_merge.main_data[97]` CLK slew 63.7 ps at TT against 60 ps (SS and FF pass); record: 5,700 excepted endpoints against 5,668 recorded, moved by the RTL change |

Both levels gave SIGNOFF PASS with the release bars on one earlier layout, of the RTL before `55f2b6a`: the third run's routed top (commit `a8e168b`) taken through the ECO stage of `277e6fe` in a copy of its build folder (`runs/release-1.0.rst`, The ECO stage mended on the third run's layout). The hand-off views and the tables under `doc/tables` are of that build.

## Targets and results

Figures are from the fifth release run, commit `e03261f` with its sign-off at `73299b4` (`runs/release-1.0.rst`, Fifth run), the first run of the current RTL; figures of the last build that signed off both levels (RTL before `55f2b6a`) are marked "signed-off build". Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps; the engines' clock pins take 54 and 18 ps at the top, for the derate that their views leave out. Every timing figure rests on the SRAM's typical-only view, and every power and IR figure on the estimated 2.0 mW a macro, so both are estimates.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +75.9 ps (every mode, SS); top +14.8 ps at SS in every mode (queue 0's read select into engine w0's `quad_data[100]`), output setup +15.6 ps; flat timing of the chip +10.7 ps | met |
| hold | no violation | engine +6.5 ps; top +2.2 ps at FF in every mode; flat timing +4.7 ps at the fast corner; output hold +51.9 ps | met |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | 287 uncontended quads written in full over the eleven bench runs, 544 samples at t+6 and 498 at t+7, none later (bench at both levels, commit `e7b47eb`); none later than t+7 in gatesim on the clean rebuild's synthesized and routed netlists (commit `eb286cd`); a write one edge late fails 9 of the 11 runs and stands as a planted fault of the engine's sign-off (`runs/write-edge.rst`) | met (bench) |
| engine size | about 22,000 instances, ceiling 44,000 | 16,512 synthesized cells at LANES = 2; 24,854 routed cells | synthesized count under the estimate by 25% |
| top size | ceiling 30,000 synthesized cells | 29,198 synthesized cells (45 scan ports); 51,011 routed cells, 85.7% of the spine's rows; with the engines 249,843 cells against the statement's about 191,000, the top's hold cells among them (`runs/scan-branch.rst`) | met (synthesized) |
| outline | engine at most 12,400 um2, top at most 130,000 um2 | engine 12,373.2 um2, top 128,448.6 um2 (sign-off goals passed at both levels) | met |
| engine utilization | 46% | 47.3% routed (within the own check's 2 points) | met |
| SLVT share | at most 32% of cells | 0.0% at both levels (14 SLVT cells in the top, from the ECO's VT swaps) | met |
| channels between engines | at most 12 um | 11.856 um | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7; grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.287% (VDD) and 0.310% (VSS) at its M6 pins; top fed at its bumps VDD 1.814% (12.7 mV), VSS 1.600% (11.2 mV); split at 1.25 times peak 2.627% (VDD) and 2.387% (VSS) (`make check-targets-final`) | met |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); scan distance 2.50% of the routed signal wire; 3.08% of placed HPWL at the placement stage (listed under `scan-distance`); shift simulation through the scan and the routed netlists of both levels, 45 chains, no error (`make scan-check`, `make scan-check-final`) | met on routed wire |
| MBIST through the TAP | March C-, first failing address per macro | gatesim on the routed netlists: engine 22 of 22, top 24 of 24, with and without injected faults, and with a core reset timed against an MBIST_STATUS capture (`mbist_reset_capture`) | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20, engine 29 of 30 and 20 of 20 (`runs/mutants.rst`) | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7% | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (30 checks, release bars); top SIGNOFF FAIL on drc, one clock pin's slew at TT and record (27 checks pass); both passed on the signed-off build | not met for the current RTL |

## Open items

Recorded sign-off figures (`runs/signoff.csv`): the engine's of the fifth release run (renewed by `signoff run --record` at `57cb71e`), the top's of commit `a9f16c4` (layout of flow commit `d27015e`), which the fifth run's top no longer matches in its excepted endpoints.

- Top sign-off of the current RTL (fifth run, `runs/release-1.0.rst`): DRC rule M7.AUX.3 (M7 may not bend) on 40 corners of the power grid's M7 shapes in the channel between the second and third rows of engines, at the channel's two edges, where the grid script already removes one of two overlapping V7 arrays (likely a core-grid stack's M7 landing now overlapping an engine's M7 strap in part, since the engines are 0.432 um wider; not verified); the clock pin `g_drain_half[1].u_merge.main_data[97]` at 63.7 ps of slew at TT against 60 ps; the record of the top, to be renewed with `--record` once the top passes. The DRC check draws a sample of windows, so a layout that passed it (the signed-off build) may carry the same steps. Neither the grid fix nor an ECO for the clock pin was made in this session.
- Release 1.0: not made. Five clean `make signoff` runs were started (`runs/release-1.0.rst`): `a015ed9` failed the top on two port paths (fixed from `8d614d6`); `bbb66ca` stopped at the top's global route (`GRT-0232`; the cause was taken back at `a8e168b`); `a8e168b` failed the top on three misses that its ECO stage made (mended at `93316a4`, `771dcf0` and `277e6fe`, after which the third run's routed top signs off); `771dcf0` was stopped in the top's detailed route; `e03261f` (the current RTL) signed off the engine and failed the top as above. The fifth run took about 4 h 24 min to its first summary (layout 3 h 56 min, of which the top's detailed route 70 min and its ECO stage 1 h 24 min at twelve threads), and its second sign-off pass 53 min.
- Repeatability: the top's scan stage wrote one flop in another orientation in the fourth run than in the third from the same placement (its repair, detailed placement and mirroring share one session, as the tree stage's did before `8d614d6`), so clean runs part from there (`runs/repeat.rst`).
- Hold cells and the top's density: the top took 13,932 hold cells at global route in the third run (9,882 on scan hops between clock-gate branches) in a spine whose rows stand at 85.6%. Ordering the chains with a 2 um cost on links between branches gave 10,271 hold cells and 46,993 cells at global route, for scan distance at about 2.86% of routed wire; tried to global route only, not in the flow (`runs/scan-branch.rst`).
- Scan distance at the placement stage: 3.08% of placed HPWL against 3% (listed under `scan-distance`). On the routed levels it reads 2.50% of signal wire, and `make check-targets-final` passes.
- Hand-off: the views of the current RTL were not made, since its top is not signed off. The signed-off build's views of both levels were collected by `make handoff` and read back by `make handoff-readback`, SDC files included; no read failed (`runs/handoff.rst`). The Liberty views carry VDD and VSS as plain pins, and the kit's SRAM has no layout, so its cell in the GDS is empty. In the build of `d27015e`, the third release run and the signed-off build the top's slow Liberty reads a minimum `clk` insertion rise (303.9, 303.7 and 303.8 ps) above its maximum (233.7, 234.7 and 234.6 ps), which no measured latency bears out; in the first release run it read 205.4 to 235.5 ps. How write_timing_model chooses these was not traced. In scan shift a chip-level STA with the hand-off SDC leaves the registers behind clock gates untimed (OpenSTA passes no edge through a gate whose enable is held at 1); sign-off times them. The tables under `doc/tables` come from the signed-off build.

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

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through its scan stage with the floorplan check and the chain checks (balance and a shift simulation through every engine chain, `make ci-chains`), the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 4 min 26 s on a clean clone with an empty HOME at commit `cd1242c` (6 min 9 s at `a4546c3`, beside a release run's detailed route at twelve threads).

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. From a clean clone at commit `a015ed9` with an empty build folder, `make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release` took 5 h 33 min: layout 4 h 40 min (the top's detailed route 1 h 39 min and its ECO 1 h 33 min at twelve threads), the two sign-off runs 35 min, the own checks 17 min (`runs/release-1.0.rst`).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- `make handoff-readback`: reads each level's LEF and Liberty back in OpenROAD at every corner (the engine's linked by the top's netlist), each mode's SDC on the level's hand-off netlist and SPEF at SS (no message, the mode's clocks and case values, no unconstrained endpoint outside scan shift, and the worst setup slack), and each GDS in KLayout, and prints cells, pins, arcs, layers and slack (`runs/handoff.rst`).
- `make scan-table` and `make integration-tables`: write the chain table of `doc/scan.rst` and the outline, pin, supply, clock and sign-off tables of `doc/integration.rst` into `doc/tables/` from the routed databases named by `ROUTED_ENGINE` and `ROUTED_TOP` (and the sign-off reports and clock report), naming the run given in `RUN_NAME`.
- `make scan-enable-delay`: times the `scan_en` tree flat from its pin to every SE pin of the chip on the routed netlists and parasitics; 4,319.5 ps at SS (2,754.6 ps at FF) on the first release run of `a015ed9` (`doc/scan.rst`).
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` (chain balance and shift simulation through every chain of the scan databases), `make scan-distance` (scan wirelength of the placed chains), `make scan-check-final` (shift simulation through the routed netlists), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
