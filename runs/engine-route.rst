==================================
Engine to GDS with its scan chains
==================================

The engine was built again from synthesis to GDS in one ``make`` chain, with
the scan stage between placement and the clock tree (``CTS_SOURCE`` is now
``3_scan``). The first routed engine had failed sign-off on five counts: no
chains, 33 ports without a buffer, one net over the slew limit, hold in scan
shift and too little hold margin for flat timing of the chip. Setup is at SS
with the func SDC and hold at FF, both in ps. Detailed routing used eight
threads, every other stage four.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - overflow
     - DRC
     - utilization
     - cells
     - run time
   * - placement
     - +156.4 / 0
     -
     -
     -
     - 45.0%
     - 17,519
     - 3 min
   * - scan
     - +142.2
     -
     -
     -
     -
     - 4,013 scan cells
     - 45 s
   * - clock tree and repair
     - +36.7 / 0
     - +6.0
     -
     -
     - 51.3%
     - 21,259
     - 3 min
   * - global route, two repair rounds
     - +50.0 / 0
     - +13.0
     - 0
     -
     - 52.6%
     - 23,032
     - 15 min
   * - detailed route
     -
     -
     -
     - 0 after iteration 6 (5,546 at iteration 0)
     - 52.6%
     - 23,032
     - 42.5 min
   * - final, extracted
     - +44.5 / 0
     - +9.5
     -
     - 0
     - 52.6%
     - 23,032
     - 1.5 min, GDS 1 min

The first routed engine read +91.1 ps and +6.8 ps at the same points, with
20,005 cells at 47.3%.

Changes
-------

* Chains. The scan stage swaps 4,013 flops for SDFH cells and stitches four
  chains of 1,003 and 1,004 cells with one lockup latch, where chain 0 passes
  from ``ring_clk`` to ``clk``. A synchronizer's first stage is always
  followed by its second, so no chain ends on one. The chain enters through
  a buffer at each ``scan_in`` pin and leaves through one at ``scan_out``.
* Port buffers. ``buffer_ports`` ahead of global placement puts one BUFx2 on
  each of 468 inputs and 638 outputs; constant and unread ports are skipped.
  The first routed engine had 33 ports meeting logic directly, and this
  one has none.
* Slew. ``net1504`` (a BUFx10 driving 100 NOR2 and AO21 inputs within a
  9 x 16 um cluster) met its slew on every estimate, but the router strung
  it out to 8.4 kOhm over 280 segments, and the extracted slew at its far
  pins reached 376 ps at FF against 0.32 ns. The clock tree stage now splits
  nets at 64 loads before its repair (31 nets, 82 buffers). The final DRV
  report is empty.
* Shift hold. The scan cell has an unconditional hold arc on D beside the
  two that need SE low, so the timer checks a crossing's functional D input
  in shift, where the two clocks are in phase and the flow's own func
  constraints never repaired it (-140 ps at SS). In shift every flop loads
  SI, so the shift SDC now drops hold on D pins reached from the other
  clock, with the reason beside it. The lockup latch path and all SI paths
  stay timed.
* Hold margin. SI is timed in every mode for the same reason, so the 4,000
  scan inputs join hold repair even with ``scan_en`` at 0. At 25 ps on every
  path the repair needed over 4,000 buffers and stopped (RSZ-0060), so the
  scan inputs get 10 ps and the functional paths 20 at the clock tree stage,
  and 15 and 25 at global route. Legalizing the buffers and routing them
  again took up to 9 ps back (+2.1 ps at global route with one round), so
  global route repairs hold twice.

Sign-off
--------

``signoff run signoff/dve_engine.toml -j 8`` on this database failed only on
``signoff/pending`` rows that no longer failed (scan_out tied, scan_in
unread, the unused lockup-latch allowance, shift hold, slew and port
buffers) and on ``test_mode``, which the engine never reads because the reset
bypass sits in the top's synchronizer. It is now listed under ``[[allow]]``
with that reason, and the engine's rows were taken out of
``signoff/pending``. Every other check passed: equiv, rtl, bench, gatesim
(22 of 22), coverage, mutants, crossings, clocks (32 of 32), constrained,
sdc, exceptions (14, with 726 excepted endpoints), grid, ir, power, drc, lvs
and routing.

