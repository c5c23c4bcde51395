# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level and engine of the sixth release run (commit `2aa721a`, `runs/release-1.0.rst`): engines and SRAMs in blue, the spine's and the lanes' cells between them, the L2 bus columns as pale bands.

**Status: Release 1.0 is made.** The sixth clean `make signoff` (commit `2aa721a`, from 21:01:53 UTC on 2026-12-26 in an empty build folder; `runs/release-1.0.rst`, Sixth run) gives SIGNOFF PASS at both levels with the release bars, in all four modes, on the RTL changed after its freeze at commit `55f2b6a`. Its sign-off pass ran at commit `e83c0d7`, whose stage inputs and bench are those of `2aa721a`. The engine is 88.128 x 140.400 um (12,373.2 um2 against the 12,400 um2 goal), 47.3% routed, setup +75.9 ps, hold +6.5 ps; the top is 208.656 x 615.600 um (128,448.6 um2 against 130,000), setup +13.1 ps, hold +4.3 ps. The hand-off views of both levels were collected from that build and read back, and the tables under `doc/tables` come from it.

## Release 1.0

Made from the sixth release run, commit `2aa721a` (`make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release`; layout about 4 h 10 min, of which the top's detailed route 1 h 12 min and its ECO stage's detailed route 1 h 28 min at twelve threads; sign-off and own checks 59 min). Its summary reads `make signoff: OPEN, not signed off`, because the own check `scan-distance` is open (see Open items); every other own check passes.

| level | verdict | figures |
|---|---|---|
| `dve_engine` | SIGNOFF PASS, 30 checks (release bars), record 19 of 19 | setup +75.9 ps at SS, hold +6.5 ps at FF, IR 0.310%, 24,854 cells, 24.16 mW (estimate) |
| `dve` | SIGNOFF PASS, 30 checks (release bars), record 19 of 19 | setup +13.1 ps at SS, hold +4.3 ps at FF, `clk` port skew 44.4 ps (limit 56.1), clock pin slew at most 29.1 ps, IR 1.822%, 50,792 cells, 207.5 mW (estimate) |

Three changes made it, each for a miss of the fifth run (commit `e03261f`): the grid stage removes the core grid's stack where its V6 landing lay half on the end of an engine's M7 strap (40 markers of M7.AUX.3), the clock plan moves a register that the tree builder hung on a net driving tree buffers (63.7 ps of clock slew at TT), and the top's record of excepted endpoints was renewed with `signoff run --only exceptions --record` (`40e86ef`, `2aa721a`). The views handed off are in `build/handoff/LEVEL/` after `make handoff`, read back by `make handoff-readback` (`runs/handoff.rst`).

## Targets and results

