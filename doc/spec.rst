===========================
durgapur-dve specification
===========================

durgapur-dve is the deferred visibility engine of an instrument-cluster GPU.
It takes two 2x2 quads a cycle from the rasterizer, steers each quad to the
engine that owns its 16x16-sample tile, keeps a depth-sorted visibility list
for every sample in SRAM, and drains each finished tile one sample a cycle to
shader launch. It is built in ASAP7 at 891 MHz, as eight hardened engine
partitions under one top level.

What is seen at the ports and registers, including the update rule, is given
in the interface description.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 40

   * - level
     - module
     - instances
     - planned size
   * - top
     - ``dve``
     - one
     - 15,000 instances of its own logic in the statement of work, 28,902
       synthesized (see `Size`_)
   * - engine
     - ``dve_engine``
     - ``u_engine_w0`` .. ``u_engine_w3``, ``u_engine_e0`` .. ``u_engine_e3``
     - 22,000 instances and eight SRAM macros each, 15,898 synthesized

Engine numbers are 0 to 3 for w0 to w3 and 4 to 7 for e0 to e3. The engine
has one parameter, ``LANES`` (1 or 2), which is 2 and is never overridden at
the instance. Two lanes are needed for both the eight-sample rate over four
tiles and the seven-cycle write (the design review, DR-2). The trial run
recorded in runs/ synthesized the engine to 15,898 cells with two lanes and
12,337 with one (see `Size`_).

The sign-off bench runs the engines as built, with two lanes. The same bench
also runs one-lane engines, built from a copy of ``dve_engine.sv`` whose
default is 1 (``make bench-lanes1``, runs test=workload, test=distance and
test=mbist with ``+lanes=1``). There it checks every row, counter and MBIST
result as before, holds the writes of an uncontended quad to t+6 to t+9
(interface description, Pipeline), and reports the sample rate without
judging it.

Each level has its own sign-off configuration, ``signoff/dve.toml`` and
``signoff/dve_engine.toml``, which include the locked limits
``signoff/dve.limits.toml`` and ``signoff/dve_engine.limits.toml``.

The engine is built from these units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``eng_quad_in``
     - input register of three quads (the head and a two-entry skid), splits
       each quad into the samples of each lane
   * - ``eng_lane`` (one a lane)
     - row address, in-flight hazard compare, read issue, bypass select, write
   * - ``eng_update`` (one a lane)
     - one-cycle compare against five depths, coverage prefix sums, slot
       choice, list shift, merge of the two rearmost layers, opaque replace
   * - ``eng_row_bank`` (two)
     - four ``fakeregfile_128x64`` macros behind ``sram_128x64`` wrappers,
       with the BIST and clear multiplexers
   * - ``eng_drain``
     - clear sweep after reset and after BIST, tile drain with clear, output
       register with a two-entry skid
   * - ``eng_l2_stage``
     - register stage of the L2 read-return bus
   * - ``eng_ring_node``
     - ring hop, configuration registers, counter snapshots (``ring_clk``)
   * - ``eng_counters``
     - discard and merge counters (``clk``)
   * - ``eng_mbist``
     - March C- over the eight macros, pass or fail and first failing
       address per macro

Bank b holds the samples whose x has parity b, at row address
``{y[3:0], x[3:1]}``. Lane b owns bank b, so the two lanes never meet on one
row and a fully covered quad gives each lane two samples on consecutive
cycles.

The top holds the input register, the quad queues (two slot queues per
engine), the rasterizer ready logic, the drain tree, the ring's top node, the TAP with its BIST control and
the core reset synchronizer. The L2 buses pass the top as wiring only.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.122 ns (891 MHz), 10 ns in scan shift
     - datapath, queues, drain tree, BIST, L2 stages
   * - ``ring_clk``
     - 5 ns (200 MHz), 10 ns in scan shift
     - configuration ring and counter snapshots
   * - ``tck``
     - 40 ns (25 MHz)
     - TAP, top level only

The three clocks are asynchronous to each other in functional use. Every
crossing goes through ``dve_sync`` (two flip-flops) as a toggle that
qualifies held data. Configuration crosses from ``ring_clk`` to ``clk`` this
way, counters come back as a snapshot with request and acknowledge toggles,
and the BIST start and done cross between ``tck`` and ``clk``.

