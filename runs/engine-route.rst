===========================================
Engine to GDS and its first whole sign-off
===========================================

The engine went from the trial placement through the clock tree, global and
detailed routing, fill and GDS with ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/finish.tcl``, without the scan stage, which was written at the same
time. Detailed routing used eight threads. Setup is at SS with the func SDC,
hold at FF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - run time
   * - placement
     - +163.9 / 0
     - 
     - 
     - 
     - 16,408
     - 2 min 40 s
   * - clock tree and repair
     - +110.2 / 0
     - +18.4
     - 
     - 
     - 19,992
     - 1 min 53 s
   * - global route
     - +79.8 / 0
     - +14.1
     - 0
     - 
     - 20,005
     - 5 min 30 s
   * - detailed route
     - 
     - 
     - 
     - 0 after iteration 6 (3,883 at iteration 0)
     - 20,005
     - 31 min
   * - final, extracted
     - +91.1 / 0
     - +6.8
     - 
     - 0
     - 20,005
     - 1 min 20 s

The first tree hung each SRAM's clock pins on far leaves, 200 to 450 ps late
against the gated write registers at 118 ps, and hold repair ran out of
buffers (RSZ-0060 at 3,809, -122 ps). Each macro now gets its own BUFx12f
beside its clock pins, fed from the root of the clk tree, so the macros are
clocked about 125 ps early on purpose and their 50 ps hold is met with few
buffers; the write path keeps over 500 ps of setup. Most of the 3,244 hold
buffers sit on ``quad_data``, whose minimum input delay of 0 counts from the
mean clock arrival.

Sign-off
--------

``signoff run signoff/dve_engine.toml -j 8`` on this database gave SIGNOFF
FAIL with 23 checks passing, among them equiv, rtl, crossings, bench,
coverage, mutants, grid, ir, power, drc, lvs, clocks, sdc, constrained and
exceptions.

::

  setup_slack_ns 0.091128   hold_slack_func_FF_ns 0.004668
  clock_skew_ns 0.0344      clock_latency_ns 0.241
  ir_drop_pct 0.375 (limit 0.4)
  power_mw 23.18, of which macro_power_mw 17.10 (8 x 2.0 plus leakage)
  wire_length_um 165,170 (M2 25,568, M3 66,490, M4 16,376, M5 43,567, M6 13,168)
  drc_violations 0

Failing items, each in ``signoff/pending``:

* gatesim, the faulty MBIST run: the flattened netlist names a macro
  ``\u_u_bank0.u_word0.u_macro``, so the injected faults matched no instance.
  The macro model now compares names without escapes and level prefixes, and
  ``--only gatesim`` then passed 22 of 22.
* structure: ``scan_out`` tied low and ``scan_in`` unread, because this
  database has no scan yet, and the engine field of ``quad_data``, now listed
  with its reason.
* slack: hold in scan shift only, 4 of 4,668 endpoints, worst -140 ps at
  SS, from ``snapshot_request_toggle`` into the first synchronizer stage. With
  plain flops the crossing is timed in shift; with scan flops ``scan_en``
  selects SI.
* electrical: 34 to 43 pins over the 0.32 ns slew limit, all on one buffer
  driving 100 inputs, whose slew the global-route estimate did not show;
  and 33 ports without a buffer.
* record: ``runs/signoff.csv`` not written yet.

.. image:: engine-route.png
   :width: 200

Top clock tree
--------------

The top was placed again against the routed engine's views (+1.9 ps with
ideal clocks, 32,810 cells) and its clock tree failed to legalize. The stock
tree, with 94 delay buffers balancing the clock-gate branches against the
engines' 238 ps of insertion, spread the clk latency at the top's registers
over about 200 to 660 ps. Input hold then failed on 2,806 endpoints
(``rast_data`` into the queues, whose gated leaves reach 390 ps against a
mean arrival of 276 ps), the engines' drain outputs into the merge registers,
and ``shd_data``. Hold repair added about 7,500 buffers, which the detailed
placer could not fit in the 13.4 um spine and the channel mouths
(DPL-0036). Tighter leaf clusters took the worst hold from -159 ps to -95 ps
but not the count.

The cause is the floorplan and the clock plan together: the spine is under
half the width that its vertical nets need, and the tree is the tool's own.
The next attempt needs a wider spine (about 30 um) and a clock structure
along the spine, with the input registers, queues and merge tree on taps
matched to the engines' insertion.
