=====================================
Scan order by clock branch: a trial
=====================================

Most of the top's hold cells sit on scan inputs where a chain steps from one
clock-gate branch to another (:doc:`hold`: 9,333 of 12,601 after the tree at
commit ``eb286cd``). The chains are ordered by place alone
(``flow/scan.tcl``, CHAIN ORDER), and on the third release run's placed top
such a walk changes branch at 10,401 of its 13,314 links. This trial makes a
link between two branches cost more in the walk, so that it stays on one
branch where a cell of that branch is nearly as close.

Change
======

``flow/scan.tcl`` takes each flip-flop's branch from the net that clocks it
before the tree (a clock gate's output, or the clock port's net) and adds
``SCAN_BRANCH_PENALTY`` um to the length of any link between two branches;
the walk, 2-opt and cell moves all use that length. Its summary line now
counts the branches and the links between them. The Makefile sets the
penalty per level (``SCAN_BRANCH_PENALTY_dve_engine``,
``SCAN_BRANCH_PENALTY_dve``), both 0 in the flow, which orders the chains
exactly as before: at 0 the top's ``3_scan.odb`` was byte for byte that of
the release run below, and the engine's the same with and without the
variable set.

Runs
====

The scan stage alone, on the placed databases of the third release run
(commit ``a8e168b``, :doc:`release-1.0`) for the top and of a build of the
same commit for the engine. Scan distance is the sum of Manhattan distances
between consecutive scan cells, and its share is of the placed
half-perimeter wire of the whole chip (the engine counted eight times), as
``scripts/check_scan.py distance`` reads it.

.. list-table::
   :header-rows: 1

   * - level
     - penalty (um)
     - links between branches
     - scan distance (um)
     - chip share at placement (engine at 0)
   * - engine (17 branches, 4,013 cells)
     - 0
     - 2,175
     - 4,964
     - 
   * - engine
     - 1
     - 1,136
     - 5,516
     - 
   * - engine
     - 2
     - 402
     - 6,571
     - 
   * - engine
     - 3
     - 252
     - 6,963
     - 
   * - engine
     - 5
     - 137
     - 7,357
     - 
   * - top (77 branches, 13,327 cells)
     - 0
     - 10,401
     - 14,543
     - 3.09%
   * - top
     - 1
     - 8,521
     - 16,258
     - 3.18%
   * - top
     - 2
     - 4,868
     - 21,652
     - 3.48%
   * - top
     - 3
     - 2,155
     - 28,191
     - 3.84%
   * - top
     - 5
     - 823
     - 32,606
     - 4.09%

The target is 3% of the routed signal wire, which ``make
check-targets-final`` reads: 2.53% in the first release run (54,255 um
over 2,147,690 um of routed signal wire, ``doc/tables/scan_chains.rst``).
A penalty at the engine counts eight times: 1 um there alone would add
about 4,400 um. At the top, 2 um adds 7,109 um, which on the same routed
wire would read about 2.86%; 3 um would read over 3%.

The top at 2 um, with the same engine views, then ran through the tree and
global route of the same flow at four threads
(``/var/cache/dve-probe/pent/2``), beside the release run's top at 0 um.
Hold cells are counted by ``scripts/hold_report.py`` on each database.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (0 um)
     - trial (2 um)
   * - after the tree: cells
     - 48,616
     - 44,038
   * - after the tree: setup, hold (ps)
     - -45.6, +2.1
     - +9.5, +6.6
   * - after the tree: hold cells (um2)
     - 12,209 (1,245.6)
     - 7,610 (776.6)
   * - after the tree: on branch crossings
     - 9,300
     - 4,435
   * - global route: cells, utilization
     - 50,641, 85.6%
     - 46,993, 85.3%
   * - global route: setup, hold (ps)
     - +15.2, -1.3
     - +7.5, +10.6
   * - global route: overflow
     - 0
     - 0
   * - global route: hold cells (um2)
     - 13,932 (1,371.0)
     - 10,271 (970.6)
   * - of which BUFx2 added at global route
     - 1,714
     - 2,662
   * - on branch crossings
     - 9,882
     - 4,658
   * - on scan inputs under one clock gate, other leaf
     - 778
     - 2,124

At 2 um the top has 3,648 fewer cells at global route and 400 um2 less hold
area. The tree stage's repair, which may use the kit's delay cells, put in
4,600 fewer. Global route's repair, which may not and works at 15 ps on
scan inputs against the tree's 10, put in about 950 more plain buffers,
mostly on hops under one clock gate, which the trial's chains take more
often.

Not run: detailed route, the ECO stage and sign-off of the trial top, and
the routed scan share. The trial is not in the flow.