The modes are ``func``, ``scan_shift``, ``scan_capture`` and ``mbist``. Scan
shift runs at 100 MHz with every scan clock driven in phase by the tester.
Scan capture and memory BIST run ``clk`` at 891 MHz. The modes are told apart
by case analysis on ``test_mode`` and ``scan_en``. No pin selects memory
BIST, which the TAP starts, so the ``mbist`` mode holds the functional values
(both at 0). Setup is timed at SS, 0.63 V, 100 C and hold also at FF, with
5% OCV, 34 ps of setup and 8 ps of hold uncertainty.

Reset scheme
============

Each clock domain has its own reset, and a reset of one domain alone leaves
the others running.

* ``rst_n`` is asserted and released through ``dve_sync`` in
  ``dve_reset_sync``, so both its edges reach the logic synchronous to
  ``clk``. In ``test_mode`` the pin bypasses the synchronizer. The
  synchronized reset resets every ``clk`` flip-flop that has a reset
  synchronously (the interface description, Resets, lists what it leaves:
  among them the BIST results and the L2 stages), and it is ANDed into
  ``rast_ready`` and ``shd_valid`` so that neither port takes or offers a
  beat at the edge where the logic behind it resets. Each engine
  registers its ``rst_n`` once and forces ``quad_ready`` and ``drain_valid``
  low from that register. The engine runs its clear sweep after release.
* ``ring_rst_n`` is synchronous to ``ring_clk`` and timed with the ring's
  port budget, so the ring takes a word in the first ring cycle after
  release.
* ``trst_n`` clears the TAP state, instruction, MBIST control and
  ``tap_tdo_en`` asynchronously, with DFFASRHQNx1 cells that stay off the
  scan chains, so TCK may be stopped.

Every other flip-flop is reset synchronously or not at all, because no ASAP7
scan flip-flop has an asynchronous reset. The L2 stages are never reset, so
the buses keep exactly one cycle per engine through a core reset. The
minimum lengths and the effect of each reset are given in the interface
description, Resets.

Pipeline
========

The edges of an uncontended quad, counted from the edge t at which the top's
input register captures the beat, are as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - edge
     - time
     - register
     - place
   * - E0
     - t
     - block input register
     - spine, at the rasterizer channels
   * - E1
     - t+1
     - slot queue write (one write per slot queue and one read per engine a
       cycle)
     - spine, beside its engine
   * - E2
     - t+2
     - ``eng_quad_in``
     - engine strip
   * - E3
     - t+3
     - macro captures the read address of the lane's first sample
     - bank
   * - E4
     - t+4
     - row register, bypass applied
     - lane
   * - E5
     - t+5
     - updated row, forwarded to the next fragment of the sample
     - lane
   * - E6
     - t+6
     - macro captures the first sample's write
     - bank
   * - E7
     - t+7
     - macro captures the second sample's write
     - bank

Lane 0 takes samples 0 and 2 of a quad and lane 1 samples 1 and 3, one a
cycle, skipping uncovered samples. A quad holds ``eng_quad_in`` for the larger
of one cycle and the covered sample count of either lane. Each engine
therefore takes half a fully covered quad a cycle, and the block takes two
quads a cycle when the quads are spread evenly over four or more tiles.

The update loop is the engine's critical path. A fragment's compare against
the opaque depth and four layer depths, its slot choice and the list shift
finish in one cycle, and the result is forwarded to the next fragment for the
same sample. A row is in flight from its read until one cycle after its
write, so fragments to one sample can meet one, two and three cycles apart,
and every read of an in-flight row takes the newest copy. The macro's read
during a write to the same row is not defined, and the project's own model of
``fakeregfile_128x64`` returns a random word there, so a missing bypass fails
in simulation.

Queue sizing
============

