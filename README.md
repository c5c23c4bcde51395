# durgapur-dve

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU, built in ASAP7 at 891 MHz. It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the engine that owns its 16x16-sample tile, keeps a depth-sorted list of an opaque entry and up to four translucent layers for every sample in SRAM, and drains each finished tile one sample a cycle to shader launch. Eight hardened engines (`dve_engine`, eight 128x64 SRAMs each) stand in two columns about the spine of the top level (`dve`), which holds the input register, the per-engine quad queues, the drain tree, the configuration ring node and an IEEE 1149.1 TAP with memory BIST control.

<img src="runs/top-route.png" width="150" alt="routed top level: eight engines in two columns about the spine"> <img src="runs/engine-route.png" width="150" alt="routed engine">

The pictures are the routed top level (engines as blue abstracts, the spine's cells between the columns; `scripts/layout_image.py` on `build/dve/6_final.def` of the clean rebuild at commit `eb286cd`, `runs/top-signoff.rst`; the tan columns in the edge strips are the placement blockages over the L2 bus columns, with no cell in them) and the routed engine of its recorded run, which the rebuild drew again pixel for pixel.

**Status: not signed off.** `make signoff` has run end to end from a clean clone (commit `eb286cd`, an empty build folder, 4 h 36 min at `make -j 3 signoff SIGNOFF_CORES=14`, the top's detailed route 1 h 59 min at twelve threads; `runs/top-route.rst`, `runs/top-signoff.rst`). The engine is signed off: SIGNOFF PASS with 28 checks in that run, with the figures of its recorded run (flow at commit `b823579`; `runs/signoff.csv`, `runs/engine-route.rst`). The top has GDS and a whole sign-off run in all four modes at SS, TT and FF. The rebuild's own run judged it SIGNOFF FAIL only through three pending rows under which nothing failed any more (hold, and the grid's M6.W.2 and V6.S.1-2-3 DRC rules, which now pass) and the record of the older layout; with the rows brought up to date, `signoff run signoff/dve.toml --record` on the same files (commit `4af369b`) gave SIGNOFF OPEN with 25 checks passed (`runs/top-signoff.rst`, `runs/signoff.csv`). The make summary also failed the placement-stage scan check (3.12% of placed HPWL; 2.58% on routed wire), now listed. Open, each in `signoff/pending` with its figure: setup -88.6 ps (`shd_ready` to the drain clock gates' enables), output setup -53.7 ps (`scan_out[16]`), `clk` port skew 74.5 ps against 56.1, `tck` clock slew 180.6 ps against 60, 56 pins over the signal slew limit at SS (worst 423.3 ps), and static IR drop on VSS 9.09% against 2.0% (VDD 1.87%). DRC, LVS, hold (+1.6 ps), crossings and the rest pass. The flow at this commit also carries fixes that are not yet routed: the north and south engines' scan ports beside them, `tck` leaves split, double hold passes, clock ports clear of their neighbours, and the ECO stage's extraction in a session of its own. The RTL is frozen at commit `e503a2a` (see below).

## Targets and results

Engine figures are from its recorded run, which the clean rebuild matched; the top's from the rebuild at commit `eb286cd` (its sign-off run and own checks, `runs/top-signoff.rst`). Setup is at SS with 5% OCV and 34 ps uncertainty, hold at FF with 8 ps.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 1.122 ns | engine +44.5 ps at sign-off (func, SS); top -88.6 ps at sign-off (func, scan_capture and mbist at SS; 5 endpoints, TNS -162.2 ps, all `shd_ready` to the drain clock gates' enables), `scan_out[16]` -53.7 ps; flat timing of the chip -155.4 ps on the same gates | engine met; top missed, listed |
| hold | no violation | engine +5.3 ps at sign-off (FF, every mode); top +1.6 ps at FF; flat timing of the chip passes (+1.6 ps) | met |
| sustained throughput | at least 8.0 samples a cycle | 8.000 in `test=workload`, `round_robin`, `paired_beats`, `row_runs`, `slot_runs` (sign-off bench at both levels) | met (bench) |
| uncontended quad written by E7 | 7 cycles after the input register | 287 uncontended quads written in full over the eleven bench runs, 544 samples at t+6 and 498 at t+7, none later (bench at both levels, commit `e7b47eb`); none later than t+7 in gatesim on the clean rebuild's synthesized and routed netlists of both levels (commit `eb286cd`); a write one edge late fails 9 of the 11 runs (`runs/write-edge.rst`) | met (bench) |
| engine size | about 22,000 instances, ceiling 44,000 | 15,898 synthesized cells at LANES = 2 (12,337 at LANES = 1); 23,032 placed cells after scan, tree and repair | synthesized count under the estimate by 28% |
| top size | ceiling 30,000 synthesized cells | 29,195 synthesized cells (45 scan ports); 51,255 routed cells, 84.9% of the spine's rows; size check passed | met |
| SLVT share | at most 32% of cells | engine 0.0%, top 0.1% (58 cells), chip 0.0% (`make check-targets-final`) | met |
| engine utilization | 46% | 52.6% routed (45.0% placed, before the 4,013 scan flops and 5,018 hold buffers) | over by 6.6 points, listed |
| channels between engines | at most 12 um | 11.856 um (`make check-targets-final`) | met |
| routing layers | engine M1-M6, top up to M7, power M8-M9 | engine signal wires M2-M6, top up to M7 (`make check-targets-final`); grids on M8 and M9 | met |
| static IR drop | 3% at 1.25 times peak, split 0.4% engine and 2.0% top | engine 0.290% at sign-off; top VDD 1.87% (13.1 mV), VSS 9.09% (63.6 mV) at sign-off, in rows of the north strip and the west channels whose VSS rails reach the grid through too little; at 1.25 times peak with the engine's share the split is 2.67% (VDD) and 11.72% (VSS) against 3% (`make check-targets-final`) | engine and top VDD met; top VSS missed, listed |
| scan chains | balanced within 5%, 3% of wirelength | 45 chains of 1,003 to 1,026 cells (spread 2.24%); scan distance 2.58% of the routed signal wire (`make check-targets-final`; the placement-stage check reads 3.12% of placed HPWL and is listed); shift simulation through the routed netlists: engine 4 chains, 4,023 bits, top 45 chains, 46,954 bits, no error | met on routed wire |
| MBIST through the TAP | March C-, first failing address per macro | gatesim 22 of 22 on the routed netlist at both levels, with and without an injected fault | met |
| mutants | 26 of 30 and 14 of 20 in control logic | top 30 of 30 and 20 of 20 with the macro read count check (bench at commit `c7f4732`), engine 29 of 30 and 20 of 20 (`runs/mutants.rst`) | met |
| coverage | 90% of lines and branches | engine 100% and 100%, top 100% and 99.7% at sign-off; in CI at both levels | met |
| sign-off | SIGNOFF PASS at both levels in four modes | engine SIGNOFF PASS (28 checks); top: failures in slack, clocks, electrical and ir listed in `signoff/pending`, DRC and LVS pass (`runs/top-signoff.rst`) | not signed off |

## Open items

- The top's sign-off misses (`runs/top-signoff.rst`, each in `signoff/pending`): setup on the drain clock gates' enables from `shd_ready`, behind a 174 ps delay cell that hold repair puts on the port ahead of the split while the gates' clock arrives about 190 ps before the registers'; `scan_out[16]` output setup; `clk` port-register skew (the input-queue slot registers early); `tck` clock slew; 56 pins over the signal slew limit on routed wires; VSS drop in rows of the north strip and the west channels (VDD passes at 1.87%, so the VSS rails of those rows reach the grid through too little). Flat timing of the chip (`make flat-timing`) reads the drain gates at -155.4 ps and `scan_in[32]` into a BIST done synchronizer at -73.0 ps.
- In the flow and not yet routed, each tried through the top's clock tree stage on the rebuild's placement (`runs/top-clock.rst`): the scan ports of the north and south engines' chains in the upper and lower west channels (worst `scan_out` after the tree -94.0 to +27.1 ps); `tck` leaf nets split where the tree hung them on far buffers (worst `tck` clock pin 181.2 to 37.7 ps); each top hold pass run first with setup kept (hold after the tree -39.4 to +5.8 ps); `clk`, `ring_clk` and `tck` placed with 0.6 um clear on either side (the detailed route's 2 remaining violations, and 3 more at iteration 20, stood between their double-spaced wires and pins at minimum distance). These change the top's floorplan, so the next top run starts there; the engine's results do not change.
- Still to do in the flow: the drain and input clock gates' enables (the `shd_ready` delay cell stays with setup kept and with the port nets kept from repair), the port registers' balance, the VSS rails of the strip and channel rows, and `scan_in[32]` into the first cell of the top's first chain, a `tck` synchronizer, which the `clk` to `tck` bound leaves about 130 ps of wire.
- The ECO stage (`flow/eco.tcl`) now routes the whole level again from its guides, since wires read back from a routed database stop the router's third iteration with DRT-1231 on scan enable pins whose M2 strap a window edge splits, also with nothing changed. On a copy of the rebuild's engine it added 9 hold buffers (hold +9.5 to +11.9 ps, setup +44.5 to +44.3 ps) and routed clean in 27 min at six threads (`runs/eco.rst`). It has not run on the top, and stays off for both levels (`TOP_ECO`, `ENGINE_ECO`).
- The spine stands at 84.9%; most of its cells are hold buffers on scan inputs, where the chains step between clock-gate branches. Ordering the chains branch by branch cut the engine's scan hold buffers from 2,548 to 532 but added 72% of scan wire, over the 3% bar, and was not taken (`runs/scan.rst`); fewer buffers must come from a tree that keeps the gated branches nearer the mean.
- Engine utilization is 52.6% against the planned 46%: the scan flops and 5,018 hold buffers came after the core was sized.
- The engine's worst hold is +5.3 ps at FF, on `l2_in_data[18]` into the L2 register, below the 4 to 6 ps that flat timing of a chip can read worse than a block alone (flat timing of this chip passes hold).
- The top's runs do not repeat exactly: the rebuild's global route read -74.0 ps where the third run read -63.2 with the same placement and tree summaries.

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

