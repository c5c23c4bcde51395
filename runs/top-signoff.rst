=====================================
Top level: first whole sign-off run
=====================================

The database
============

The top routed at commit ``2a7f6ac`` (``make top-gds``, build/dve,
:doc:`top-route`): detailed route of 57 iterations in 4 h 06 min at eight
threads, ending with 2 violations (metal spacing on M6 between the ``tck``
pin and the ``ring_in_data[1]`` and ``ring_in_data[13]`` pins at the west
edge, y = 308 um). Finish and GDS at commit ``5c13134`` from
``5_2_route.odb`` (the ECO stage is off, see below), written again without
time stamps at commit ``b2a752b``.

Extracted at finish: setup -115.8 ps, TNS -316.5 ps, hold -9.9 ps,
50,470 cells, 84.9% of the spine's rows.

The ECO stage
=============

``flow/eco.tcl`` on this database (commit ``5c13134``, build/dve/eco.log):
the repair took setup from -115.8 to -29.1 ps (9 cells resized) and hold
from -9.9 to +10.1 ps (20 hold buffers), and repaired 23 slew limits with 24
buffers; 44 new cells, 95 nets touched, 51 wires destroyed. Its detailed
route then read 642,546 violations at 20% of the first iteration and
811,330 at 30%, against 4,364 and 5,403 in the top's first route, and was
stopped. The same method on a copy of the routed engine (560 hold buffers
at a 16 ps margin) read 282,438 at 40% against 1,249. The counts look as
if the router laid new wires over the kept ones; that was not examined
further. The stage is off for
the top (``TOP_ECO`` in the Makefile) until an incremental route is found
that keeps the untouched nets.

Sign-off
========

``make signoff-dve`` (``signoff run signoff/dve.toml``, all checks, four
modes, SS, TT and FF) at commit ``5c13134``, build/signoff/dve, 3,847 s at
ten jobs. A first attempt stopped after 30 minutes on two findings, both
mended in that commit: the four mirrored east engines stood 77.76 um west of
their place in the GDS (``def_to_gds.py`` had passed the engine's LEF by a
relative path, which the technology file counts from the DEF's folder and
skips without an error), and the BIST crossings were named as in the
synthesized netlist, not at the engine pins of the flat routed netlist.

Verdict SIGNOFF FAIL, 23 checks passed. Every failure below was then
listed in ``signoff/pending`` with its figure (commit ``b2a752b``), the
engine was run again on its GDS written without time stamps (SIGNOFF PASS,
27 checks, the same recorded figures), and the top's run was repeated with
``--record`` at that commit (``make signoff-dve SIGNOFF_FLAGS=--record``,
3,974 s): SIGNOFF OPEN, 24 checks passed, open: ir, drc, slack, clocks,
electrical, with the same figures as below; levels passed and the top's
figures stand in ``runs/signoff.csv``. Power with the engines counted at
their own run's 23.34 mW each: 201.11 mW (the top's own cells 14.38 mW).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - result
   * - slack
     - setup -109.6 ps at SS in func, scan_capture and mbist, 4 endpoints,
       TNS -209.2 ps: ``rast_valid`` to ``clone_1_u_input_gate.u_icg/ENA``
       (-109.6) and ``u_input_gate.u_icg/ENA`` (-58.9), ``rast_data[173]``
       to ``ready_register`` (-29.8), ``scan_in[32]`` to a BIST done
       synchronizer (-10.8, max-delay group). Output setup -59.6 ps:
       ``scan_out[13]`` from engine w3 and ``scan_out[0]`` from w0 (-35.3).
       Hold -8.1 ps at FF, one endpoint: ``scan_in[39]`` to a drain skid
       register's SI; SS +14.6, TT +3.5.
   * - clocks
     - ``clk`` port registers spread 103.7 ps at SS (77.0 TT, 63.0 FF)
       against 56.1 ps, 180 of 674 (input-queue slot registers early);
       ``tck`` clock slew 255.8 ps at TT against 60 ps on the TAP registers,
       245 of 13,926 clock pins. Latency: ``clk`` 396 ps mean at SS,
       ``ring_clk`` 239, ``tck`` 303.
   * - electrical
     - slew over 320 ps on 148 pins at SS, 20 at TT and FF. The worst
       are a TIELO cell that holds 14 clock gates' test enables low across
       the top (832 ps at ``u_tap.u_status_gate.u_icg/SE``) and the
       ``test_mode`` net (811 ps at ``_38577_/A2``, 509 ps at the port),
       which case analysis held at 0 while the flow repaired, so it was
       never buffered. The rest lie at 321 to 472 ps on routed wires.
   * - ir
     - VDD 6.28% (43.9 mV at ``input73``, 122.8, 607.8 um), VSS 6.71%
       (46.9 mV) against 2.0%. The drop map (ir/VDD.voltage.csv, 20 x 40 um
       bins) puts 35 to 44 mV in the strip above the north engines, over the
       spans of their L2 pins, where the grid keeps M5 off the pin buses and
       only the M1 and M2 rails feed the cells; 9.6 to 12.6 mV in the south
       strip, and at most 7.3 mV (1.0%) elsewhere.
   * - drc
     - 513 markers of M6.W.2 (M6 wider than 640 nm in the vertical) and
       34,960 of V6.S.1-2-3 (V6 closer than 45 nm), all in the top grid's
       M5-to-M8 via stacks under the 1.6 um M8 straps (the M6 landing is
       0.12 x 1.57 um, the V6 array 24 x 2 cuts at 66 nm). 236 of the
       1,178 windows ran.
   * - levels
     - the engine's GDS had been written again (with a new time stamp) since
       its own run; mended by writing GDS without time stamps (commit
       ``b2a752b``) and running the engine again; passed in the recorded
       run.
   * - record
     - no row for the top in ``runs/signoff.csv``; written by the recorded
       run.