Each engine has two four-entry slot queues in the spine. Slot 0 of the input
register writes only the first and slot 1 only the second, so an entry loads
from one slot bus and needs no write select. A one-bit order queue of eight
entries names the slot queue of every stored quad, so quads leave in beat
order and slot 0 of a beat leaves ahead of slot 1. An entry holds 156 bits of
the slot, because the queue implies the engine number and the valid bit, and
the engine never reads a quad's tile coordinates (a tile end carries its own
in the sample 0 bits).

``rast_ready`` is registered. It is 1 in the next cycle when, for every slot
queue of every engine,

   entries now - pop this cycle + its slot in the input register
   + its slot of the beat on the pins (if taken) + 1 <= 4

The 1 keeps room for the beat that the decision has not seen yet, which adds
at most one quad to each slot queue. We sized the queues on the cycle model
``model/cycle_model.py``, which runs the top's queues and ready rule together
with each engine's ``eng_quad_in`` and its lane occupancy. ``eng_quad_in``
holds three quads, the head and a two-entry skid, and its registered
``quad_ready`` keeps one of them free. The model's default
(``--buffer-depth 3``) is this engine. The required patterns run at
8.0 samples a cycle:

* ``round_robin_4``, four-tile round-robin beats
* ``paired_beats_4``, four-tile paired beats (both slots to one engine)
* ``row_runs_4``, row runs of eight quads to one tile in four consecutive
  beats
* ``slot_runs_4``, a tile row of eight quads in each slot with two tiles side
  by side, beats (0, 1) eight times and then (2, 3) eight times, repeating

Random traffic over eight, two and one tiles, with uncovered samples and
empty slots, must never overflow a queue. The table gives what the model
printed. The first column is the single eight-entry queue, written slot 0
before slot 1, under the rule with a reserve of 2 (the default mode). The
others are slot queues (``--slot-queues`` with ``--slot-depth``,
``--slot-reserve`` and ``--buffer-depth``), with the engine of three quads
unless the heading says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - pattern (samples/cycle)
     - one queue, 8
     - slot queues 4
     - slot queues 3
     - slot queues 2
     - slot queues 4, reserve 0
     - slot queues 4, engine of two quads
   * - round_robin_4
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - paired_beats_4
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - row_runs_4
     - 8.000
     - 8.000
     - 5.333
     - 3.200
     - 8.000
     - 8.000
   * - slot_runs_4
     - 8.000
     - 8.000
     - 6.400
     - 5.334
     - 8.000
     - 6.400
   * - round_robin_8
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - random_8, seeds 0 to 3
     - 4.309 to 4.339
     - 4.309 to 4.339
     - 4.301 to 4.332
     - 3.659 to 3.681
     - 4.309 to 4.339
     - 4.308 to 4.339
   * - random_2, seeds 0 to 3
     - 2.799 to 2.823
     - 2.760 to 2.787
     - 2.676 to 2.712
     - 2.475 to 2.505
     - overflow, every seed
     - 2.714 to 2.747
   * - random_1, seeds 0 to 3
     - 1.508 to 1.513
     - 1.508 to 1.513
     - 1.508 to 1.513
     - 1.508 to 1.513
     - overflow, every seed
     - 1.508 to 1.513

``--slot-queues --search`` printed ``smallest slot queue depth 4 with
buffer_depth 3``. Three entries a slot queue bring row runs down to 5.333 and
slot runs to 6.400. Without the reserve the ready rule lets a slot queue
overflow as soon as one or two tiles keep the queues full, so both the depth
and the reserve are needed.

The engine's three quads matter as much as the queue depth. In slot runs
every quad for an engine arrives in one slot, eight in eight cycles, while
the engine takes one every two cycles. The backlog of about four quads must
fit in that one slot queue, less its reserve, and the engine, and four
entries hold it only when the engine can take a third quad. With an engine
of two quads (``--slot-queues --buffer-depth 2``) slot runs fall to 6.400,
and the search then asks for slot queues of 5. The single eight-entry queue runs slot runs
at 8.000 either way, because both slots share its entries. Two more runs
with four-entry slot queues show what else the rate rests on. Without the pop
credit (``--no-pop-credit``) row runs fall to 6.400 and slot runs to 7.111.
With an engine of one quad (``--buffer-depth 1``) the four-tile patterns fall
to 5.333 or 5.334 and slot runs to 4.268.

