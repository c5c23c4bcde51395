=================
Repeatable stages
=================

Every OpenROAD stage runs at a pinned thread count: four for placement, the
clock tree, global routing, finishing and the views (``THREADS`` in the
Makefile), and the detailed route of each level at its own count
(``ROUTE_THREADS_dve_engine`` = 8, ``ROUTE_THREADS_dve`` = 12). The clean
rebuild's top read -74.0 ps of setup at global route where an earlier run had
read -63.2 ps with the same placement and tree summaries, so we ran stages
again on the same input databases and compared their outputs.

Engine
======

The engine's clock tree and global-route stages ran a second time in a
folder of their own from the same ``3_scan.odb`` of the run at commit
``80fb2a3`` (``/var/cache/dve-s5/repeat``), with the same commands and four
threads, while the first run's detailed route used eight more.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - stage
     - first run
     - second run
   * - tree
     - setup 12.2 ps, hold 5.7 ps, 21,943 cells
     - the same
   * - global route
     - setup 19.2 ps, hold 12.1 ps, 23,637 cells, overflow 0
     - the same

The setup, hold and design-rule reports of both stages (``cts_setup.rpt``,
``cts_hold.rpt``, ``grt_setup.rpt``, ``grt_hold.rpt``, ``grt_drv.rpt``)
are byte for byte the same.

Top
===

The top's global-route stage ran a second time from the same ``4_cts.odb``
of this session's run (commit ``eff05e8``), at four threads, alongside the
first run's detailed route at twelve. Both read setup -10.8 ps (TNS
-17.5 ps), hold +10.5 ps, 51,197 cells, 85.6% and no overflow, and their
``grt_setup.rpt``, ``grt_hold.rpt`` and ``grt_drv.rpt`` are byte for byte
the same. The earlier difference between the rebuild (-74.0 ps) and the
third run (-63.2 ps) therefore came from inputs that differed below the
summaries' resolution, not from the global-route stage itself.

The top's clock tree stage, release run
=======================================

The release run built the top from a clean checkout of
commit ``a015ed9``. Its placement and scan databases (``3_place.odb``,
``3_scan.odb``) and the tree stage's first database (``4_cts_tree.odb``,
written after the tree and before repair) are byte for byte those of the
build at flow commit ``d27015e`` (:doc:`top-grid-edge`), and so is the tree
stage's summary (setup -47.1 ps, hold +2.1 ps, 48,612 cells). Its
``4_cts.odb`` is not: three cells stand at the same place with another
orientation (the flops ``g_queue[3].u_queue.g_slot[0].g_entry[1].value[113]``
and ``g_queue[3].u_queue.g_slot[1].g_entry[3].value[5]`` and the buffer
``delaybuf_1_ring_clk``). Global route then parted at its first repair
(302 buffers in 158 nets against 159; 1,103 hold buffers against 1,193 in
the first hold round) and ended at setup +6.1 ps in both, hold -1.2 ps
against -1.3 ps, 50,687 cells against 50,773.

A third run of the stage from the same ``3_scan.odb``, in a folder of its
own at four threads, wrote the same ``4_cts_tree.odb`` again and a third
``4_cts.odb``, which differs from the other two in the orientation of one
and two of those cells. To find the step, that run also wrote its database
before ``detailed_placement`` and before ``optimize_mirroring``.
``optimize_mirroring`` on the second of them, three times in fresh
sessions, and ``detailed_placement`` with ``optimize_mirroring`` on the
first, twice in fresh sessions, wrote five identical databases, which differ
from that run's own ``4_cts.odb`` in the same few bytes. The two steps thus
repeat from a database read afresh; in the stage's own session, after the
tree and the repairs, they come out otherwise, so state inside the session
that the database does not hold changes their outcome (which of the two
steps it reaches was not isolated). The engine's tree stage repeated
exactly (above), and so did the top's global route from one ``4_cts.odb``.

The tree stage in two sessions
==============================

From commit ``8d614d6`` the tree stage writes ``4_cts_repaired.odb`` after
the tree and the repairs, and a second session (``flow/cts_place.tcl``)
reads it afresh, runs ``detailed_placement`` and ``optimize_mirroring``
and writes ``4_cts.odb`` with the stage's reports. Both sessions ran twice
side by side at four threads each, in folders of their own
(``/var/cache/dve-probe/cts2``), from the ``3_scan.odb`` of the release run
of ``a015ed9``: both wrote the same ``4_cts_tree.odb`` as that run, and
byte-identical ``4_cts_repaired.odb``, ``4_cts.odb``, ``cts_setup.rpt``,
``cts_hold.rpt`` and ``cts_drv.rpt``. The second session, run a third time
on the first run's ``4_cts_repaired.odb`` with its final constraint reading,
wrote the same ``4_cts.odb`` again. Its summary reads setup -45.6 ps and
hold +2.1 ps, 48,612 cells (the single session of the release run read
-47.1 ps and +2.1 ps on its own placement).

Two readings on the way: with the SDC read before the wire estimate, the
same database read setup -63.9 ps, since ``at_mean_arrival`` picked the
port reference registers from arrivals without wire; and with the clocks
still ideal at the estimate, hold read -14.8 ps, since the estimate leaves
ideal clock nets without wire. The second session therefore reads the SDC
once without references, propagates the clocks, estimates, and reads the
SDC again; global route does the same (``flow/route.tcl``), and the ECO and
finishing stages read the SPEF ahead of the SDC.

The top's scan stage
====================

The scan stage ran three times on the same top placement (the same
``3_place.odb`` byte for byte): in the third release run of ``a8e168b``,
again in a copy of that run's build folder at ``771dcf0`` (its hash now
holds the branch penalty, 0), and in the clean run of ``771dcf0``
(:doc:`release-1.0`, Fourth run). The first two wrote the same
``3_scan.odb``; the third wrote one flop in another orientation
(``g_queue[7].u_queue.g_slot[1].g_entry[1].value[140]``, N against FN),
with the same chains. The stage runs its design repair, detailed placement
and mirroring in one session, as the tree stage did before ``8d614d6``;
it was not split, so the stage does not repeat exactly, and the top's
later stages part from there (tree 48,612 cells against 48,616).