Passed: lock, size, design, structure, bench, coverage, equiv, rtl,
gatesim, placement, grid, macros, crossings (13 of 13), lvs (7 of 7), power
(14.38 mW for the top's own cells; the engines count in their own run),
mutants, parasitics, corners, exceptions, constrained, sdc, routing, goals.
Not applicable: frozen, antenna (the kit has none), rebuilt, faults.

Own checks on the routed levels
===============================

Run at commit ``b2a752b`` on the same files.

- ``make clock-report``: PASS. Flat, eight engine copies, slow corner:
  ``clk`` 44,451 sinks, 315 to 551 ps, skew 235 ps (engine registers
  31,032, top registers 13,291 at 315 to 488 ps); ``ring_clk`` 1,101 sinks,
  skew 106 ps; ``tck`` 614 registers, 272 to 392 ps. The engine pins of
  ``clk`` arrive at 242 to 269 ps, 171 ps ahead of the top registers' mean.
- ``make scan-check-final``: PASS. Shift simulation through the routed
  netlists: engine 4 chains, 4,023 bits; top 45 chains of 1,003 to 1,026
  cells, 46,954 bits, no error.
- ``make flat-timing``: FAIL at the slow corner in func, scan_capture and
  mbist: setup -166.4 ps (TNS -839.1 ps), ``rast_valid`` to the input clock
  gate, then ``rast_data[173]`` to ``ready_register`` (-86.6),
  ``scan_in[32]`` to a BIST done synchronizer (-67.6), ``scan_in[13]`` into
  engine w3 (-64.5). Hold passes in every mode (worst +0.5 ps at fast,
  against -8.1 ps in the top's own run); scan_shift passes.
- ``make check-targets-final``: SLVT 0.1% at the top, 0.0% for the chip;
  channels 11.856 um; signal layers engine M2 to M6, top up to M7 (a first
  pass counted the top's M9 supply pins as signal wires; mended at commit
  ``b2a752b``); chain balance 2.24%; scan distance 2.61% of the routed
  signal wire (engine 2.83%, top 2.14%); engine utilization 52.6% against
  46% fails; the top's IR share 6.27% (VDD) and 6.70% (VSS), 7.84% and
  8.38% at 1.25 times peak, fails, and with the engine's 0.33% and 0.36%
  the split reads 8.17% and 8.74% against 3% (run again once the engine's
  run was repeated).

What it calls for
=================

Read from the paths, the drop map and the via stacks.

- Grid, in the flow at the commit that lands this record (``flow/pdn.tcl``):
  the M5-to-M8 connection takes six rows of cuts at a 0.08 um pitch. On the
  top's floorplan, with the grid alone streamed to GDS, the kit deck's
  M6.W.2 and V6.S.1-2-3 rules (run by KLayout on those two layers only)
  found 770 and 53,780 shapes with the old stacks and none with the new,
  with the same 6,807 stacks. Cells are kept off the bus columns of the
  north and south strips by placement blockages, their tap cells removed.
  A trial placement on that grid (scratch folder, flow of this commit):
  no cell in the four columns, WNS +18.3 ps, 33,502 cells, 82.1%. The IR
  drop of that layout is not measured until it is routed.
- Tie cells and ``test_mode``, in the flow at the commit that lands this
  note (``flow/place.tcl``, top only): ``test_mode`` is freed from case
  analysis for the port buffers and the design repair at placement, and
  each tie cell's loads get tie cells of their own beside them
  (repair_tie_fanout). A trial on the new grid (scratch folder): 26 TIELO
  and 51 TIEHI cells added, ``test_mode`` behind its port buffer,
  placement WNS +3.3 ps at 33,729 cells; after scan and the clock tree no
  tie or ``test_mode`` net breaks a limit (11 pins over, worst 362.9 ps,
  against 27 and 466.6 ps on ``test_mode`` in the routed run's tree
  stage), setup -78.5 ps, TNS -572.5 ps, hold -39.4 ps, 48,844 cells.
  An earlier reading of the two trials, which freed ``test_mode`` at the
  tree and then at placement, took the 832 ps pin for ``test_mode`` and
  the placement's 2,459 ps pins (``scan_en``, which the tree stage
  repairs) for a failure; both were misread.
- The input clock gate: its clock pin sits about 190 ps ahead of the
  registers, behind the port's hold buffers; the gate wants a later tap,
  or the hold buffers after the split to the registers.
- Port registers balanced within 56 ps, ``tck`` leaves with smaller
  clusters, and the ``scan_out`` ports placed by the engines that drive
  them.
- The west-edge pins of ``tck`` and ``ring_in_data`` farther apart on M6.

Clean rebuild and its sign-off
==============================

``make -j 3 signoff SIGNOFF_CORES=14`` from a clean clone at commit
``eb286cd`` built both levels (:doc:`top-route`, Clean rebuild) and ran the
command and the own checks in 4 h 36 min. It ended ``make signoff: FAIL in
signoff-dve scan-check``, with the engine at SIGNOFF PASS (28 checks).

The top's run (build/signoff/dve of the rebuild, about 32 minutes at
fourteen jobs) read SIGNOFF FAIL with 24 checks passed. Its failures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - no marker in a judged rule (240 of 1,197 windows). Failed only on
       the pending rows for M6.W.2 and V6.S.1-2-3, under which nothing
       failed any more: the grid's via stacks now pass the deck
   * - slack
     - setup -88.6 ps at SS in func, scan_capture and mbist (5 of 31,098
       endpoints, 162.2 ps in all), ``shd_ready`` to
       ``g_drain_half[1].u_merge.g_skid.u_skid_gate.u_icg/ENA``; output
       setup -53.7 ps, ``scan_out[16]`` from engine e0 (4 of 896, 151.7 ps
       in all). Hold passes (+1.6 ps), so the pending hold row failed
   * - record
     - wire length 694,180 um against the recorded 676,600 (the layout
       of ``runs/signoff.csv`` was the older one)
   * - clocks (open)
     - ``clk`` port registers spread 74.5 ps at SS against 56.1 (92 of
       672, input-queue slot registers early); ``tck`` clock slew 180.6 ps
       at TT against 60 (264 of 13,926 pins)
   * - electrical (open)
     - 56 pins over 320 ps at SS (worst ``_28480_/Y`` 423.3 ps), 2 at TT
       and FF (``place8342/A`` 355.1 ps); none on a tie cell or on
       ``test_mode``, against 148 pins and 832 ps before
   * - ir (open)
     - VSS 9.09% (63.6 mV at ``input485``, 45.3, 607.5 um) against 2.0%;
       VDD within it (13.1 mV, 1.87%)

