=========================
Top level: route attempts
=========================

First detailed route
====================

``make top-gds`` at commit ``42a0102`` (build/dve). Global route: no
overflow, no antenna violation, setup -25.6 ps, hold +8.5 ps, 50,947 cells.
The detailed route (eight threads) stopped in its first iteration with
DRT-0255, no path for ``drain_data``, ``drain_payload`` and
``bist_fail_addr`` pins of engines in rows 2 and 3. The router's DRT-0419
warnings named the same engines: their M6 pins had no track through their
centre. The engines' side pins are on M4 (0.048 um pitch) and M6
(0.064 um); the rows had been snapped to 0.048 um only, which put rows 0 and
1 on both grids by chance and rows 2 and 3 a third of an M6 pitch off.

Fix (commit ``2a7f6ac``): engine rows round to 0.192 um, the smallest step on
both pitches, which keeps the three channels at 11.856 um; the floorplan's
legality step now fails when any signal pin of a block has no track of its
layer through its centre. On the old floorplan that check names the
``bist_done`` pins of e2, e3, w2 and w3; on the new one and on the engine it
passes.

Second run
==========

``make top-gds`` at commit ``2a7f6ac`` (build/dve), stage summaries:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - placement
     - -27.0
     - -27.0
     - 
     - 33,553
     - 82.1%
   * - scan (13 chains of 1,025 to 1,026 cells, 3 lockups)
     - -27.1
     - 
     - 
     - 
     - 
   * - clock tree and repair
     - -72.7
     - -449.5
     - -32.4
     - 48,392
     - 84.7%
   * - global route and repair (no overflow, no antenna)
     - -63.6
     - -158.7
     - -9.2
     - 50,470
     - 84.9%

Setup misses at global route: ``rast_valid`` to the input clock gate's
enable (-63.6 ps; two hold buffers at the port take 133 ps before the
split, and the gate's clock arrives 191 ps before the registers'),
``scan_out[1]`` and ``scan_out[0]`` from engine w0 (-37.3, -11.6),
``scan_in[32]`` to a BIST done synchronizer (-3.2) and ``shd_ready`` to the
drain's clock gate (-1.0). Hold misses: input-queue registers, worst -9.2 ps.
Limits: the ``test_mode`` net, held at 0 by case analysis in the flow's
SDC, was never buffered and reached 733 ps of slew against 320 ps.

Detailed route, eight threads: iteration 0 took 37 min and left 20,885
violations, iteration 1 took 68 min and left 3,131 (most on M2 and M3:
end-of-line keep-out, spacing, shorts), and the count then fell to 50 by
iteration 3 and to 2 (metal spacing on M6) by iteration 51, about four hours
into the stage, where it stood through the stubborn-tile iterations that
followed. The stage ended after 57 iterations and 4 h 06 min with those 2
(``tck`` against ``ring_in_data[1]`` and ``[13]`` at the west edge, M6).
The spine at 84.9% is the cause of the long route: its density, most of it
hold buffers on scan inputs, is the next thing to reduce. Finish, GDS and
the whole sign-off run of this database are in :doc:`top-signoff`.

The ECO stage (``flow/eco.tcl``, commits ``590da7e`` and ``ea25957``) follows
the detailed route: it extracts the routed wires, and where setup is under
5 ps, hold under 8 ps or a limit is broken, repairs the limits (with
``test_mode`` freed), setup and hold, legalizes only new and resized cells,
drops the wires of touched nets and routes again. On the engine (a copy of
its routed database) the trigger read setup +44.5 ps and hold +9.5 ps and
left it unchanged; the repair branch was run there through the hold repair
(236 hold buffers at a 25 ps margin, since lowered to 10 ps), legalization
and the start of the detailed route, which was stopped: its detailed route
routes the whole block again, about as long as the first.

Reproducibility
===============

``make signoff`` from a clean clone (commit ``a2c7da8``, continued at
``590da7e``) rebuilt the engine to the same final netlist, DEF, GDS and
timing views byte for byte, and the top through its clock tree with the same
summaries. Its global route found 1,123 hold endpoints against 1,150 here:
placement's mirroring step flipped one cell differently. It was stopped at
the top's detailed route to free the cores.

Third run, through global route
===============================

``make top-gds`` at commit ``106ea85`` (the grid's via stacks and the
strips' bus columns in ``flow/pdn.tcl``, ``test_mode`` buffered and tie
cells split in ``flow/place.tcl``; build/dve, the routed database of the
second run kept aside):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - placement
     - +3.3
     - 0
     - 
     - 33,729
     - 82.2%
   * - scan (13 chains of 1,025 to 1,026 cells, 3 lockups)
     - +3.3
     - 
     - 
     - 
     - 
   * - clock tree and repair
     - -78.5
     - -572.5
     - -39.4
     - 48,844
     - 84.7%
   * - global route and repair (no overflow, no antenna)
     - -63.2
     - -235.2
     - +6.1
     - 51,251
     - 84.9%

