===========================================
Flat timing against the engine's timing view
===========================================

Flat timing of the chip (``make flat-timing``, the top's netlist with eight
copies of the routed engine's netlist, each with its own SPEF) read setup
-24.5 ps at SS (TNS -83.3 ps) on the east L2 inputs into engine e0, on the
routed top of commit ``eff05e8``. The top alone, with the engines as
``dve_engine_slow.lib``, read the same path at +12.0 ps. We timed the one
path both ways in OpenSTA with the settings of ``scripts/flat_timing.py``
(``report_checks -format full_clock_expanded``), and wrote the engine's view
again from its routed database under changed conditions to split the
difference.

The path
========

``l2e_in_data[144]`` to ``u_engine_e0/l2_out_data[144]``, mode func, SS,
falling data (ps).

.. list-table::
   :header-rows: 1

   * - item
     - flat
     - top with the engine's view
   * - port reference and input delay
     - 422.8 + 560.0
     - 422.8 + 560.0
   * - data at the engine pin
     - 1333.5
     - 1333.2, slew 108.7 (``hold11283``, HB4xp67)
   * - clock at the engine pin
     - 1331.4
     - 1326.2, slew 134.3
   * - engine, pin to register D
     - 185.1
     - in the arc, 144.9
   * - engine, clock pin to register
     - 214.6
     - in the arc, 215.9
   * - setup
     - 18.0 (SDFHx1)
     - -53.0 (the view's arc)
   * - slack
     - -24.5
     - +12.0

The 36.5 ps between them:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - data slew at the pin: the view's arcs are scalar and were written at
       0 ps transition
     - -33.2
   * - 5% late derate on the engine's data path, which
       ``write_timing_model`` leaves out (its arcs are the same with derates
       at 1.0)
     - -7.3
   * - clock slew at the pin (134.3 ps), which delays the engine's own tree
     - +16.3
   * - 5% early derate on the engine's clock path, left out as above
     - -10.8
   * - wire and slew across the boundary
     - -1.5

A view written again at 108.7 ps on the data pin and 134.3 ps on ``clk``
gave -2.47 ps to the top alone; the rest is the derate. The port reference
and the clock arrival at the engine pin agree between the two analyses.
Bits 136, 142 and 145 of the same bus show the same offset. Hold and the
fast corner were not examined.

What changed
============

- The slow view is written at 110 ps input transition, the L2 bus's slew
  at the north engines (``flow/abstract.tcl``). The fast view keeps 0 ps,
  the early case for hold. Clock pins take 30 ps at every corner.
- The top's SDC gives the engines' clock pins 54 ps of setup uncertainty in
  place of 34 where the engines are views (``constraints/dve_common.tcl``),
  for the derate. Flat timing reads the engines as netlists and keeps 34.
- Each engine's clock chain now ends in a buffer beside the pin
  (``flow/clock_top.tcl``). The 134 ps at e0's pin came from 130 um of wire
  after the chain's last buffer; that slew was worth +16 ps to this path in
  flat timing, which the sharper edge gives up.

The new view's setup arc on ``l2_in_data[144]`` is -37.0 ps in place of
-62.2 ps (rise), so the top's own flow now sees these paths about 25 ps
tighter, and 20 ps more for the uncertainty.

Top built at commit ``0cd6206``
===============================

With 18 ps of hold uncertainty at the engines' clock pins where they are
views (``constraints/dve_common.tcl``), ``make flat-timing`` on the layout
of :doc:`top-pins` passes in every mode and corner: at SS the worst setup
reads +8.9 ps flat against the top's own +17.8 ps (func, scan_capture,
mbist), and hold +4.6 ps (SS) and +5.4 ps (FF) flat against +4.6 and +3.4
ps. The hold into engine e3's quad input registers that read -3.9 ps flat
at ``f050f47`` no longer limits.

Top built at commit ``d27015e``
===============================

``make flat-timing`` on the layout of :doc:`top-grid-edge` passes in every
mode and corner: at SS the worst setup reads +10.9 ps flat against the
top's own +7.1 ps (func, scan_capture, mbist), and hold +3.6 ps (SS) and
+4.8 ps (FF) flat against +3.6 and +3.3 ps.