Power 201.37 mW with the engines, LVS 7 of 7, crossings 13 of 13,
gatesim 22 of 22.

The drop map (ir/VSS.voltage.csv, 20 x 40 um bins) puts 63.6 mV over
x = 0 to 60 um in the north strip's top row (y = 607.5 um), 33.9 to
42.7 mV over x = 0 to 60 um at y = 440 to 480 um, 25 to 27 mV at
y = 160 to 200 um and 20 mV in the south strip at the west edge. VDD
stays under 13.1 mV everywhere, so those rows' VSS rails reach the grid
through less than their VDD rails do.

Own checks of the same run:

- ``scan-check`` FAIL: scan distance 54,739 um against 1,755,292 um of
  placed HPWL, 3.12% against 3% (top 2.46%, engine 3.44%); no pending row
  had been written for it. On routed wire the same chains read 2.58%.
- ``four-state`` PASS, ``check-targets`` PASS (placement),
  ``scan-check-final`` PASS, ``clock-report`` PASS.
- ``check-targets-final`` OPEN: engine utilization 52.6%; VSS share of
  the top 9.09% (11.36% at 1.25 times peak) and the VSS split 11.72%
  against 3%; VDD split 2.67% passes; SLVT 0.1% at the top (58 cells),
  channels 11.856 um, layers M6 and M7, chain balance 2.24%, scan wire
  2.58%.
