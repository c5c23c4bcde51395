==========
Scan stage
==========

``flow/scan.tcl`` and ``scripts/check_scan.py`` (commit ``801e29b``) on the
placed databases of the trial run. The stage swaps every flop outside the TAP
for its SDFH twin in place, stitches each clock domain's cells in placement
order and cuts them into equal chains.

The first stitch kept the RTL's 16 top chains and failed the balance check:

::

  spread 17.13%   FAIL (engine chains 1,003, top chains 833)

We moved the top to 13 chains of its own (45 scan ports), which the check
passes:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - lockup latches
     - func WNS after scan (ps)
   * - dve_engine
     - 4
     - 1,003 to 1,004
     - 1 (ring_clk to clk)
     - +142.8
   * - dve
     - 13
     - 1,025 to 1,026
     - 3 (tck, ring_clk, tck, clk on chain 32)
     - +134.0

Balance over all 45 chains (45,431 cells) is 2.24%. Scan distance against
half-perimeter wirelength, which stands in for routed length until routing:

.. list-table::
   :header-rows: 1

   * - scope
     - scan distance (um)
     - HPWL (um)
     - share
   * - dve_engine
     - 4,910
     - 146,615
     - 3.35%
   * - dve
     - 13,706
     - 633,154
     - 2.16%
   * - design (eight engines and the top)
     - 52,988
     - 1,806,073
     - 2.93%

The engine alone stays above 3% by any order: the minimum spanning tree of
its scan cells is already 3,976 um (2.71%), and routed length will exceed
HPWL. The shift simulation (``scripts/scan_shift_sim.py``) loaded and
unloaded every chain once with no error: 4,023 bits in the engine, 46,954
at the top with the eight engines as their scanned netlists. It failed, as
it should, on an engine with one cell's SE tied low (32 errors). 596 top
flops stay off the chains: the TAP and its registers.

Not run yet: the checks on clock-tree and routed netlists, and the scan
stage inside ``make`` (it runs as a script on the placed databases).

Chains ordered by clock branch (trial)
======================================

The engine's clock tree stage adds about 2,500 hold buffers on scan inputs,
where consecutive cells hang on different clock gates. We tried ordering
each domain's cells branch by branch (a branch is the clock gate that drives
a cell's clock net; the engine has 17), or with a penalty added to the
distance of every hop between branches. The tree stage repairs hold twice:
every endpoint to 10 ps, then the functional ones to 20 ps. Engine only, placement of commit
``eb286cd``, scan and clock tree stages run as scripts with the change:

.. list-table::
   :header-rows: 1

   * - order
     - scan distance (um)
     - share of HPWL
     - hold endpoints under 10 ps
     - hold buffers (first pass, second pass)
     - cells after the tree
   * - by place (committed)
     - 5,053
     - 3.44%
     - 2,303
     - 2,548, 707
     - 21,259
   * - penalty 5 um a branch change
     - 7,450
     - 5.01%
     - 913
     - 913, 957
     - 19,873
   * - penalty 15 um
     - 7,946
     - 5.33%
     - 749
     - 749, 795
     - 19,552
   * - branch by branch
     - 8,702
     - 5.82%
     - 637
     - 532, 877
     - 19,413

Grouping cuts the scan hold buffers by up to four fifths but adds half as
much scan wire again, while the 3% bar on scan wirelength is already tight
(above). The branches' registers are spread across the block, so no order
both keeps the chains short and stays on one branch. The change was not
taken. Fewer hold buffers must come from a tree that puts the gated
branches closer to the mean.

Small penalties at the 46% outline
----------------------------------

We tried smaller penalties on the engine at its 46% outline (placement of
this session's run at commit ``80fb2a3``), each through the clock tree and
global route with the committed flow. The scan distance is the engine's
placed figure, the hold cells are counted by ``make hold-report`` on the
global-route database.

.. list-table::
   :header-rows: 1

   * - branch change penalty
     - scan distance um
     - of placed HPWL
     - hold cells
     - on scan inputs
     - cells after global route
   * - none (the run)
     - 4,964
     - 3.37%
     - 5,365
     - 2,399
     - 23,637
   * - 1 um
     - 5,516
     - 3.73%
     - 4,367
     - 1,542
     - 22,639
   * - 1.5 um
     - 6,121
     - 4.14%
     - 4,505
     - 1,153
     - 22,778
   * - 3 um
     - 6,963
     - 4.68%
     - 3,547
     - 743
     - 21,818
   * - 8 um
     - 7,687
     - 5.15%
     - 4,023
     - 669
     - 22,296

A 1 um penalty saves a fifth of the engine's hold cells for 11% more scan
wire. On the routed chip the scan wire stood at 2.58% of the signal wire in
the clean rebuild, so 11% more would still be under the 3% bar, while the
placement-stage figure (3.10% in this run) would move further over it. It
is not in the flow yet.
