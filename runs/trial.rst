=====================================
Trial run: both levels through placement
=====================================

Commit ``0f59a7b``, ``make synth engine-place top-place`` at four threads,
4 minutes 18 seconds of wall time. Both levels are full size. Timing is at
SS with the func SDC, 5% derates, 34 ps of setup uncertainty, ideal clocks
and placement parasitics. The SRAM has only a typical Liberty view, so its
arcs carry an extra 10% derate, and the top is timed against the placed
engine's timing model. All timing below is therefore an estimate.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - design
     - cells
     - flops
     - SLVT
   * - dve_engine, LANES = 2
     - 15,898
     - 4,013
     - 0%
   * - dve_engine, LANES = 1
     - 12,337
     - 3,108
     - 0%
   * - dve (engines as black boxes)
     - 28,902
     - 13,923
     - 0%

The two-lane engine lies 28% under the plan's 22,000. Nothing was added or
taken away to move it. ABC, given LVT, RVT and SLVT together, mapped every
cell to LVT, and the flops all map to ``DFFHQNx1`` so that the scan swap has a
twin for each.

Engine
------

::

  engine outline 77.760 x 140.400 um, core 75.600 x 138.240 um, utilization 45.9%
  design dve_engine wns_ps 163.9 tns_ps 0.0 utilization 44.2% cells 16408 slvt_share 0.0%

The 45.9% counts the area of the scan flops that will replace the plain ones;
44.2% is the area as placed. The worst paths end in the lane row registers
(``g_lane[*].u_lane.row[*]``), which is the one-cycle update loop, with about
924 ps of arrival against 1,080 ps required. Scan flops are expected to add
about 18 ps to such a path, well inside the margin.

.. image:: trial-engine-place.png
   :width: 200

Top
---

::

  top outline 171.072 x 600.480 um, spine 13.392 um, utilization of free area 48.6%
  design dve wns_ps 150.7 tns_ps 0.0 utilization 92.5% cells 32572 slvt_share 0.0%

The 92.5% counts the engines' whole area. The worst clk path runs from a
queue's read select into the ``rast_ready`` decision register (918 ps of
arrival). Repair inserted 2,965 buffers, mostly on the spine's long wires.
``check_setup`` lists ``scan_out[0:31]`` (engine scan outputs, tied low until
scan insertion) and the first stage of the ``rst_n`` synchronizer, which a
``set_max_delay`` bounds; early sign-off accepts both.

.. image:: trial-top-place.png
   :width: 120

Early sign-off
--------------

``signoff run --early`` passed (SIGNOFF PARTIAL, every judged check passing)
on ``build/dve_engine/3_place.odb`` (sdc 39 of 39, constrained 33 of 33,
exceptions 3 of 3, taps), on ``build/dve/3_place.odb`` (sdc 40 of 40,
constrained 33 of 33, exceptions 3 of 3, taps) and on ``build/dve/1_synth.v``.

Not run
-------

Scan insertion, clock trees, routing, hold at FF, IR drop, GDS and the whole
sign-off run. The spine is narrow (13.4 um) and its logic spreads into the
channels, so routing congestion at the channel mouths is the first thing to
check at global route.
