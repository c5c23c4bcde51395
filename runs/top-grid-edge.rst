=====================================
The top with the grid edge mended
=====================================

The top was built again from its grid stage with the flow of commit
``d15e63c``, which answers the two misses of the routed top of commit
``0cd6206`` (:doc:`top-pins`). Its floorplan is that of ``0cd6206``
(the floorplan script has not changed since), and its placement and scan
chains came out the same: the placed DEF differs only in the 24 V7 arrays
that the grid stage now leaves out.

The engine is that of ``80fb2a3``. Built at ``d15e63c`` in a build folder
of its own that held the engine of ``0cd6206``, its grid stage ran again
(the grid script changed, in its top branch only) and wrote a database byte
for byte the same as before, so the content hashes kept every later stage;
its GDS, DEF, netlist, LEF and three Liberty views are byte for byte those
that sign-off passed at ``0cd6206`` (:doc:`top-pins`). The top's build
folder held those files, and make was told to keep the engine's floorplan
and grid stages as they were:

::

  make -o build/dve_engine/floorplan.hash -o build/dve_engine/pdn.hash \
    CTS_SOURCE=3_scan ENGINE_VIEW_SOURCE=6_final signoff-layout

The flow ran at 4 threads, with detailed routing and the ECO route pinned
at 12.

What changed
============

Each change answers a miss of the routed top of commit ``0cd6206``
(:doc:`top-pins`).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - miss at ``0cd6206``
     - cause
     - change (commit)
   * - 316 V7.S.1-2-3 markers in the middle channel's rows
     - where an M8 strap crosses the edge of the engines' grid, the core
       grid's M5-to-M8 stack put its V7 cuts inside the engine grid's
       M7-to-M8 array (24 such stacks, at y 303 and 312 um)
     - of two V7 arrays that overlap, the grid stage removes the smaller;
       the stack's M5-to-M7 part still lands on the engine's M7 strap
       (``1ee5b1f``)
   * - 348.1 ps of slew on the TAP status clock's level-2 net
     - the clock plan's leaf split hung a copy 199 um from the buffer of a
       net with 14 sinks
     - a copy further than 150 um from the buffer of an input net with
       more than 8 sinks gets a repeater halfway; one copy took it
       (``1ee5b1f``)
   * - 421.0 ps at ``wire9827/A``, 327.6 ps at ``place9157/Y``
     - the ECO's repairs time each net that they change with no wire
       (EST-0027), so the design repair put a BUFx2 on a 170 um wire and
       sized ``bist_start[0]``'s buffer to BUFx3_R
     - every buffer that the ECO's design repair adds or resizes is
       widened until its drive covers its net's half-perimeter at 12.5 um
       per unit of drive (``d27015e``)

Two trials decided the changes:

- The grid change applied to the final database of ``0cd6206`` (the same
  24 arrays removed, the GDS written again) and ``signoff run --only drc``
  on it (23 minutes at 8 cores): the only failure left was the pending row
  of V7.S.1-2-3, with nothing under it; the other three DRC items passed.
- Timing the changed nets by their placement wire in the ECO (the
  estimate first, the extraction over it) was tried first (commit
  ``d15e63c``): on the routed database of ``0cd6206`` it kept the
  extracted timing of every other net (63 slew limits found, setup repair
  from -15.1 to +18.0 ps as before) and widened the weak buffers, but in
  this run the setup repair stopped with GRT-0703 under the incremental
  global route, which the trial had not started. The ECO stage was then
  run again from the routed database with the half-perimeter rule.

Stages
======

The grid, placement and scan stages took 5 minutes, the clock tree 4,
global route and its repair 56 (other runs shared the machine), detailed
routing 1 h 31 min and the ECO round 1 h 19 min after its extraction, each
route ending with 0 violations. The first ECO attempt, at ``d15e63c``,
stopped after 10 minutes (see above). Figures from the flow's own
summaries, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - ``0cd6206``
     - this run
   * - tree: setup, hold, cells
     - -47.1, +2.1, 48,617
     - -47.1, +2.1, 48,612
   * - global route: setup, hold, cells
     - +6.5, -7.9, 50,467
     - +6.1, -1.2, 50,687
   * - routed and extracted: setup, hold
     - -15.1, -12.0
     - -24.5, -4.5
   * - final: setup, hold, cells
     - +14.2, +5.4, 50,531
     - +18.9, +6.0, 50,743

