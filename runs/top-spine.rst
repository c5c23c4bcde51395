============================
Top with a 30 um spine
============================

The first top clock tree (:doc:`engine-route`) could not legalize its hold
buffers in the 13.4 um spine, which the floorplan had sized from cell area
alone. The specification puts the spine's vertical nets at about 30 um of
tracks, so ``flow/floorplan.tcl`` now takes the larger of the two widths.
We ran the top's floorplan, grid, placement and clock tree again against the
routed engine's views, outside ``make`` (the engine's own stages were not
rerun).

.. list-table::
   :header-rows: 1

   * - spine
     - die (um)
     - placed WNS (ps)
     - hold endpoints before repair
     - hold buffers
     - cells not legalized
   * - 13.4 um
     - 171.07 x 600.48
     - +1.9
     - 2,806
     - about 7,500
     - 303 (tighter leaf clusters)
   * - 30.2 um
     - 187.92 x 600.48
     - +107.3
     - 4,079
     - 5,677
     - 47

::

  top outline 187.920 x 600.480 um, spine 30.240 um, utilization of free area 28.1%
  design dve wns_ps 107.3 tns_ps 0.0 utilization 84.1% cells 32050 slvt_share 0.0%
  [INFO RSZ-0046] Found 4079 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5677 hold buffers.
  [ERROR DPL-0036] Detailed placement failed.

The wider spine helps placement timing and cuts the unplaced cells from 303
to 47, but the hold buffers still do not fit where they are needed, at the
input registers and merge registers in the channel mouths. The number of hold
endpoints shows the cause is the clock tree: the stock tree spreads the
top's register latency over several hundred picoseconds against the engines'
fixed insertion. The next run needs a clock structure of the top's own
along the spine before the tree builder runs.
