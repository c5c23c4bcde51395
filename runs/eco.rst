===========================
ECO on the routed database
===========================

The ECO stage (``flow/eco.tcl``) repairs timing on a level's routed
database and hands the result to the finishing stage as ``5_3_eco.odb``.
It reads the parasitics of the routed wires from a SPEF that
``flow/extract.tcl`` writes in a session of its own, repairs limits, setup
and hold on them, and legalizes the new cells with every unchanged cell
locked. Global routing then redoes the guides of the touched nets. Every
signal wire is destroyed, and the detailed router routes the whole level
again from its guides. ``ENGINE_ECO=eco`` and ``TOP_ECO=eco`` turn the stage
on, and ``ECO_HOLD_MARGIN`` sets its hold margin (10 ps by default).

We ran it on copies of the routed engine of the clean rebuild (folder
``dve_engine``, commit ``eb286cd``, 23,032 cells, no routing violation),
with the Makefile's two commands run by hand in a build folder of its own
(extraction at four threads, the ECO session at six). The stage was that of
commit ``30c9588``, which differs from the present one only in comments and
in a check, never reached, that stopped it on remaining violations. That
engine has no miss to repair, so the hold margin was raised: 12 ps made the
repair add 9 hold buffers, and 20 ps made it add 1,797 (``repair_timing``
reported 111 in RSZ-0032, but the database holds 1,797 new ``BUFx2``
cells). Both routes ended clean:

.. list-table::
   :header-rows: 1

   * - figure
     - routed engine
     - ECO, 12 ps hold margin
     - ECO, 20 ps hold margin
   * - setup WNS at SS (ps)
     - +44.5
     - +44.3
     - +56.0
   * - hold WNS at FF (ps)
     - +9.5
     - +11.9
     - +17.1
   * - cells
     - 23,032
     - 23,041
     - 24,829
   * - utilization
     - 52.6%
     - 52.6%
     - 53.9%
   * - routing violations by iteration
     - 5,546 at iteration 0, 0 at the end
     - 5,446, 700, 309, 16, 0
     - 5,496, 637, 387, 6, 2, 2, 0
   * - antenna violations, limits broken
     - 0, 0
     - 0, 0
     - 0, 0
   * - run time
     - 21 min (detailed route, 8 threads)
     - 27 min, 24.7 of them routing
     - 29 min, 25.3 of them routing

Timing is the flow's own extraction and reports: the stage's
``eco_before`` summary before, and the finishing stage run on
``5_3_eco.odb`` after. Every unchanged cell stayed where it was (``0 moved
or resized`` in both logs). The worst setup path is the same in all three
columns (``g_lane[0].u_lane.row_fragment[20]`` to ``row[148]``), and it
came out of the second full route 11.5 ps faster. Sign-off has not been run
on either result.

Extraction
==========

Extraction drops the router's patches from the database that it reads. On
the unchanged engine, a detailed route after ``extract_parasitics`` in the
same session stood at 286,639 violations at 30% of its first iteration,
against 35 without it (four threads, recorded at commit ``1fa1ce0``), so
the stage extracts in a session of its own.

Cause of DRT-1231
=================

Up to commit ``f28adb9`` the stage routed only the touched nets, over the
wires that it read back from the database. Its third detailed-route
iteration stopped with::

  [ERROR DRT-1231] Pin u_mbist.fail_address\[26\]$_SDFFE_PP0P_/SE does not have access point

A detailed route on the unchanged routed engine, in a new session with
nothing repaired, stopped in the same way at the same pin (six threads,
14 min). Its first two iterations each left 71 ``Metal Spacing``
violations on M1 and M2, every one of them between a clock net with a
non-default rule and a rail or neighbour, and the second iteration
repaired none of them.

Pin access is not what is missing. Run on the routed database,
``pin_access`` gave every standard cell pin a preferred access point, this
one included. The pin is the SE input of ``SDFHx1``, which has an M2 strap
1 um long. In the routed engine's DEF, the wire of ``scan_enable_tree``
runs along that strap and is split exactly at x = 72.960 um. Likewise, the
second pin named (``g_lane[0].u_lane.result_valid``, net ``net2961``) has
its wire split at x = 25.080 um. Both are edges of the routing windows of the router's third
iteration (7 gcells of 0.57 um, shifted by 5 gcells, so at 3.99 k - 2.85
um). The first two iterations place their windows elsewhere, which is why
the stop always comes in the third. We take it that such a wire, read back
from the database, ends on the window's edge in the middle of the pin, in
a window that holds none of the pin's access points. Of the engine's 4,013 SE pins, 1,085
have their strap crossed by a vertical edge of these windows, and 5 have
the routed wire split there (the two above, ``net2956``, ``net2960`` and
``net2990``). With the wires of those five nets destroyed and nothing
else changed, the route passed its third iteration: 159, 72, 79 and 3
violations after iterations 0 to 3, where ``-droute_end_iter`` stopped it
(six threads, 18 min). The 3 left were again clock nets with a
non-default rule against a rail.

Other tries, all on the same routed engine:

- Destroying the wires of every net on the cells within 3 um of the pin and
  routing again (two threads): the next route stopped at
  ``g_lane[0].u_lane.result_valid``, 343 nets destroyed for the try after
  it. Each try costs a route from the first iteration. Destroying only
  that pin's net was recorded as stopping at the same pin, but that run's
  log shows the stop in its first route, and its second route stopped by
  hand in the second iteration, so that try decided nothing.
- Destroying the wires of the touched nets and of the 42 clock nets with a
  non-default rule, with a hold margin of 20 ps (1,797 new cells, 3,636 nets
  routed again, six threads): no violation was left on M1, but the route
  stood at 2,019 and 130 violations after iterations 0 and 1, and the third
  iteration stopped at ``u_mbist.fail_address[26]`` again.
- With the same 9 hold buffers as above, destroying the wires of the
  touched nets, of the 42 clock nets with a non-default rule and of the 137
  nets on SE pins (197 nets) ended clean: 2,020, 172, 52, 5, 1 and 0
  violations, 20.4 min of routing and 24 min for the stage at six threads,
  with hold +10.8 ps and setup +44.3 ps after the finishing stage. This
  was run from a scratch copy of the stage and is not committed.

The stage routes the whole level again from its guides, which keeps clear
of every read-back wire. A route of only some nets saves little with this
router, because its first iteration visits the whole block whatever it has
to route: 5.7 min at six threads on the unchanged engine, against 7.5 min
for the whole level from guides. The 197-net route above spent 17% less
time routing than the whole level, but it rests on the SE pins being the
only pins that trip the router, which has been seen on the engine only.

Open
====

- The stage has not run on the top. It routes the whole level again, and
  the top's first route took 1 h 59 min at twelve threads in the rebuild,
  so it was not tried at six. The 197-net route may be worth its 17% there.
- The stage was run through its two commands by hand, not through
  ``make``, because the rebuild's upstream hashes predate later flow
  changes, and ``make`` would have built the engine again from its
  floorplan.