The testbench runs the four required patterns on the RTL, and its run
test=slot_runs printed ``FIGURE samples_per_cycle 8.000``.

Random traffic over eight tiles gives about 4.3 samples a cycle because two
in five of its samples are uncovered and a tenth of its slots are empty
(8 x 0.6 x 0.9 = 4.32). Over one or two tiles the engines set the rate. These
runs check for overflow only.

The single eight-entry queue holds the same 8 x 8 x 156 = 9,984 bits and
runs the required patterns at the same rates, but every entry must select between the two slot
buses. With it the top synthesized to 32,566 cells, above the 30,000 that the
size check allows. With the slot queues the same synthesis script gives
28,902 cells.

Floorplan
=========

The engines stand in two columns of four about a spine of top logic. The west
column is placed R0 with its spine side east, and the east column is placed
MY. The rasterizer, ring, TAP, scan and clock pins are on the west edge,
shader launch is on the east edge, and each L2 bus enters at the north edge
and leaves at the south edge of its column.

The rasterizer port crosses the west column in the upper and lower channels,
one quad slot in each, to the input registers at the channel mouths. The
middle west channel carries the ring, TAP, test and clock ports and the scan
ports of the top's chains and of the chains through the middle engines. The
scan ports of the north and south engines' chains share the upper and lower
channels with the slots, since from the middle their ``scan_out`` wires ran
up to 150 um further and missed their budget. The shader port
leaves through the middle east channel. The slot queues of each engine sit
in the spine beside it, and the drain tree merges pairs of engines row by row
toward the middle.

Inside an engine, bank 0 is a column of four macros against the outer edge,
placed MY so that its pins face inward. Bank 1 is a second column, placed R0
so that its pins face bank 0, with the lane logic in a 28 um region between
the banks. The quad input, drain, ring node and BIST controller sit in the
strip between bank 1 and the spine edge. The L2 bus runs north to south
through that strip on M5, away from every macro pin edge, with its register
at mid height. Its pins sit at the same x on the north and south edges, so
the bus runs straight down each column.

The engines route on M1 to M6 and bring their supplies out as M6 pins. The
top routes up to M7 and carries power on M8 and M9. The macro obstructs M1
to M4, so M5 and M6 pass over it.

Sizes
-----

The figures below use these kit values: ``fakeregfile_128x64`` is 8.36 by
33.6 um, the row height is 0.27 um, M5 tracks are at 0.048 um and M7 at
0.064 um (vertical), M4 at 0.048 um and M6 at 0.064 um (horizontal). The
outline corners sit on a 0.432 um grid in x, and the core margin is 1.08 um.

Engine height is set by the macro column. Four macros (134.4 um) stand in a
core of 512 rows (138.24 um) with 1.28 um between them, so the outline is
138.24 + 2 x 1.08 = 140.40 um high.

Engine width follows from the cell area at 46% utilization, counted as
standard-cell, scan and macro area over core area. The scan allowance is the
area that replacing every flip-flop by a scan flip-flop (SDFHx1 for DFFHQNx1)
adds:

   macro area = 8 x 8.36 x 33.6 = 2,247.2 um2

   core width = (A_cells + A_scan + 2,247.2) / (0.46 x 138.24 um)

The trial run recorded in runs/ gave the following for ``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - engine cell area A_cells
     - 2,259.6 um2 (15,898 cells)
     - cell outlines of the synthesized netlist
   * - scan allowance A_scan
     - 292.5 um2 (4,013 flip-flops)
     - same netlist
   * - core width
     - (2,259.6 + 292.5 + 2,247.2) / 63.59 = 75.47 um, rounded up to 75.60 um
     - formula above
   * - engine outline
     - 77.76 by 140.40 um
     - floorplan
   * - utilization
     - 45.9% at floorplan, 44.2% after placement (no scan cells yet)
     - floorplan and placement
   * - planning figure
     - 80 um
     - 22,000 cells at about 0.13 um2 each gives 2,860 um2 and 79 um

