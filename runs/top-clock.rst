=====================
The top's clock plan
=====================

The stock clock tree at the top spread the spine's register latency over
200 to 660 ps and needed about 7,500 hold buffers, which could not be
legalized (:doc:`top-spine`). These runs took the spine-30 placement (commit
``631f52e``) through the tree alone, against the first routed engine's views,
and read the register latency per group in one session per corner (placement
parasitics, the platform's clock wire estimate). Figures are ps.

Diagnosis
=========

* The tree builder balances each engine's clock pin against the engine's own
  insertion (238 ps at SS), so the engines run far ahead of the spine. The
  routed engine's views leave a narrow window instead: its inputs need 50 to
  104 ps of hold after the pin and its outputs change 161 ps after it at the
  earliest (FF), so the pin has to lead the spine's registers by 92 to
  143 ps at the fast corner. The L2 inputs, which reach the north engines
  straight from their ports, want a lead of at least 105 ps.
* The leaf of the input register's branch spanned the channel: 22 sinks,
  34.9 fF and 190 ps of slew at FF, 63 ps of wire delay to its far flop. The
  input register then sat 76 ps behind the reference register at FF.
* The default clusters of clock gates (up to four within 281 um) gave long
  unbuffered wires to the gates, whose branches then ran late at FF and early
  at SS.

Tree settings
=============

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - mean SS / FF
     - queues at FF, min..max
     - input register at FF, mean against the mean
     - result
   * - A
     - stock clustering
     - 541 / 359
     - 280..402
     - +11
     - 4,328 hold endpoints, repair stopped at 7,952 buffers (RSZ-0060)
   * - B
     - leaves of 20 within 30 um, gates by 4 within 60 um
     - 553 / 368
     - 289..409
     - +44
     - input branch worse
   * - C
     - B and ``-delay_buffer_derate 0``
     - 553 / 368
     - 289..409
     - +44
     - identical to B
   * - D
     - leaves of 12 within 20 um, gates by 2 within 40 um
     - 475 / 320
     - 267..366
     - -13
     - kept

``-balance_levels`` is obsolete in this OpenROAD and changes nothing.

Engine clock pins
=================

Hung on the nearest tap of the register tree whose arrival fit, the north
and south engines found no early enough tap within 60 um (377 against a
295 target at SS). Moving clock gates to other taps to even their branches
(tried once) overloaded the taps and widened the spread, and was dropped.
Each engine pin now hangs on a buffer chain of its own: a shared head from
the clock port along the middle channel to the spine, then up or down the
spine's centre and across to the pin, with the number of stages set at the
fast corner in up to three rounds.

.. list-table::
   :header-rows: 1

   * - engine
     - stages
     - pin arrival at FF
     - lead on the spine's mean (250.8)
   * - w1, e1
     - 5
     - 133.9, 134.6
     - 117, 116
   * - w2, e2
     - 4
     - 131.7, 131.2
     - 119, 120
   * - w0, e0
     - 2
     - 146.4, 171.7
     - 104, 79
   * - w3, e3
     - 2
     - 154.8, 158.6
     - 96, 92

The row 0 and row 3 engines stand about 250 um of spine from the clock port,
which no chain covers in the time the window allows; hold repair takes up
their 10 to 40 ps.

Repair
======

With the scan chains in place, 11,706 endpoints missed hold by the 10 ps
margin after the tree, about 3,800 of them queue scan inputs, where a chain
steps between clock-gate branches up to 45 ps apart. Repair stopped at its
ceiling twice (8,490 buffers, then 8,461 with the kit's delay cells allowed),
with 78 ps of TNS left. With the ceiling at 40% of the instances the tree
stage finished: 11,860 and 1,548 hold buffers, 49,521 cells, 84.8% of the
core with the engines, setup -66.1 ps on the one path from ``scan_in[32]``
to a BIST synchronizer, hold -31.5 ps on a drain merge register.

Global route then stopped at pin access: the top's M5 straps stood in front
of engine L2 pins (DRT-0073). The grid now keeps its M5 straps out of the L2
pin columns; a check of the rebuilt grid found none of the 4,368 L2 pins in
line with a strap.

Top through the tree at commit 42a0102
=======================================

``make top-gds`` against the recorded engine's views (``build/dve``), with
the strips, the grid's L2 keep-outs and the west engines on the M5 tracks.
Figures from the stage summaries and reports (setup SS, hold FF, placement
parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS / TNS
     - cells
     - note
   * - placement
     - -8.8 / -8.8
     -
     - 33,586
     - 82.1% of the core with the engines; 615.60 x 187.92 um
   * - scan
     - -8.8
     -
     -
     - 13 chains of 1,025 and 1,026 cells, 3 lockup latches
   * - clock tree and repair
     - -67.6 / -585.5
     - -45.6 / -148.0
     - 48,896
     - 11,413 hold endpoints, 11,560 and 1,208 hold buffers
   * - global route and repair
     - -25.6 / -85.2
     - +8.5 / 0
     - 50,947
     - overflow 0, antennas 0; 1,105 hold buffers for the 15 ps margin, then the 25 ps functional pass; 84.9%

::

  clk: mean register arrival 251.3 ps over 13291 registers, engine pin target 131.3 ps
  round 3: u_engine_e1/clk 134.6 ps (+3.3) over 5 stages
  round 3: u_engine_w2/clk 131.6 ps (+0.3) over 4 stages
  round 3: u_engine_e0/clk 171.9 ps (+40.7) over 2 stages
  round 3: u_engine_w3/clk 155.3 ps (+24.0) over 2 stages

The worst setup path runs from ``scan_in[32]`` to the first stage of a BIST
done synchronizer (-67.6 ps against half a period of input budget); the worst
hold, -45.6 ps, lands on a BIST start register's scan input. Global route
and its repair left no overflow and no antenna violation; setup -25.6 ps
(five endpoints, worst ``scan_out[0]`` against its half-period budget) and
hold +8.5 ps on global-route parasitics. The detailed route had only just
started when this record was written, so the top has no GDS yet.

tck leaves and hold passes (trial at the clock tree)
====================================================

The sign-off run of ``runs/top-signoff.rst`` failed the clock slew limit on
245 ``tck`` pins (255.8 ps at TT against 60). In the clock tree stage of
the rebuild at commit ``eb286cd`` the reason is plain: the tree builder hung
groups of 7 to 20 TAP registers straight on level-3 buffers up to 130 um
away (``clkbuf_3_1_0_tck_regs`` at y = 178.7 um drives registers at y = 305
to 309 um), and some leaf nets of ``u_tap.status_clock`` span 150 um. The
worst ``tck`` clock pin read 181.2 ps on placement parasitics.

``flow/clock_top.tcl`` now splits such nets after the tree is built
(``repair_clock_leaves``, ``tck`` only): sinks are grouped within 20 um,
the driver moves to its largest group when that lies more than 30 um away,
and every other group gets a copy of the driver on the same input. The top's
hold passes also run twice, first with setup kept and then as asked. The
clock tree stage run with both changes on the rebuild's scanned placement
(scratch folder, engine views of that rebuild):

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - worst tck clock pin slew
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cells
   * - flow at ``eb286cd``
     - 181.2 ps
     - -78.5 / -572.5
     - -39.4
     - 48,844
   * - with the two changes
     - 37.7 ps
     - -78.5 / -586.9
     - +5.8
     - 48,885

``clock leaves: 11 drivers moved to their sinks, 18 copies added``. The
setup misses are unchanged: ``scan_out`` ports and the drain clock gates'
enables. The delay cell on the ``shd_ready`` port (174 ps at SS) stays
even with setup kept, since repair weighs the cell's fast-corner delay
against the slow-corner slack. Not routed yet.

Scan ports by their engines (trial at the clock tree)
=====================================================

Every scan port sat in the middle west channel, so ``scan_out`` of the
north and south engines ran up to 150 um further than needed, and missed
its budget after the tree (``scan_out[28]`` from e3, ``[16]`` from e0,
``[12]`` and ``[13]`` from w3). ``flow/floorplan.tcl`` now puts the
``scan_in`` and ``scan_out`` ports of the chains through engines in rows 0
and 3 in the upper and lower west channels, beside the rasterizer slots (32
ports moved, 59 stay in the middle). The top taken from floorplan through
the clock tree with this and the two changes above (scratch folder, engine
views of the rebuild at commit ``eb286cd``), read by one STA session on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - worst ``scan_out``
     - worst clock gate enable
     - setup WNS / TNS (stage report)
     - hold WNS
     - cells
   * - rebuild at ``eb286cd``
     - -94.0 ps (``scan_out[28]``)
     - -65.6 ps
     - -78.5 / -572.5 ps
     - -39.4 ps
     - 48,844
   * - ports moved, tck leaves, hold passes
     - +27.1 ps (``scan_out[29]``)
     - -94.6 ps (``u_drain_final.u_main_gate``)
     - -94.5 / -264.6 ps
     - +7.4 ps
     - 48,145

Placement came out at +76.1 ps (was +3.3). The worst path of the stage is
now ``scan_in[32]`` to the first cell of the top's first chain, the first
stage of a BIST done synchronizer in the ``tck`` domain (-94.5 ps, was -58.5
in the rebuild): the port's input delay is on ``clk``, so the hop is a
``clk`` to ``tck`` crossing held to one period from the mean register
arrival, which leaves about 130 ps for the wire from the west edge. Starting
the ``tck`` cells at the cell nearest the port gave -82.5 ps and was not
taken. The drain clock gates' enables behind the ``shd_ready`` delay cell
are the other open misses.
