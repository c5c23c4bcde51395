=============================
Hold cells by endpoint class
=============================

Both levels repair hold twice: after the clock tree (``flow/cts.tcl``,
HOLD, 10 ps of margin on scan inputs and 20 ps elsewhere) and on the global
routes (``flow/route.tcl``, REPAIR ON ROUTED WIRES, 15 and 25 ps, two
rounds). The repair names its cells ``hold<n>``. At the top the clock tree
session may also use the kit's HB1xp67 to HB4xp67 delay cells
(``flow/clock_top.tcl``, DELAY CELLS FOR HOLD); the routing session keeps the
common list, which bars them. These are the "before" figures, read from the
clean rebuild's databases at commit ``eb286cd``.

The report
==========

``make hold-report`` (``scripts/hold_report.py``) reads each level's
database, follows every chain of hold cells down to its final load pins,
and from there through any logic to the timing ends. A chain is counted
once, with all its cells, in one class:

* SRAM input pins.
* Block ports: paths that start only at input ports, paths to output
  ports, and at the top the engines' input pins and paths that start only
  at engine outputs.
* Scan inputs (SI), split by the launching and capturing flip-flops'
  clocks. Each flip-flop's leaf buffer is the driver of its clock net, and
  its branch is the nearest clock gate (ICG) above it, or the clock port
  for an ungated register. A hop either stays on one leaf buffer, stays
  under one clock gate on two leaves, or crosses between branches.
* Register D pins, on paths that start only at registers or SRAMs.
* Clock-gate enables (ICG ENA and SE), and other pins (scan enable,
  asynchronous set and reset).
* Several classes, for a chain whose ends fall in more than one class.

The report fails on a database that it cannot read and on a hold cell whose
load is of no known kind. ``make own-check-failures`` holds it to that with
two cases: a buffer named ``hold999999`` put on a scan flop's clock pin
(``tests/cases/hold_report_clock_load.tcl``) and a missing database. On the
rebuild's folders the target detected all twelve of its cases, these two
with:

.. code-block:: text

   HOLD REPORT ERROR: .../hold_report_clock_load/6_final.odb: load bank_read_address\[0\]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) is of no known kind
   HOLD REPORT ERROR: no database .../hold_report_unread/6_final.odb

Run
===

``make hold-report``, at the commit that adds this record, with
``ROUTED_ENGINE`` and ``ROUTED_TOP`` on the rebuild's ``dve_engine`` and ``dve`` folders, ``HOLD_STAGES="4_cts 5_1_grt
6_final"``, and the sinks files of ``scripts/flat_timing.py clocks`` at the
fast corner on the rebuild's routed netlists and SPEF (``HOLD_ENGINE_SINKS``,
``HOLD_TOP_SINKS``; the top read with the engines' Liberty views). The six
databases take 19 s. No hold cell was left unclassified.

.. code-block:: text

   HOLD CELLS dve_engine  .../dve_engine/6_final.odb
   cells (no fillers, tap cells or macros): 23032, area 3182.9 um2
   hold cells: 5018 (21.79% of cells), area 365.8 um2 (11.49% of cell area)

   HOLD CELLS dve  .../dve/6_final.odb
   cells (no fillers, tap cells or macros): 51255, area 9260.1 um2
   hold cells: 14756 (28.79% of cells), area 1442.5 um2 (15.58% of cell area)

Routed levels (6_final), chains, cells and area in um2:

.. list-table::
   :header-rows: 1

   * - class
     - engine chains
     - engine cells
     - engine area
     - top chains
     - top cells
     - top area
   * - SRAM input pins
     - 0
     - 0
     - 0.0
     - 0
     - 0
     - 0.0
   * - block ports: from input ports
     - 454
     - 781
     - 56.9
     - 369
     - 566
     - 52.8
   * - block ports: engine input pins
     - 
     - 
     - 
     - 1,173
     - 1,278
     - 129.7
   * - scan inputs: same leaf buffer
     - 23
     - 23
     - 1.7
     - 62
     - 62
     - 4.7
   * - scan inputs: same clock gate, other leaf
     - 221
     - 223
     - 16.3
     - 726
     - 760
     - 60.4
   * - scan inputs: branch crossing
     - 1,777
     - 2,465
     - 179.7
     - 9,711
     - 9,762
     - 983.8
   * - scan inputs: from a port, engine or lockup latch
     - 6
     - 8
     - 0.6
     - 2
     - 2
     - 0.2
   * - register D pins
     - 1,099
     - 1,197
     - 87.3
     - 1,429
     - 1,537
     - 133.9
   * - clock-gate enables
     - 0
     - 0
     - 0.0
     - 0
     - 0
     - 0.0
   * - other
     - 0
     - 0
     - 0.0
     - 0
     - 0
     - 0.0
   * - several classes
     - 131
     - 321
     - 23.4
     - 698
     - 789
     - 76.9
   * - total
     - 3,711
     - 5,018
     - 365.8
     - 14,170
     - 14,756
     - 1,442.5