The width can't go below what the structure needs: the core margin, two banks
of 8.36 um, the 28.08 um lane region and a strip that holds the L2 bus. Bank 1
starts at x = 37.584 um, so the strip is 77.76 - 1.08 - 45.944 = 30.74 um
wide.

Strip. The L2 bus has 272 data bits and a valid, 273 nets on M5. We give the
bus every second M5 track, so the strip's own logic keeps half of its
vertical capacity:

   273 x 0.096 = 26.2 um

which leaves 4.5 um of the strip beside the bus. The horizontal nets that
cross the strip from the spine edge (quad slot 178, drain 283, ring 34, BIST
66, scan 8 and a few controls, about 575) use 11% of the 5,118 M4 and M6
tracks of a 140.40 um edge. The nets that cross bank 1 to the lanes (two lane
inputs of about 61 bits, the 256-bit drain row, the 512 BIST read bits and
about 110 address, data and control bits, about 1,000) take 48% of the 2,100
M6 tracks over the 134.4 um column.

Channels. Nets cross a channel horizontally on M4 and M6. The flow's channels
are 11.88 um (44 rows), which have

   11.88 / 0.048 + 11.88 / 0.064 = 247 + 185 = 432 tracks

.. list-table::
   :header-rows: 1
   :widths: 30 40 14 16

   * - channel
     - nets
     - count
     - tracks used
   * - upper and lower west
     - one quad slot, ``rast_valid`` and ``rast_ready``, 16 scan ports
     - 194
     - 45%
   * - middle west
     - ring, TAP, 58 scan, test and clock pins
     - about 104
     - 24%
   * - middle east
     - ``shd_*``
     - 286
     - 66%

The shader bundle sets the width. At 70% usable tracks it needs
286 / (0.7 x 36.46) = 11.2 um, so 11.88 um leaves a little margin within the
12 um that the statement of work allows.

Spine. Its busiest cross-section carries both slot buses to every slot queue
(2 x 156 stored bits and 2 x 4 steering bits, 320), one drain tree branch
(283) and about 50 control nets, 653 vertical nets on M5 and M7. At 60% usable
tracks (36.46 tracks per um on the two layers) that takes
653 / (0.6 x 36.46) = 29.9 um, so the spine must be at least 30 um wide for
routing. The floorplan script sizes the spine by area alone, for 50%
utilization of the top's cells and scan allowance over the spine and the six
channels:

   spine = ((A_top + A_scan) / 0.50 - 6 x 11.88 x 77.76) / 598.32 um

where 598.32 um is the core height (4 x 140.40 + 3 x 11.88 = 597.24 um of
column, rounded up to the 2.16 um grid). The top figures rest on the
engine's abstract, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - source
   * - top cell area A_top
     - 5,657.5 um2 (28,902 cells)
     - synthesis report of ``dve``
   * - scan allowance
     - 1,012.7 um2 (13,892 flip-flops)
     - same netlist
   * - spine width, area bound
     - 13.392 um
     - floorplan of the trial run
   * - spine width, routing bound
     - 30 um
     - track count above
   * - die, trial run
     - 171.072 by 600.480 um, 48.6% utilization of the area left by the
       engines
     - floorplan
   * - die with a 30 um spine
     - about 187.9 by 600.5 um
     - 2 x 77.76 + 30 + 2 x 1.08, on the 0.432 um grid

The trial floorplan's spine of 13.4 um is therefore less than half of the
30 um that the vertical nets need. This is an open item. Global routing has
not been run on the trial floorplan, so the routing bound has not been
checked by a tool, and the floorplan script does not yet take the larger of
the two bounds. The spine width must be checked at global routing, for
overflow on M5 and M7 along the spine, before the floorplan is taken as
final.

The trial placement gave these figures, timed at SS with placement
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - level
     - cells placed
     - worst setup slack
     - note
   * - engine
     - 16,408
     - 163.9 ps
     - estimate, the SRAM view has a typical corner only
   * - top
     - 32,572
     - 150.7 ps
     - estimate, the engines are their abstract and timing model, 92.5% of
       the core with the engines counted

Port budgets
============

