===========================================
The top's ECO rounds on its routed database
===========================================

Both rounds start from the top routed by the flow at commit ``eff05e8``
(``5_2_route.odb`` of that run; its sign-off is :doc:`top-signoff`) and
the routed engine of the same run, which was not changed. Each was run by
``make`` in a build folder of its own that held copies of those
databases, with the stage hashes of every earlier stage unchanged, so
only the ECO stages, the finishing stage and the GDS ran.

Before: sign-off SIGNOFF OPEN with setup -3.4 ps (the enable of the input
clock gate's clone), hold -1.8 ps (two TAP status registers), 34 signal
slew pins (worst 447.1 ps at SS), ``clk`` port skew 73.7 ps against
56.1 ps and clock slew 227.4 ps against 60 ps at TT (119 pins).

Round 1: ``flow/eco.tcl``
=========================

Commit ``ffc51f6``, ``make top-gds-stage`` (12 threads). The repair on the
extracted routed wires: 20 buffers for 21 slew limits, one cell swapped to
SLVT for setup, 6 hold buffers at a 5 ps hold margin; 26 new cells, 54
nets touched. The whole level was then routed again from its guides:
1 h 19 min at twelve threads, 0 violations. The flow's own timing after
extraction: setup -16.4 ps, hold +5.3 ps, 51,223 cells.

Sign-off (``make signoff-dve SIGNOFF_CORES=12``, not recorded): SIGNOFF
FAIL, 26 checks passed. Hold now passes (+5.3 ps) and setup is -1.2 ps
on the same enable. The design repair had taken ``HB1xp67`` delay cells as
repeaters on long wires, because the stage frees the delay cells for the
whole repair: their outputs carry up to 40.3 fF against the cell's 23.04 fF
(13 pins), and signal slew rose to 43 pins (worst 940.3 ps at SS). The
clock misses are unchanged (port skew 73.3 ps, clock slew 228.9 ps).

Round 2: the same stage, second round
====================================

Commit ``131ba8b`` (then ``flow/eco_round.tcl``, now ``flow/eco.tcl`` with
``ECO_CLOCK_LEAVES=1``), on round 1's routed result and its extraction. Before
the repair it:

- gave a repeater to each clock leaf whose buffer stood more than 25 um
  from its sinks (9 leaves: seven of the input clock, 70 to 110 um; one of
  ``ring_clk``; one of the TAP's status clock), placed at the sinks'
  centre;
- balanced the port registers of ``clk``: 58 buffers in chains ahead of 19
  leaf buffers, which took the port registers from 340.7 to 451.1 ps
  (mean 389.9) to 385.3 to 453.6 ps (mean 404.2) in its own timing at SS;
- put a repeater halfway along the 170 um enable net of the input clock
  gate's clone.

Its repair frees the delay cells for hold only. It resized 14 cells and
added 21 buffers for 20 slew limits, swapped one cell for setup and added
14 hold buffers; 103 new cells, 172 nets touched.

The repeated registers' clocks are timed in that session without the wire
that now leads to the repeater, so they read early by that wire's delay;
their hold was repaired with 33 ps of hold uncertainty in place of the
SDC's 8 ps for that reason.

The whole level was routed again: 0 violations. The flow's own timing after
extraction was worse than before the round: setup -62.0 ps and hold
-16.4 ps (TNS -72.9 ps), 51,326 cells.

- Setup: the enable's repeater was meant for the midpoint of the 170 um
  net, which lies inside a west engine; legalization put it in the spine at
  (90.3, 217.1) um, 110 um from the gate, which stands in a west channel at
  (40.7, 156.1) um. The enable then arrives 50 ps later than before (one
  more stage, the same long wire, 121.5 ps of slew at the pin). A repeater
  for such a pin belongs beside the pin, on free rows.
- Hold: scan hops into registers whose leaf took a delay chain, such as
  ``g_queue[1].u_queue.quad_valid`` to ``g_slot[0].fields[171]`` (SI, 53 ps
  of skew at FF, no hold cell), were not repaired by the round, although
  its own timing had the chains in it. The cause was not traced.

Sign-off of round 2 (``make signoff-dve SIGNOFF_CORES=14`` in the round's
build folder, not recorded; that folder had no lock beside it):

.. list-table::
   :header-rows: 1

   * - item
     - routed (``eff05e8``)
     - round 2
   * - setup, SS
     - -3.4 ps, 1 endpoint
     - -45.5 ps, 1 endpoint (the enable above)
   * - hold
     - -1.8 ps, 2 endpoints
     - -16.6 ps at FF, 32 endpoints: ``rast_data`` inputs into slot
       registers whose clocks the chains delayed
   * - ``clk`` port skew, SS
     - 73.7 ps, 64 of 672 early
     - 57.1 ps against 56.1, 8 of 672, now late
       (``g_queue[0].u_queue.slot0_data[75]`` at 451.0 ps, mean 394.0)
   * - clock slew, TT
     - 227.4 ps on 119 pins
     - 74.8 ps on 7 pins (``ring_data[138]``), on the ``ring_clk`` leaf
       whose sinks span 132 um, which the round left
   * - capacitance
     - passed
     - 2 pins over 23.04 fF (``wire25431/Y`` 33.2 fF), round 1's delay cells
   * - signal slew, SS
     - 34 pins, worst 447.1 ps
     - 26 pins, worst 676.8 ps (``wire23456/A``); round 1 had 43, worst
       940.3 ps
   * - verdict
     - SIGNOFF OPEN, 26 checks passed
     - SIGNOFF FAIL, 25 passed (electrical; the record check, since setup
       moved beyond the recorded figure's band)

The leaves and chains did what they were for: the clock slew of the input
queues passes, and the early port registers came to the mean. They came
late by about the wire to the repeaters that the round's timing left out,
which is also the hold that the ``rast_data`` inputs lost. What a next
round needs: the repeater's input wire timed (an extraction after a route
of the changed clock nets, or an estimate of that one wire), a repeater for
spread leaves in groups, a repeater beside a far enable pin, and design
repair without delay cells (now so in ``flow/eco.tcl``).
