====
Runs
====

Each row is one run of the flow or of sign-off that decided something. Timing
before the clock tree uses ideal clocks and placement parasitics, so it is an
estimate. Hold, overflow and DRC are only measured once the tree and routing
exist.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - queue-depth
     - ``4d7dd81``
     - cycle model
     - model only
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`queue-depth`
   * - queue-split
     - ``135a0e4``
     - dve
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 28,902 cells (was 32,566)
     - :doc:`queue-split`
   * - trial
     - ``0f59a7b``
     - dve_engine
     - detailed placement
     - +163.9
     - 0
     - not run
     - not routed
     - not run
     - 77.76 x 140.40 um, 44.2% placed
     - :doc:`trial`
   * - trial
     - ``0f59a7b``
     - dve
     - detailed placement
     - +150.7
     - 0
     - not run
     - not routed
     - not run
     - 171.07 x 600.48 um, 48.6% of the free area at floorplan
     - :doc:`trial`
   * - mutants
     - ``0f59a7b``
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - mutants (macro read count)
     - ``c7f4732``
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - write edge
     - ``e7b47eb``, ``e51cd60``
     - both
     - RTL, synthesized and routed netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`write-edge`
   * - scan
     - ``801e29b``
     - both
     - scan on placement
     - +142.8 engine, +134.0 top
     - 0
     - 
     - 
     - 
     - 45 chains, spread 2.24%
     - :doc:`scan`
   * - engine-route (first)
     - ``801e29b``
     - dve_engine
     - GDS and sign-off, no scan
     - +91.1
     - 0
     - +6.8 (FF); sign-off +4.7 func, -140 scan shift
     - 0
     - 0
     - 47.3%, 20,005 cells
     - earlier version of :doc:`engine-route`
   * - engine-route
     - ``b823579``
     - dve_engine
     - GDS and recorded sign-off, SIGNOFF PASS
     - +44.5
     - 0
     - +5.3 (FF, every mode)
     - 0
     - 0
     - 52.6%, 23,032 cells
     - :doc:`engine-route`
   * - top-cts
     - ``801e29b``
     - dve
     - clock tree, failed
     - +12.0 after repair
     - 
     - about 7,500 hold buffers not legalized (DPL-0036)
     - 
     - 
     - 
     - :doc:`engine-route`
   * - top-spine
     - ``631f52e``
     - dve
     - clock tree, failed
     - +107.3 (placed)
     - 0
     - 5,677 hold buffers, 47 not legalized
     - 
     - 
     - 187.92 x 600.48 um
     - :doc:`top-spine`
   * - top-clock
     - ``631f52e`` placement, plan at ``5b363db``
     - dve
     - clock tree and repair (pilot against the first routed engine)
     - -66.1 after repair
     - -230.8
     - -31.5, 13,408 hold buffers
     - pin access stopped global route
     - 
     - 49,521 cells, 84.8% with the engines
     - :doc:`top-clock`
   * - top-clock (final)
     - ``42a0102``
     - dve
     - global route and repair
     - -25.6
     - -85.2
     - +8.5 (FF, estimate); 13,873 hold buffers in all
     - 0
     - not routed
     - 50,947 cells, 84.9% with the engines
     - :doc:`top-clock`
   * - top-route
     - ``2a7f6ac``
     - dve
     - detailed route, 57 iterations
     - -115.8 (extracted at finish)
     - -316.5
     - -9.9
     - 0
     - 2 (M6 spacing at west-edge pins)
     - 50,470 cells, 84.9%
     - :doc:`top-route`
   * - top-signoff
     - ``b2a752b``
     - dve
     - whole sign-off run, four modes, three corners
     - -109.6 (SS)
     - -209.2
     - -8.1 (FF)
     - 0
     - 35,473 deck markers in 2 rules (grid via stacks)
     - 187.92 x 615.60 um, 50,470 cells
     - :doc:`top-signoff`
   * - top-route (clean rebuild)
     - ``eb286cd``
     - dve
     - ``make signoff`` from a clean clone, detailed route 57 iterations
     - -79.2 (extracted at finish)
     - -321.1
     - +1.6
     - 0
     - 2 (M6 spacing at west-edge clock pins)
     - 51,255 cells, 84.9%
     - :doc:`top-route`
   * - top-signoff (clean rebuild)
     - ``eb286cd``
     - dve
     - whole sign-off run, four modes, three corners, own checks
     - -88.6 (SS)
     - -162.2
     - +1.6 (FF)
     - 0
     - none in judged rules
     - 51,255 cells, 694,180 um of wire
     - :doc:`top-signoff`
   * - top clock tree trials
     - ``1f38933``, ``03cf629``
     - dve
     - clock tree stage
     - -94.5
     - -264.6
     - +7.4
     - 
     - 
     - 48,145 cells
     - :doc:`top-clock`
   * - eco
     - ``eb286cd`` database
     - dve_engine
     - ECO detailed route
     - 
     - 
     - 
     - 
     - DRT-1231 in iteration 2
     - 4 hold buffers
     - :doc:`eco`
   * - hold cells by endpoint class
     - ``eb286cd`` databases
     - dve_engine, dve
     - report on 4_cts, 5_1_grt and 6_final
     - 
     - 
     - 5,018 and 14,756 hold cells, 54% and 72% on scan inputs
     - 
     - 
     - 21.8% and 28.8% of cells, 11.5% and 15.6% of cell area
     - :doc:`hold`
   * - hand-off read-back
     - ``eb286cd`` views
     - dve_engine, dve
     - LEF and Liberty read in OpenROAD at three corners, GDS in KLayout
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`handoff`
   * - eco, whole level routed again
     - ``30c9588`` on the ``eb286cd`` database
     - dve_engine
     - ECO stage and finishing stage
     - +44.3
     - 0
     - +11.9
     - 
     - 0 after iteration 4
     - 23,041 cells, 9 hold buffers
     - :doc:`eco`
   * - top eco, round 1
     - ``ffc51f6`` on the ``eff05e8`` database
     - dve
     - ECO stage, finishing stage, sign-off (not recorded)
     - -1.2 (sign-off)
     - -1.2
     - +5.3
     - 
     - 0
     - 51,223 cells; 13 capacitance and 43 slew pins over
     - :doc:`top-eco`
   * - top eco, round 2
     - ``131ba8b`` on round 1's database
     - dve
     - second ECO round, finishing stage, sign-off (not recorded)
     - -45.5 (sign-off)
     - -45.5
     - -16.6
     - 
     - 0
     - 51,326 cells; clock slew 74.8 ps on 7 pins, port skew 57.1 ps
     - :doc:`top-eco`
   * - flat timing against the engine's view
     - ``eff05e8`` files, read again
     - dve, flat
     - timing analysis only
     - -24.5 flat, +12.0 alone (one path)
     - 
     - 
     - 
     - 
     - 
     - :doc:`flat-timing`
   * - top, mended clock plan and views
     - ``f050f47``, from the floorplan
     - dve
     - sign-off (recorded at ``07cb783``)
     - -44.2 (sign-off)
     - -70.9
     - +6.2
     - 0
     - 0
     - 50,304 cells; port skew 53.7 ps, clock slew 24.5 ps; 39 slew pins, VDD drop 2.13%
     - :doc:`top-closure`
   * - top, west pin order, M8 at 5.4 um
     - ``0cd6206``, from the floorplan
     - dve
     - sign-off (recorded at ``d84179f``)
     - +33.7 (sign-off)
     - 0.0
     - +3.4
     - 0
     - 316 V7 markers
     - 50,531 cells; port skew 49.5 ps; VDD 1.78%, VSS 1.34%; 3 slew pins; flat timing passes
     - :doc:`top-pins`
   * - top, grid edge, far clock copy, ECO buffers widened
     - ``d27015e``, from the grid stage
     - dve
     - sign-off (recorded at ``a9f16c4``)
     - +41.6 (sign-off)
     - 0.0
     - +3.3
     - 0
     - 0
     - 50,743 cells; port skew 53.7 ps; VDD 1.76%, VSS 1.35%; 0 slew pins; SIGNOFF PASS
     - :doc:`top-grid-edge`
   * - release run, clean ``make signoff``, engine
     - ``a015ed9``, clean clone
     - dve_engine
     - sign-off with release bars
     - +46.1 (sign-off)
     - 0.0
     - +2.9
     - 0
     - 0
     - 23,637 cells; 46.9%; files as signed off at ``0cd6206``; SIGNOFF PASS
     - :doc:`release-1.0`
   * - release run, clean ``make signoff``, top
     - ``a015ed9``, clean clone
     - dve
     - sign-off with release bars
     - -14.5 (output ``scan_out[8]``; registers +34.7)
     - -0.02
     - -1.8
     - 0
     - 0
     - 50,832 cells; port skew 54.8 ps; VDD 1.77%, VSS 1.35%; 0 slew pins; SIGNOFF FAIL (slack)
     - :doc:`release-1.0`
   * - second release run, clean ``make signoff``, top
     - ``bbb66ca``, clean clone
     - dve
     - global route, stopped
     - 
     - 
     - 
     - GRT-0232
     - not run
     - 51,459 cells in the second round of hold repair; its engine signed off (setup +18.5 ps, hold +7.3 ps)
     - :doc:`release-1.0`
   * - third release run, clean ``make signoff``, engine
     - ``a8e168b``, clean clone
     - dve_engine
     - sign-off with release bars
     - +46.1 (sign-off)
     - 0.0
     - +2.9
     - 0
     - 0
     - 23,637 cells; 46.9%; record of ``0cd6206`` reproduced; SIGNOFF PASS
     - :doc:`release-1.0`
   * - third release run, clean ``make signoff``, top
     - ``a8e168b``, clean clone
     - dve
     - sign-off with release bars
     - -96.9 (``scan_in[19]`` into engine e0, made by the ECO stage; output +14.0)
     - -0.10
     - -5.0
     - 0
     - 0
     - 50,706 cells; port skew 55.3 ps; VDD 1.744%, VSS 1.357%; 2 slew pins; SIGNOFF FAIL (slack, electrical, record)
     - :doc:`release-1.0`
   * - scan order by clock branch, trial (2 um at the top)
     - ``a8e168b`` and the change that adds the penalty
     - dve
     - global route
     - +7.5
     - 0.0
     - +10.6
     - 0
     - not run
     - 46,993 cells against 50,641 at 0 um; 10,271 hold cells against 13,932; not in the flow
     - :doc:`scan-branch`
   * - ECO of ``771dcf0`` on the third run's routed top
     - ``771dcf0``, copy of the third run's build folder
     - dve
     - sign-off with release bars
     - +13.5 (sign-off)
     - 0.0
     - +6.4
     - 0
     - 0
     - 50,706 cells; one slew pin (``wire9844/A`` 325.2 ps); otherwise passes (slack and record failed only on pending rows with nothing under them); flat timing passes
     - :doc:`release-1.0`
   * - fourth release run, clean ``make signoff``
     - ``771dcf0``, clean clone
     - both
     - top detailed route (stopped)
     - +7.4 (top global route)
     - 0.0
     - -1.9
     - 0
     - not run
     - engine byte for byte the third run's; top scan stage wrote one flop in another orientation; 50,654 cells at global route
     - :doc:`release-1.0`
   * - ECO of ``277e6fe`` on the third run's routed top
     - ``277e6fe`` (pending list of ``65e773e``), copy of the third run's build folder
     - both
     - sign-off with release bars
     - +14.5 (sign-off)
     - 0.0
     - +7.1
     - 0
     - 0
     - 50,735 cells; port skew 55.4 ps; IR 1.746%; engine and top SIGNOFF PASS (30 checks each)
     - :doc:`release-1.0`
   * - fifth release run
     - ``e03261f`` (RTL of ``55f2b6a``; sign-off at ``73299b4``)
     - both
     - sign-off with release bars
     - +14.8 (sign-off)
     - 0.0
     - +2.2
     - 0
     - 40 (M7.AUX.3)
     - engine 24,854 cells, 12,373.2 um2, SIGNOFF PASS; top 51,011 cells, 128,448.6 um2, SIGNOFF FAIL on drc, clock slew at TT (63.7 ps) and record
     - :doc:`release-1.0`
   * - sixth release run (Release 1.0)
     - ``2aa721a`` (sign-off at ``e83c0d7``)
     - both
     - sign-off with release bars
     - +13.1 (sign-off)
     - 0.0
     - +4.3
     - 0
     - 0
     - engine 24,854 cells, 12,373.2 um2; top 50,792 cells, 128,448.6 um2, port skew 44.4 ps, IR 1.822%; engine and top SIGNOFF PASS (30 checks each)
     - :doc:`release-1.0`
   * - bench faults
     - ``29c89f6``
     - both
     - RTL, bench and faults checks, one-lane bench
     - 
     - 
     - 
     - 
     - 
     - 3 planted faults caught
     - :doc:`bench-faults`