The inside budget of an input is the period less the outside delay, the
setup uncertainty and the capture register's setup. We take 40 ps of setup
(SDFHx1 at SS and moderate slews in the kit's Liberty). The inside budget of
an output is the period less the outside delay and the uncertainty, and
includes clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - port
     - outside
     - inside
   * - ``rast_valid``, ``rast_data``
     - 505 ps
     - 1122 - 505 - 34 - 40 = 543 ps
   * - ``rast_ready``
     - 505 ps
     - 1122 - 505 - 34 = 583 ps
   * - ``l2w_in_*``, ``l2e_in_*``
     - 560 ps
     - 1122 - 560 - 34 - 40 = 488 ps
   * - ``l2w_out_*``, ``l2e_out_*``
     - 450 ps
     - 1122 - 450 - 34 = 638 ps
   * - ``shd_valid``, ``shd_data`` and tags
     - 450 ps
     - 638 ps
   * - ``shd_ready``
     - 450 ps
     - 1122 - 450 - 34 - 40 = 598 ps
   * - ``ring_*``
     - 2.0 ns (40% of 5 ns)
     - 5000 - 2000 - 34 - 40 = 2926 ps in, 2966 ps out
   * - ``tap_tms``, ``tap_tdi``
     - 20 ns (50% of 40 ns)
     - 40 - 20 - 0.034 - 0.04 = 19.93 ns
   * - ``tap_tdo``, ``tap_tdo_en``
     - 20 ns from the falling edge
     - 19.97 ns after the falling launch edge
   * - ``scan_in``, ``scan_out``
     - 5 ns (50% of 10 ns)
     - 4.93 ns in, 4.97 ns out

``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of TCK, so their
budget is counted from that edge. Counted from the rising edge, the launch at
20 ns would leave no time in a 20 ns window (the design review, DR-8).
No lockup latch sits on a chain's last hop to ``scan_out`` for the same
reason. ``rast_ready`` is the tightest output. Its register's input depends
on the engine fields of the beat on the pins, so the pin-to-register path
(decode, count and compare for every engine) has the 543 ps input budget.

The review's paper figures at SS leave room in each budget: input register to
the farthest queue about 590 ps, L2 hop about 250 ps, SRAM read to E4 about
420 ps and the update loop about 750 ps, all within 1.122 ns less
uncertainty and setup (1048 ps).

Engine budgets
--------------

The engine's port budgets split each top-level path between the engine and
the top. The L2 hop from one engine's register to the next crosses an 11.88 um
channel, taken as 30 ps, so the engine's input and output delays must
satisfy

   (1088 - out) + 30 + (1088 - in) <= 1088, that is out + in >= 1118 ps

where 1088 ps is the period less the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - engine port
     - budget
     - reason
   * - ``l2_in_*``
     - 600 ps in
     - the block's 560 ps and 40 ps of top wire to w0 and e0
   * - ``l2_out_*``
     - 560 ps out
     - 600 + 560 = 1160 >= 1118, and w3, e3 keep 638 - 528 = 110 ps for
       the top wire to the south edge
   * - ``quad_*``
     - 350 ps in
     - ``eng_quad_in`` takes them without a register in front (take, entry
       count and the skid's clock gates), while the queue head in the spine
       is only an AND-OR of eight entries under a registered select
   * - ``drain_ready``
     - 350 ps in
     - it steers the drain skid's loads and clock gates in the engine, and
       in the spine it is two gates after the row merge node's registers
   * - ``quad_ready``
     - 700 ps out
     - a register and one gate in the engine, and in the spine it feeds the
       queue pop, the slot counts and the ``rast_ready`` decision
   * - ``drain_*`` outputs
     - 550 ps out
     - registers in the engine, and in the spine they feed the row merge
       node's data select, grant and clock gate enable
   * - ``rst_n``, ``bist_start``
     - 600 ps in
     - registered in the top and in the engine, with the spine's wire to
       the farthest engine
   * - ``bist_done``, ``bist_fail``, ``bist_fail_addr``
     - 600 ps out
     - held levels from registers, with the wire from the farthest engine
       to the ``tck`` synchronizers and status register of the top
   * - ``ring_*``
     - 52% of the ``ring_clk`` period in and out (2.6 ns, 5.2 ns in scan
       shift)
     - registered at both ends of a hop, and 2600 + 2600 = 5200 ps against
       5000 - 34 = 4966 ps leaves 234 ps for the wire between engines
   * - ``scan_*``
     - 5.5 ns in and out in scan shift, 561 ps in the other modes
     - in shift the top's 5 ns outside the block and 500 ps of top wire
       between its pins and the engine, and otherwise half the ``clk``
       period, because the chains are idle

Clock and hold plan
===================

Latency and skew
----------------

* Engine. ``clk`` enters at the engine's pin and the tree builder balances
  every register against it, with the clock gates near the root and their
  registers below them. Each SRAM's clock pin gets a buffer of its own from
  the top of the tree, which puts the macros about 50 ps ahead of the gated
  registers that write them. The engine's 16 ``clk`` branches (15 clock
  gates and the ungated root) had means from 147.5 to 168.4 ps at FF in the
  clean rebuild (commit ``eb286cd``, ``runs/hold.rst``).
* Engine pin lead. At the top each engine's ``clk`` pin hangs on a buffer
  chain of its own and leads the spine's mean register arrival by 120 ps at
  FF, inside the window of 92 to 143 ps that the engine's views give (its
  inputs want 50 to 104 ps of hold after the pin, its outputs change 161 ps
  after it at the earliest). The L2 inputs from the ports want at least
  105 ps. The chain ends in a buffer 2 um from the pin, so that the pin sees
  a sharp edge as the engine's views assume. The chains of the north and
  south engines stood 9 to 26 ps behind the target in the flow's last
  estimate, and the routed engine pins led the registers' mean by 101.8 ps
  at FF (``runs/top-closure.rst``).