- ``flat-timing`` OPEN: setup -155.4 ps at the slow corner in func,
  scan_capture and mbist, ``shd_ready`` to the five drain clock gates
  (-155.4 to -58.9 ps), and ``scan_in[32]`` into a BIST done synchronizer
  -73.0 ps; hold passes everywhere (+1.6 ps); scan_shift passes.

``signoff/pending`` was then brought up to date (commits ``4af369b`` and
``7a02c91``): the hold and DRC rows removed, the other rows given the new
figures, and a row for the placement-stage scan check.

Recorded run
============

``signoff run signoff/dve.toml -j 12 --record`` at commit ``4af369b`` on
the same build files (the rebuild's folder; the bench with the macro read
count check of commit ``c7f4732``), 1,987 s: SIGNOFF OPEN, 25 checks
passed, open ir, slack, clocks and electrical with the figures above, DRC
passed (3 of 3), bench, gatesim (22 of 22) and mutants passed with the new
bench, and 17 figures written to ``runs/signoff.csv`` (wire length
694,180 um, power 201.37 mW, setup -88.6 ps, hold +1.6 ps).

The 46% outline run
===================

``signoff run signoff/dve.toml --record`` on this session's top (flow and
constraints at commit ``eff05e8``, finished again at ``14908e5``) after the
engine's own run (SIGNOFF PASS, 30 checks): SIGNOFF OPEN, 26 checks pass,
open in slack, clocks and electrical, every miss in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - clean rebuild (``eb286cd``)
     - this run
   * - outline
     - 187.920 x 615.600 um
     - 207.792 x 615.600 um, 127,916.8 um2
   * - setup at SS
     - -88.6 ps, 5 endpoints (``shd_ready`` to the drain gates)
     - -3.4 ps, 1 endpoint (``rast_valid`` to the input gate's clone)
   * - output setup
     - -53.7 ps (``scan_out[16]``)
     - passes
   * - hold at FF
     - +1.6 ps
     - -1.8 ps, 2 endpoints (``u_tap.status_shift``)
   * - ``clk`` port skew at SS
     - 74.5 ps, 92 registers
     - 73.7 ps, 64 registers
   * - clock slew at TT
     - 180.6 ps on ``tck`` registers
     - 227.4 ps on 119 input-queue slot registers; ``tck`` passes
   * - signal slew at SS
     - 56 pins, worst 423.3 ps
     - 34 pins, worst 447.1 ps
   * - static IR drop
     - VDD 1.87%, VSS 9.09%, fed over the M9 pins
     - VDD 1.86%, VSS 1.93%, fed at 48 bumps a rail
   * - power
     - 201.37 mW
     - 205.82 mW (192.02 mW of it the engines')
   * - signal wire
     - 694,180 um
     - 695,218 um

DRC, LVS, routing, parasitics, gatesim (22 of 22), crossings, equivalence,
mutants and the grid pass. The own checks on the routed levels:
``check-targets-final`` passes (engine 46.9%, IR split 2.686% VDD and
2.798% VSS at 1.25 times peak, scan wire 2.54% of routed wire),
``scan-check-final`` and ``clock-report`` pass, ``four-state`` passes and
``flat-timing`` fails (setup -24.5 ps on the east L2 inputs into engine e0,
which the top alone reads through the engine's view within its slack;
hold -1.8 ps on the same TAP registers).

The first sign-off of this run, before the finishing stage renamed 30 clock
buffers off their nets' names, errored in gatesim, equivalence, rtl,
structure, crossings, power and ir, because the netlist could not be read
(``final.v`` line 120397), and its parasitics check missed those 30 nets. A
second one ran beside the engine's and read the engine's power as absent,
since that run had not yet written its report; its figures are not used.

Open, in the order of their cause:

* ``rast_valid`` into the input clock gate: the gate is clocked high in the
  tree, about 200 ps ahead of the port's reference.
* The port-register balancing added late leaf buffers at the centroid of
  early registers spread over the queues; the routed nets were slow (227.4
  ps of clock slew) and the registers still early. Leaf nets need a bounded
  diameter, as the ``tck`` leaves now have.
* The TAP's status shift register misses hold by 1.8 ps on ``tck``.
* Signal slew on output port buffers' inputs and a few long nets.