No hold chain serves an output port or, at the top, starts only at an
engine output. Every engine hold cell is a BUFx2_ASAP7_75t_R. At the top,
12,575 are HB4xp67_ASAP7_75t_R (1,283.4 um2), 2,179 BUFx2_ASAP7_75t_R
(158.8 um2) and 2 BUFx4_ASAP7_75t_SL; the branch crossings take 9,333 of the
delay cells and 429 buffers.

Most chains of several classes hang on a flip-flop output that feeds both
the next scan input and functional logic: at the engine 123 of 131 pair a
branch-crossing scan input with a register D pin, and at the top 491 of
698 pair one with an engine input pin (the queues' ``quad_data``) and 129
with a register D pin. 16 top chains reach D pins on paths from both ports
and registers, and 32 include a clock-gate enable.

By stage
========

Cells per class after the clock tree (4_cts) and after global routing and
its repair (5_1_grt). The detailed route and finishing stage add none, so
6_final equals 5_1_grt on both levels.

.. list-table::
   :header-rows: 1

   * - class
     - engine 4_cts
     - engine 5_1_grt
     - top 4_cts
     - top 5_1_grt
   * - block ports: from input ports
     - 680
     - 781
     - 397
     - 566
   * - block ports: engine input pins
     - 
     - 
     - 1,276
     - 1,278
   * - scan inputs: same leaf buffer
     - 0
     - 23
     - 7
     - 62
   * - scan inputs: same clock gate, other leaf
     - 34
     - 223
     - 173
     - 760
   * - scan inputs: branch crossing
     - 1,809
     - 2,465
     - 9,333
     - 9,762
   * - scan inputs: from a port, engine or lockup latch
     - 6
     - 8
     - 1
     - 2
   * - register D pins
     - 505
     - 1,197
     - 750
     - 1,537
   * - several classes
     - 221
     - 321
     - 664
     - 789
   * - total
     - 3,255
     - 5,018
     - 12,601
     - 14,756

The top's clock tree stage put in 12,578 delay cells and 23 buffers. Its
routing stage added 2,158 plain buffers, and 3 delay cells went, net 2,155.

Clock branches at the fast corner
=================================

Late arrival of ``clk`` at the registers (``flat_timing.py clocks``, func
mode, rebuild's SPEF), and the scan hops between flip-flops. Skew is the
capture flip-flop's late arrival less the launching one's, a mean over the
hops with and without a hold cell on the scan input.

.. list-table::
   :header-rows: 1

   * - level
     - clk branches
     - branch means (ps)
     - registers (ps)
   * - engine
     - 16 (15 clock gates and the ungated root)
     - 147.5 to 168.4, spread 20.9
     - 137.2 to 174.5
   * - top
     - 76
     - 221.6 to 268.5, spread 46.9
     - 209.5 to 297.1

.. list-table::
   :header-rows: 1

   * - scan hops
     - engine hops
     - with hold cells
     - skew held / rest (ps)
     - top hops
     - with hold cells
     - skew held / rest (ps)
   * - same leaf buffer
     - 1,285
     - 24
     - +0.1 / 0.0
     - 1,549
     - 63
     - +0.1 / 0.0
   * - same clock gate, other leaf
     - 399
     - 221
     - +1.3 / -1.7
     - 1,168
     - 752
     - +1.7 / -3.0
   * - branch crossing
     - 2,324
     - 1,901
     - +1.8 / -8.3
     - 10,594
     - 10,335
     - +0.4 / -14.3

The engine's busiest crossings run both ways between sibling gates (125
hops from ``u_drain.u_first_gate`` to ``u_drain.u_second_gate`` and 120
back; the same between the lanes' row, written and result gates), so the
chains, ordered by placement, step back and forth between registers of
neighbouring branches. At the top the drain merge's main and skid gates and
the queue entries' gates lead the same way.

Reading
=======

* Scan inputs dominate both levels: 54% of the engine's hold cells and 72%
  of the top's, nearly all on hops that cross between clock-gate branches
  (49% and 66% of all hold cells). Most chains of several classes serve a
  scan input as well.
* The class follows the clock structure, not the branch means. A hop that
  stays on one leaf buffer almost never has a hold cell (2% and 4% of
  such hops), a hop under one gate has one about half the time (55% and
  64%), and a hop across branches nearly always (82% and 98%). The held
  crossing hops show a mean late-arrival skew of +1.8 and +0.4 ps, so the
  capture clock is not measurably later. What changes with the class is how
  far up the tree the two clock paths part, and so how much of them lies
  outside their common part, where the hold check keeps the 5% early and
  late derates. That share was not measured per hop.
* Register D pins are the second class at the engine (24%), and they more
  than double on the routed wires (505 to 1,197 at the engine, 750 to
  1,537 at the top), as do same-gate scan hops (34 to 223, 173 to 760).
* Block ports hold 16% of the engine's cells (``quad_data``, ``l2_in_data``
  and ports through logic) and 12% of the top's, nearly all on the engines'
  ``quad_data`` and ``l2_in_data`` pins and the ``rast_data`` port.
* No hold cell serves an SRAM pin or a clock-gate enable alone.

Not checked
===========

* The classes are drawn from the netlist, not from the timing path that
  made the repair add each cell. A chain on a logic cone that reaches ends
  of several classes counts under several classes.
* The branch latencies were read on the routed netlists only, so the scan
  hop table applies to 6_final and not to the earlier stages.

After: the 46% outline run
==========================

``make hold-report`` on this session's databases: the engine at commit
``80fb2a3`` and the top at commit ``eff05e8`` (finished again at
``14908e5``, which renamed 30 buffers and changed no cell). Hold passes now
keep setup first (``flow/hold.tcl``), and the top's drain registers behind
``shd_ready`` take their delay at their own D pins; the margins are those of
the table in the specification, Clock and hold plan.

.. list-table::
   :header-rows: 1

   * - class
     - engine before
     - engine after
     - top before
     - top after
   * - block ports: from input ports
     - 781
     - 1,566
     - 566
     - 472
   * - block ports: engine input pins
     -
     -
     - 1,278
     - 1,939
   * - scan inputs: branch crossing
     - 2,465
     - 2,160
     - 9,762
     - 9,230
   * - scan inputs: other
     - 254
     - 239
     - 824
     - 877
   * - register D pins
     - 1,197
     - 1,224
     - 1,537
     - 1,090
   * - several classes
     - 321
     - 173
     - 789
     - 956
   * - total
     - 5,018
     - 5,365
     - 14,756
     - 14,564
   * - share of cells
     - 21.8%
     - 22.7%
     - 28.8%
     - 28.4%

The totals barely moved: the scan hops across clock-gate branches still
take most of them, and the cells on the engine's input ports doubled at the
wider outline, for a cause not traced yet. Chain orders
that keep to one branch cut them, at a price in scan wire
(``runs/scan.rst``).

Third release run
=================

``make hold-report`` with ``HOLD_STAGES="4_cts 5_1_grt 6_final"`` on the
folders of the third release run (commit ``a8e168b``,
:doc:`release-1.0`), without sinks files. The engine's figures are those of
the 46% outline run above (its layout is the same). The top, by stage:

.. list-table::
   :header-rows: 1

   * - class
     - top 4_cts
     - top 5_1_grt
     - top 6_final
   * - block ports: from input ports
     - 371
     - 482
     - 482
   * - block ports: engine input pins
     - 1,217
     - 1,340
     - 1,342
   * - scan inputs: same leaf buffer
     - 0
     - 21
     - 21
   * - scan inputs: same clock gate, other leaf
     - 257
     - 778
     - 778
   * - scan inputs: branch crossing
     - 9,300
     - 9,882
     - 9,883
   * - register D pins
     - 724
     - 1,009
     - 1,009
   * - several classes
     - 338
     - 415
     - 415
   * - total
     - 12,209
     - 13,932
     - 13,935
   * - share of cells
     - 25.1%
     - 27.5%
     - 27.5%

The ECO stage added three (``hold24558`` to ``hold24560``). Chains ordered
with a cost on links between branches, tried on this run's placement, put
10,271 at global route (:doc:`scan-branch`).