At global route the worst setup paths run from ``shd_ready`` to the drain
clock gates' enables (-63.2 and -54.9 ps at two of them), then
``scan_out[16]`` from engine e0 (-38.9 ps); ``rast_valid`` to the input
clock gate no longer misses. Hold passes on global-route parasitics (+6.1
ps, against -9.2 in the second run). One pin breaks the slew limit
(``place6223/A``, 382.9 ps), against the second run's unbuffered
``test_mode`` net. The detailed route started after this and had not ended
when this record was written.

Clean rebuild
=============

``make -j 3 signoff SIGNOFF_CORES=14`` in a clean clone at commit ``eb286cd``
(the flow of ``106ea85`` with the top's detailed route pinned at twelve
threads), on a machine with an empty build folder, from 20:49 to the end of
its own checks. The engine came out with the same stage summaries and sign-off figures as its recorded run (setup +44.5 ps, hold +5.3 ps, 23.34 mW). The top:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - utilization
   * - placement
     - +3.3
     - 0
     - 
     - 33,729
     - 82.2%
   * - scan (13 chains of 1,025 to 1,026 cells, 3 lockups)
     - +3.3
     - 
     - 
     - 
     - 
   * - clock tree and repair
     - -78.5
     - -572.5
     - -39.4
     - 48,844
     - 84.7%
   * - global route and repair (no overflow)
     - -74.0
     - -244.9
     - +9.7
     - 51,255
     - 84.9%
   * - detailed route, finish (extracted)
     - -79.2
     - -321.1
     - +1.6
     - 51,255
     - 84.9%

Placement and the tree repeat the third run exactly; global route differs a
little (-74.0 ps against -63.2, hold +9.7 against +6.1). The detailed route
took 1 h 59 min at twelve threads (iteration 0 17 min, 20,389 violations;
iteration 1 3,006; 57 iterations) and ended with the same 2 M6 spacing
violations between ``tck`` and ``ring_in_data[1]`` and ``[13]`` at the west
edge. The report at iteration 20 shows three more on M4 between ``clk``,
``ring_clk`` and their neighbours, all between a double-spaced clock wire
and a pin at the minimum distance; the floorplan now keeps 0.6 um clear
beside each clock port (commit ``297c83f``, not yet routed). Engine GDS at
21:23, top GDS at 00:20.

The 46% outline run
===================

The top was built again on the wider engines (this session's build; flow
and constraints at commit ``eff05e8``, the finishing stage again at
``14908e5``). The outline is 207.792 x 615.600 um (127,917 um2 against the
130,000 um2 goal), with the spine at 30.240 um and the channels at 11.856
um. Detailed routing used twelve threads, every other stage four.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS
     - utilization
     - cells
   * - placement
     - +67.8 / 0
     -
     - 83.1%
     - 33,712
   * - scan
     - +55.3
     -
     -
     - 13,327 scan cells, 13 chains of 1,025 to 1,026, 4 lockup latches
   * - clock tree and repair
     - -24.8 / -37.1
     - +3.0
     - 85.4%
     - 48,965
   * - global route and repair
     - -10.8 / -17.5
     - +10.5
     - 85.6%
     - 51,197, overflow 0
   * - detailed route
     -
     -
     -
     - 0 violations after 7 iterations, 1 h 36 min
   * - final
     - -17.3 / -19.2
     - -1.8
     - 85.6%
     - 51,197

What the new steps did in this run (``build/dve/cts.log``):

* ``tck`` leaves: 11 drivers moved to their sinks and 18 copies added.
* Port registers: 68 early registers on 8 leaf nets moved in the first
  round, 15 on 2 in the second and 3 on 2 were left after the third; the
  estimate then put the 673 port registers between 358.7 and 459.8 ps at
  SS around a mean of 400.8 ps.
* ``shd_ready`` guards: 6 delay cells at the drain registers' D pins in the
  tree stage, none needed at global route. The drain clock gates' enables no
  longer appear among the worst paths.
* The worst path at every stage after the tree is ``rast_valid`` into the
  input clock gate's clone (``clone_1_u_input_gate.u_icg/ENA``), whose clock
  arrives about 200 ps ahead of the port's reference.

The first finishing stage wrote 30 clock buffers under their output nets'
names (``tck`` leaf copies and the port registers' late leaves), and
sign-off could read neither the netlist nor those nets' parasitics. The
finishing stage now renames such an instance (commit ``14908e5``), and the
top was finished again from the same routed database.