* Engine views. The views' arcs are scalar. The slow view is written at
  110 ps input transition (the L2 bus at the north engines), the fast view
  at 0 ps, and the clock pins at 30 ps. The views carry no derate, so the
  top gives the engines' clock pins 20 ps more setup uncertainty, which is
  the 5% of an engine's own data and clock paths on an L2 input, and 10 ps
  more hold uncertainty (18 ps), the gap that flat timing read on queue 7's
  path into engine e3 at commit ``f050f47``. With both, flat timing of the
  chip passes on the tops built at ``0cd6206`` and ``d27015e``
  (``runs/flat-timing.rst``).
* Port registers. Port budgets count from the mean arrival of the top's own
  registers, and each port register must stand within 5% of the period of
  that mean (56.1 ps). The flow hangs every port register that arrives more
  than 30 ps ahead of the mean at SS on a buffer of its own, which leaves
  26 ps for the routed wire.
* Leaf nets. The tree builder hangs groups of registers on upper buffers
  far away: the input clock gate's leaves stood in the spine with slot
  registers up to 94 um away on one net. On every clock, a leaf net that
  spans more than 20 um is split into groups with a buffer each, and a
  leaf buffer more than 30 um from its registers moves to them.
* Clock gates. The tree builder clones the input clock gate for its
  fanout and places the clone among its registers. The clone moves to the
  column of its enable's driver, at the height of its registers.
* ``tck`` and ``ring_clk`` run on the builder's tree, with their leaves
  split as above.

Hold margins
------------

Sign-off already applies 8 ps of hold uncertainty and the 5% derate, so the
flow's margins cover only what it cannot see.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - ends
     - after the tree
     - global route
     - reason
   * - scan inputs
     - 10 ps
     - 15 ps
     - the loss from global route to extraction: the engine read +13.0 ps
       of hold at global route and +5.3 ps at sign-off in the clean rebuild
   * - every other end
     - 20 ps
     - 25 ps
     - the same loss, and the 4 to 6 ps that hold inside a block can read
       worse in flat timing of the chip than alone
   * - drain registers behind ``shd_ready``
     - 35 ps
     - 35 ps
     - their delay goes at their own D pins, so that repair leaves the
       shared gates into the drain clock gates' enables alone