The tree stage's repeater went to the one copy that the rule names,
``clkbuf_clknet_leaf_6_u_tap.status_clock_leaf_1``, 199.5 um from
``clkbuf_2_2_0_u_tap.status_clock`` on a net of 14 sinks. The ECO round
repaired 60 slew limits (54 buffers, 7 cells resized), then widened 56 of
the buffers that it had added or resized: 52 new ones (51 of them
BUFx2 and BUFx3, which the repair had picked for nets of 35 to 129 um) to
BUFx3 to BUFx12, 33 of them to BUFx10; the buffers of ``bist_start`` (``place9125`` and ``place9157``,
213 and 221 um of net) from BUFx3 to BUFx24; two hold buffers that the
repair had resized, from BUFx2 to BUFx4. It then repaired 2 setup and 2
hold endpoints. The flow's final check reads no slew, capacitance or
fanout limit broken (``final_drv.rpt`` is empty), and 0.1% of the cells
are SLVT (the repair's new buffers).

Hold cells (``make hold-report HOLD_STAGES="4_cts 5_1_grt 6_final"``):
12,205 after the tree, 13,978 at global route and 13,980 routed (scan
inputs 9,555, 10,720 and 10,722; block ports 1,588, 1,642 and 1,642;
register D pins 724, 1,206 and 1,206), against 12,211, 13,764 and 13,767
at ``0cd6206``.

Sign-off
========

With the pending list brought to the run (commit ``a9f16c4``: the V7 and
slew rows out, the placement-stage scan distance in),
``signoff run signoff/dve.toml -j 14 --record`` on this layout gave
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, faults and
record not applicable), in 23 minutes. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - ``0cd6206``
     - this run
   * - setup, SS (every mode)
     - +33.7 ps
     - +41.6 ps (func, ``l2w_in_data[215]`` into engine w0)
   * - output setup, SS
     - +17.8 ps
     - +7.1 ps (``scan_out[8]`` from engine w2)
   * - hold, FF
     - +3.4 ps
     - +3.3 ps (``scan_in[19]`` into engine e0)
   * - ``clk`` port skew, SS
     - 49.5 ps
     - 53.7 ps (limit 56.1)
   * - clock slew, TT
     - 24.7 ps
     - 24.2 ps
   * - signal slew, SS
     - 3 pins over, worst 421.0 ps
     - 0 pins over, worst ``place7805/A`` 273.7 ps
   * - static IR drop
     - VDD 1.78%, VSS 1.34%
     - VDD 1.76% (12.3 mV), VSS 1.35% (9.44 mV)
   * - DRC
     - 316 V7.S.1-2-3 markers
     - passes (261 of 1,302 windows drawn)
   * - power, TT
     - 206.1 mW
     - 206.1 mW
   * - LVS, routing, parasitics, grid, gatesim, mutants
     - pass
     - pass

The output-setup slack fell from +17.8 to +7.1 ps on a scan output. The
route was not compared path by path with that of ``0cd6206``.

Own checks on this layout
=========================

- ``make check-targets-final`` passes: VDD 1.757% at 206.0 mW (2.196% at
  1.25 times peak, share 2.50%), VSS 1.349%; the split 2.561% (VDD) and
  2.073% (VSS) against 3%; chain balance (45 chains of 1,003 to 1,026
  cells, spread 2.24%), routed scan wire 2.53% against 3%, SLVT,
  utilization, channels and layers.
- ``make scan-check-final`` passes: shift simulation through the routed
  netlists of both levels, 45 chains, 2,052 shift cycles, no error.
- ``make clock-report`` passes at both levels and flat.
- ``make flat-timing`` passes in every mode and corner: setup +10.9 ps
  and hold +3.6 ps at SS, hold +4.8 ps at FF, read flat with the eight
  engine netlists and their parasitics (:doc:`flat-timing`).
- The placement is that of ``0cd6206``, so the placement-stage scan
  distance still reads 3.09% of placed HPWL against 3% (listed).