Figures are from the sixth release run, commit `2aa721a` with its sign-off pass at `e83c0d7` (`runs/release-1.0.rst`, Sixth run). Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps; the engines' clock pins take 54 and 18 ps at the top, for the derate that their views leave out. Every timing figure rests on the SRAM's typical-only view, and every power and IR figure on the estimated 2.0 mW a macro, so both are estimates.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +75.9 ps (every mode, SS); top +13.1 ps at SS in every mode (output `scan_out[28]` from engine e3's `scan_out[0]`), +26.7 ps inside (`scan_in[2]` into engine w0); flat timing of the chip +16.2 ps | met |
| hold | no violation | engine +6.5 ps; top +4.3 ps at FF in every mode (queue 3 into engine w3's `quad_data[108]`); flat timing +5.8 ps at the fast corner; output hold +38.0 ps | met |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | 287 uncontended quads written in full over the eleven bench runs, 544 samples at t+6 and 498 at t+7, none later (bench at both levels, commit `e7b47eb`); none later than t+7 in gatesim on the clean rebuild's synthesized and routed netlists (commit `eb286cd`); a write one edge late fails 9 of the 11 runs and stands as a planted fault of the engine's sign-off (`runs/write-edge.rst`) | met (bench) |
| engine size | about 22,000 instances, ceiling 44,000 | 16,512 synthesized cells at LANES = 2; 24,854 routed cells | synthesized count under the estimate by 25% |
| top size | ceiling 30,000 synthesized cells | 29,198 synthesized cells (45 scan ports); 50,792 routed cells, 85.6% of the spine's rows; with the engines 249,624 cells against the statement's about 191,000, the top's hold cells among them (`runs/scan-branch.rst`) | met (synthesized) |
| outline | engine at most 12,400 um2, top at most 130,000 um2 | engine 12,373.2 um2, top 128,448.6 um2 (sign-off goals passed at both levels) | met |
| engine utilization | 46% | 47.3% routed (within the own check's 2 points) | met |
| SLVT share | at most 32% of cells | 0.0% at both levels (16 SLVT cells in the top, from the ECO's VT swaps) | met |
| channels between engines | at most 12 um | 11.856 um | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7; grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.287% (VDD) and 0.310% (VSS) at its M6 pins; top fed at its bumps VDD 1.822% (12.8 mV), VSS 1.615% (11.3 mV); split at 1.25 times peak 2.645% (VDD) and 2.405% (VSS) (`make check-targets-final`) | met |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); scan distance 2.50% of the routed signal wire; 3.08% of placed HPWL at the placement stage (listed under `scan-distance`); shift simulation through the scan and the routed netlists of both levels, 45 chains, no error (`make scan-check`, `make scan-check-final`) | met on routed wire |
| MBIST through the TAP | March C-, first failing address per macro | gatesim on the routed netlists: engine 22 of 22, top 24 of 24, with and without injected faults, and with a core reset timed against an MBIST_STATUS capture (`mbist_reset_capture`) | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20, engine 29 of 30 and 20 of 20; the engine's survivor is listed under Open items (`runs/mutants.rst`); the same in CI at `29c89f6`, with the bench additions of `runs/bench-faults.rst` | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7%, the same in CI at `29c89f6` | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine and top SIGNOFF PASS, 30 checks each, release bars, all four modes; `clk` port skew 44.4 ps against 56.1 ps, clock pin slew at most 29.1 ps against 60 ps | met |

## Open items

Recorded sign-off figures (`runs/signoff.csv`): the engine's of the fifth release run (renewed by `signoff run --record` at `57cb71e`; the sixth run's engine gives the same figures), the top's of commit `a9f16c4` (layout of flow commit `d27015e`) with the excepted endpoints renewed at `2aa721a`. Both levels of the sixth run pass the record check, 19 of 19.

- Scan distance at the placement stage: 3.08% of placed HPWL against 3% (`make scan-distance`, listed in `signoff/pending`), so `make signoff` ends OPEN. On the routed levels it reads 2.50% of signal wire, and `make check-targets-final` passes.
- Engine mutant survivor 12 (bit 71 of `l2_out_data` inverted in `rtl/eng_l2_stage.sv`): with the mutation in all eight engines, the four inversions down each column cancel at the column's end, which is where the bench sees the L2 buses. A checker bound to the engine module caught it (engine mutants 30 of 30), but sign-off's design check fails a bench that reaches inside the design, so it was taken out (`runs/mutants.rst`). Catching it needs a bench that sees one engine's L2 output.
- DRC samples windows: sign-off ran the deck on 261 of the top's 1,302 windows, and a run with another draw of 261 windows (`--seed 7`) passed too. The grid stage now stops if any V6 or V7 array lies partly on an M7 strap, the cause of the fifth run's markers.
- Repeatability: the top's scan stage wrote one flop in another orientation in the fourth run than in the third from the same placement (its repair, detailed placement and mirroring share one session, as the tree stage's did before `8d614d6`), so clean runs can part from there (`runs/repeat.rst`). The fifth and sixth runs gave the same engine figures at every stage.
- Hold cells and the instance count: the top took 13,932 hold cells at global route in the third run (9,882 on scan hops between clock-gate branches) in a spine whose rows stand at 85.6%, and the chip counts 249,624 routed cells against the statement's about 191,000. Ordering the chains with a 2 um cost on links between branches gave 10,271 hold cells and 46,993 cells at global route, for scan distance at about 2.86% of routed wire; tried to global route only, not in the flow (`runs/scan-branch.rst`).
- Hand-off views: collected by `make handoff` and read back by `make handoff-readback` on the sixth run's build, SDC files included; no read failed (`runs/handoff.rst`). The Liberty views carry VDD and VSS as plain pins, and the kit's SRAM has no layout, so its cell in the GDS is empty. The top's Liberty files read a minimum `clk` insertion rise above the maximum (275.0 against 245.1 ps at the slow corner); how write_timing_model chooses these was not traced. In scan shift a chip-level STA with the hand-off SDC leaves the registers behind clock gates untimed (OpenSTA passes no edge through a gate whose enable is held at 1); sign-off times them.
- Bench: three one-line faults that no CI test saw (a BIST start leaving `bist_done` set, a drain merge node moving its grant to an idle input, and a lane select that only one-lane engines show) are now caught, each a `[[fault]]` of sign-off, and `make bench-lanes1` runs the bench with one-lane engines (`runs/bench-faults.rst`). The bench as changed at `29c89f6` has run on the RTL only, not yet in gatesim on the synthesized and routed netlists, which need a full build. Weaknesses listed there and not fixed: with two lanes every write is held to t+7, though each lane's first sample is written at t+6; the lone tile end's latency bound is 16 edges against t+8 to t+11; the bench prints at most 30 failure messages; and the one-lane runs include none of the four-tile patterns that would show the one-lane rate.
- Earlier runs: five clean `make signoff` runs before the sixth did not give Release 1.0 (`runs/release-1.0.rst`).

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

It runs the sign-off bench, mutants and coverage at both levels, the bench with one-lane engines (`make bench-lanes1`), the engine flow through its scan stage with the floorplan check and the chain checks (balance and a shift simulation through every engine chain, `make ci-chains`), the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, these four parts side by side, and then sign-off's faults check at both levels (`make ci-faults`), which plants each `[[fault]]` in a copy of the project. CI took 8 min 50 s on a clean clone with an empty HOME at commit `29c89f6`.

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. From a clean clone at commit `a015ed9` with an empty build folder, `make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release` took 5 h 33 min: layout 4 h 40 min (the top's detailed route 1 h 39 min and its ECO 1 h 33 min at twelve threads), the two sign-off runs 35 min, the own checks 17 min (`runs/release-1.0.rst`).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- `make handoff-readback`: reads each level's LEF and Liberty back in OpenROAD at every corner (the engine's linked by the top's netlist), each mode's SDC on the level's hand-off netlist and SPEF at SS (no message, the mode's clocks and case values, no unconstrained endpoint outside scan shift, and the worst setup slack), and each GDS in KLayout, and prints cells, pins, arcs, layers and slack (`runs/handoff.rst`).
- `make scan-table` and `make integration-tables`: write the chain table of `doc/scan.rst` and the outline, pin, supply, clock and sign-off tables of `doc/integration.rst` into `doc/tables/` from the routed databases named by `ROUTED_ENGINE` and `ROUTED_TOP` (and the sign-off reports and clock report), naming the run given in `RUN_NAME`.
- `make scan-enable-delay`: times the `scan_en` tree flat from its pin to every SE pin of the chip on the routed netlists and parasitics; 4,319.5 ps at SS (2,754.6 ps at FF) on the first release run of `a015ed9` (`doc/scan.rst`).
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` (chain balance and shift simulation through every chain of the scan databases), `make scan-distance` (scan wirelength of the placed chains), `make scan-check-final` (shift simulation through the routed netlists), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make bench-lanes1` (the bench's runs test=workload, test=distance and test=mbist with the engines at `LANES` = 1), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
