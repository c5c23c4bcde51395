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
