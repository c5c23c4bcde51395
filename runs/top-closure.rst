==============================================
The top with the mended clock plan and views
==============================================

We built the top again from its floorplan with the flow of commit
``f050f47``, on the engine routed at ``80fb2a3``. The engine was not
changed, and its sign-off passed again at commit ``f87d349`` (SIGNOFF PASS,
30 checks, the same figures). The build folder held the earlier run's
files, so make ran only the engine's views and the top from its floorplan:

::

  make CTS_SOURCE=3_scan ENGINE_VIEW_SOURCE=6_final signoff-layout

The flow ran at 4 threads, with detailed routing and the ECO route pinned at
12. Detailed routing took 1 h 10 min and the ECO round 59 min, each ending
with 0 violations.

What changed
============

Each change answers a miss of the routed top of commit ``eff05e8``
(:doc:`top-signoff`, :doc:`top-eco`, :doc:`flat-timing`).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - miss at ``eff05e8``
     - cause
     - change
   * - clock slew 227.4 ps at TT on 119 slot registers
     - the input clock gate's leaf buffers stood in the spine, with slot
       registers up to 94 um away on one net
     - ``clk`` and ``ring_clk`` leaf nets are split and moved to their
       registers like ``tck``'s (31 buffers moved, 277 copies)
   * - ``clk`` port skew 73.7 ps against 56.1
     - registers near the spine on those same nets came early once routed
     - the split above, and port registers balanced to within 30 ps of the
       mean in place of 40
   * - setup -3.4 ps at ``clone_1_u_input_gate.u_icg/ENA``
     - the tree builder's clone stood in a west channel, 170 um from its
       enable's source
     - the clone moves to its enable's column, at its registers' height
   * - flat timing -24.5 ps on e0's L2 inputs
     - the engine's view, written at 0 ps transition and without derate
     - slow view at 110 ps, 20 ps more setup uncertainty at the engines'
       clock pins, and a buffer beside each engine clock pin
   * - hold -1.8 ps, 34 slew pins at SS
     - no repair on routed wires
     - the ECO round on by default (``TOP_ECO=eco``)

The ECO round of this run also moved eight input buffers to their pins
(commit ``f050f47``). That was a mistake, and commit ``af8aea4`` takes it
out (see below).

Stages
======

Figures from the flow's own summaries, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - ``eff05e8``
     - this run
   * - tree: setup, hold, cells
     - -24.8, +3.0, 48,965
     - -9.6, +3.5, 48,605
   * - hold cells (tree, global route)
     - 12,230 and 1,937
     - 11,909 and 605
   * - global route: setup, hold, cells
     - -10.8, +10.5, 51,197
     - -11.9, +11.2, 50,294
   * - routed and extracted: setup, hold
     - -17.3, -1.8
     - -44.3, +5.2 (before the ECO)
   * - final: setup, hold, cells
     - -17.3, -1.8, 51,197
     - -56.7, +6.2, 50,304

On the global route, the port registers of ``clk`` read 426.0 to 493.6 ps
at SS (mean 459.1), and no register clock pin read more than 48 ps of
slew at SS.

Sign-off
========

``signoff run signoff/dve.toml -j 14`` at commit ``f050f47`` gave SIGNOFF
FAIL with 25 checks passed. The pending list was then brought to this run,
and the recorded run at commit ``07cb783`` (``signoff run signoff/dve.toml
-j 12 --record``, 30 minutes) gave SIGNOFF OPEN with 26 checks passed,
open: ir, slack, electrical. Its figures are the same and stand in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - ``eff05e8`` (recorded)
     - this run
   * - ``clk`` port skew, SS
     - 73.7 ps, 64 of 672 over 56.1
     - 53.7 ps, passes
   * - clock slew, TT
     - 227.4 ps on 119 pins
     - 24.5 ps, passes
   * - hold
     - -1.8 ps at FF
     - +6.2 ps at FF, passes
   * - setup, SS
     - -3.4 ps, one endpoint
     - -44.2 ps at the clone's enable and -26.7 ps at the original gate's
   * - output setup, SS
     - passed
     - -2.2 ps, ``u_engine_w3/scan_out[0]`` to ``scan_out[12]``
   * - signal slew, SS
     - 34 pins, worst 447.1 ps
     - 39 pins, worst 562.5 ps (``_29879_/A``)
   * - static IR drop
     - VDD 1.86%, VSS 1.93%
     - VDD 2.13% at (61.9, 159.0) um, VSS 1.74%
   * - DRC, LVS, routing, parasitics
     - pass
     - pass

Own checks on the routed files: ``make clock-report`` passes. The top's
registers span 368.2 to 482.1 ps of ``clk`` at SS (315 to 488 at
``eff05e8``), and the engine pins lead their mean by 101.8 ps at FF. ``make
flat-timing`` fails. Its setup is now the top's own -44.2 ps, so the L2 gap
of :doc:`flat-timing` is closed. Hold reads -3.9 ps at FF (TNS -13.2 ps)
from queue 7 into engine e3's quad input registers, where the top alone
reads +6.2 ps. The fast view has no derate either, and the top gives the
engines' clock pins no hold uncertainty for it.

What went wrong
===============

- Enable setup. The split leaves lengthened the input gate's own subtree.
  The port registers' mean, which is the ports' reference, moved 29 ps
  later against the gates' clocks (971.0 against 942.3 ps at the tree
  stage). Once routed, the clone's clock came 26 ps earlier than its
  estimate. The enables then missed by 44.3 ps before the ECO.
- The ECO's port buffers. The placer had put the ring input buffers beside
  the ring registers in the upper west channel, and rast_valid's beside its
  enable logic, each 150 um from its pin, because the pin order along the
  west edge crosses them over. The move put the long wire behind each
  buffer, where no stage was timed (the session reads the routed wires as
  they were), and so left 217 um of unbuffered wire into the enable logic
  (-44.3 to -56.7 ps) and 562 ps of slew at the ring registers. Commit
  ``af8aea4`` takes the move out. The fix belongs in the pin order.
- Slew. The ECO repairs 12 slew limits and then routes the whole level
  again, which makes others. 39 pins read over the limit at the end.

``make check-targets-final`` fails on the VDD split (3.025% at 1.25 times
peak against 3%, the top's share 2.661% against 2.50%). VSS (2.566%), SLVT,
engine utilization (46.9%), channels, layers, chain balance and the routed
scan wire (2.51% against 3%) pass.

``make scan-check-final`` passes: the shift simulation through the routed
netlists checked 46,954 bits over 45 chains (1,003 to 1,026 cells, 2,052
shift cycles) with no error. Not run: the hold report on this layout. The
run's ``eco.hash`` was rewritten by a make of a later commit, which was
stopped before it changed any layout file.