Each hold pass keeps setup first, and may then trade setup only to reach
half its margin. The hold cells of each level are counted by the class of
the ends that they serve in ``runs/hold.rst`` (``make hold-report``). In the
clean rebuild most of them sat on scan inputs where a chain steps between
clock-gate branches, although the mean skew of those hops was under 2 ps.
The derate acts on the two clock paths below their common point: with about
150 ps of engine latency at FF below the root, a hop across branches carries
an estimated 15 ps of derate that a hop within one leaf does not.

Power
=====

The statement of work puts each SRAM at 2.0 mW, estimated. The kit's view of
the macro carries placeholder internal power of about 4.8 mW at 891 MHz, so
the flow and sign-off read a run-time copy of it with that power removed and
its timing unchanged (the design review, DR-9). The logic figures
below are our own estimate from switched capacitance at 0.7 V and 891 MHz
(about 1 fF a cell at 15% activity, 1.5 fF for each flip-flop clock pin, an
equal amount for the clock tree, and long buses at 50% toggle). Every figure
in this table is an estimate until the power check reports the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - peak (mW)
     - basis
   * - SRAMs, one engine
     - 16.0
     - 8 x 2.0 mW
   * - logic, one engine (estimate)
     - 8
     - 22,000 planned cells 1.4, clock 4.6, L2 stage and bus 1.8
   * - one engine
     - 24
     - 24 / (77.76 x 140.40 um) = 2.2 W/mm2
   * - top logic (estimate)
     - 16
     - slot buses along the spine 9, drain tree 4, clock and logic 3
   * - block, 64 SRAMs
     - 8 x 24 + 16 = 208
     - of which 128 mW in SRAMs
   * - block at 1.25 x peak
     - 260
     - the IR condition of the statement of work

Peak is all tiles fed with merging translucent fragments and the buses
toggling. The grid is sized for about 2 W/mm2 over the engines.

IR drop
=======

The limit is 3% per rail at 1.25 times peak power. Static drop scales with
current, so at the measured peak it is 3 / 1.25 = 2.4%. The engine and top
drops add, and we share the 2.4% as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - level
     - share
     - at 0.7 V
     - path
   * - engine
     - 0.4%
     - 2.8 mV
     - M6 pins to cells and macros
   * - top
     - 2.0%
     - 14.0 mV
     - bumps to engine M6 pins and top cells
   * - total at peak
     - 2.4%
     - 16.8 mV
     - equals 3.0% at 1.25 x peak

M6 and M8 are both horizontal, so the top joins them through vertical M7
straps over each engine, charged against its M7 signal tracks. Bumps are at
a 50 um pitch for each rail over the whole die. Each bump is modelled as the
source points on the rail's top straps under its pad, and we take the pad to
be 16 um square. Over a die of 171 to 188 by 600 um (see Sizes) that is
about 4 x 12 = 48 bumps a rail, each carrying about 0.37 A / 48 = 8 mA at
1.25 x peak.

Size
====

The trial run recorded in runs/ synthesized both levels with the flow's own
synthesis script.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - level
     - planned cells
     - synthesized cells
     - note
   * - engine, ``LANES`` = 2
     - 22,000
     - 15,898
     - 4,013 flip-flops, the design
   * - engine, ``LANES`` = 1
     -
     - 12,337
     - 3,108 flip-flops, counted only
   * - top, statement of work
     - 15,000
     -
     -
   * - top, four-entry queues
     - about 20,000
     -
     - after the design review, DR-3
   * - top, one eight-entry queue per engine
     -
     - 32,566
     - replaced
   * - top, two four-entry slot queues per engine
     -
     - 28,902
     - 13,923 flip-flops, the design

The two-lane engine lies 6,102 cells, about 28%, under the plan's estimate of
22,000, and one lane saves a further 3,561 cells (22%) of it. We keep two
lanes, because one lane misses both the rate and the seven-cycle write
(the design review, DR-2).

The size check allows 1.5 times the locked ``cells``, so 43,950 for the
engine (29,300) and 30,000 for the top (20,000), counted on the synthesized
netlist. The engine is well within its ceiling. The top is within its
ceiling by 1,098 cells, which is why its queues are built as slot queues.
Most of the top is queue storage, 8 x 8 x 156 = 9,984 flip-flops of the
13,923.