It runs the sign-off bench, mutants and coverage at both levels, the engine flow through placement with the floorplan check, the top's synthesis, and `signoff run --early` on the placed engine and the synthesized top, the three parts side by side. CI took 5 min 33 s on a clean clone with an empty HOME at commit `82083c0`.

Other targets:

- `make signoff`: builds both levels to GDS (scan ahead of the clock tree, the top against the routed engine's views), then runs `signoff run` at both levels and the own checks, and prints a summary; a level passes only with SIGNOFF PASS. From a clean clone at commit `eb286cd` it took 4 h 36 min with `make -j 3 signoff SIGNOFF_CORES=14` (`runs/top-route.rst`).
- `make handoff`: collects GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF and each mode's SDC into `build/handoff/LEVEL/`.
- `make handoff-readback`: reads each level's LEF and Liberty back in OpenROAD at every corner (the engine's linked by the top's netlist) and each GDS in KLayout, and prints cells, pins, arcs and layers; the clean rebuild's views are recorded in `runs/handoff.rst`.
- `make scan-table` and `make integration-tables`: write the chain table of `doc/scan.rst` and the outline, pin, supply, clock and sign-off tables of `doc/integration.rst` into `doc/tables/` from the routed databases named by `ROUTED_ENGINE` and `ROUTED_TOP` (and the sign-off reports and clock report), naming the run given in `RUN_NAME`.
- `make scan-enable-delay`: times the `scan_en` tree flat from its pin to every SE pin of the chip on the routed netlists and parasitics; 4,574.6 ps at SS on the clean rebuild (`doc/scan.rst`).
- Stages: `make synth`, `make engine-place`, `engine-scan`, `engine-cts`, `engine-grt`, `engine-route`, `engine-gds`, `engine-abstract`, and `top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-gds`. A stage reruns only when the content of its inputs changes.
- Own checks (each seen to fail on its bad input in `tests/cases/`, `make own-check-failures`): `make scan-check` and `scan-check-final` (chain balance, scan wirelength, shift simulation through every chain), `make four-state` (no control output unknown after reset, TCK held low and high through `trst_n`), `make check-targets` and `check-targets-final` (SLVT share, utilization, channels, layers, the IR split at 1.25 times peak), `make flat-timing` (both levels' netlists and parasitics in one sta session per mode and corner) and `make clock-report` (latency and skew per clock).