::

  setup_slack_ns 0.044453 (func SS)    hold_slack_ns 0.005315 (func FF)
  setup_slack_scan_shift_SS_ns 4.200678 hold_slack_scan_shift_FF_ns 0.005315
  clock_skew_ns 0.049  clock_latency_ns 0.253  port_skew_ns 0.026
  ir_drop_pct 0.290 (limit 0.4)   power_mw 23.34 (macros 17.10)
  wire_length_um 178,226   placed_cells 23,032   utilisation_pct 52.6
  drc_violations 0   router_violations 0

A second whole run with ``--record`` gave SIGNOFF PASS for the engine, 27
checks passing and ``record`` not applicable, and wrote its 17 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - first routed engine
     - this run
   * - setup, func SS
     - +91.1 ps
     - +44.5 ps
   * - hold, func FF
     - +4.7 ps
     - +5.3 ps
   * - hold, scan shift SS
     - -140 ps
     - +11.2 ps
   * - pins over the slew limit, FF
     - 43
     - 0
   * - ports without a buffer
     - 33
     - 0
   * - scan chains, lockup latches
     - none
     - 4, 1
   * - cells, utilization
     - 20,005, 47.3%
     - 23,032, 52.6%

Open points
-----------

* Hold buffers are now 5,018 of the 23,032 cells, and utilization rose from
  47.3% to 52.6%. Most are on SI paths between flops on different clock
  leaves; a chain order that follows the tree's leaves would need fewer.
* The fanout split lost setup margin in the update loop: a BUFx3 takes 64
  loads behind the select buffer, 151 ps at SS, and the clock tree stage fell
  from +124 ps to +37 ps. Setup repair at global route took it back to
  +50 ps.
* Sign-off reads the worst hold at FF as +5.3 ps where the flow's own
  extraction read +9.5 ps, on the same path: ``l2_in_data[18]`` into the L2
  register, whose gated clock arrives 28 ps after the mean arrival that the
  input budget counts from. That is short of the 4 to 6 ps that flat timing
  of the chip reads worse, so the L2 input paths need more hold margin in
  the next pass (a larger margin on ``l2_in_*``, or a delay cell on each).
* The flat timing of the whole chip was not run on this engine.

The 46% outline
===============

The routed engine of the run above read 52.6% against the 46% target, since
the outline had been sized for the placed cells. The floorplan now sizes
the core for the routed cells, taking the synthesized cells and the scan
allowance 1.24 times over (1.27 in the clean rebuild, which would give an
outline of 88.560 um and 12,434 um2, over the 12,400 um2 goal). The engine
is 87.696 x 140.400 um (12,312.5 um2), and the extra width went to the strip
between bank 1 and the spine edge. The run is this session's build at
commit ``80fb2a3`` (the engine's flow has not changed since); detailed
routing at eight threads, every other stage at four.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - utilization
     - cells
   * - placement
     - +164.9
     -
     - 39.9%
     - 17,767
   * - scan
     - +144.6
     -
     -
     - 4,013 scan cells, 4 chains of 1,003 to 1,004
   * - clock tree and repair
     - +12.2
     - +5.7
     - 45.8%
     - 21,943
   * - global route and repair
     - +19.2
     - +12.1
     - 46.9%
     - 23,637, overflow 0
   * - detailed route
     -
     -
     -
     - 0 violations
   * - final
     - +46.1
     - +7.7
     - 46.9%
     - 23,637

The first try of this outline (commit ``3eeb3f7``) read +11.9 ps after the
global-route setup repair and +1.4 ps once 1,680 hold cells had been added
with leave to break setup. Each hold pass now keeps setup first and may
trade it only down to half its margin, and a setup pass without buffer
removal follows each hold round (``flow/hold.tcl``, commit ``80fb2a3``).
The same hold cells went in, and setup ended the stage at +19.2 ps.

Sign-off (``signoff run signoff/dve_engine.toml --record``): SIGNOFF PASS
with 29 checks, the planted late-write fault included. Setup +46.1 ps at
SS, hold +2.9 ps at FF in every mode, power 24.00 mW (17.11 mW of it the
eight SRAMs' estimated 2.0 mW each, so an estimate), static IR drop 0.309%
against the engine's 0.4%, 182,029 um of signal wire, utilization 46.9%.

Open points of this run:

* Hold at FF is +2.9 ps, down from +5.3 ps, and below the 4 to 6 ps by
  which flat timing of a chip can read hold inside a block worse.
* Hold cells rose from 5,018 to 5,365; the ones on paths from input ports
  doubled (781 to 1,566), while those on scan inputs fell (2,719 to 2,399)
  (``make hold-report`` on this run's databases).

.. image:: engine-route.png
   :width: 200

