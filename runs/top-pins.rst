=====================================
The top with the west pin order mended
=====================================

The top was built again from its floorplan with the flow of commit
``0cd6206``. That commit changes the floorplan and grid scripts, which the
engine shares, but only in their top branches. The engine was therefore
built again at the same commit in a separate build folder (floorplan to
views, 8 threads for its detailed route): its netlist, DEF, GDS, LEF and the
three Liberty views came out byte for byte the same as those of the engine
routed at ``80fb2a3`` (the SPEF differs only in its date line). Its
sign-off at ``0cd6206`` gave SIGNOFF PASS with 29 checks passed (frozen,
antenna, rebuilt, levels and record not applicable), with the recorded
figures unchanged (setup +46.1 ps, hold +2.9 ps). The top's build folder
held those engine files, and make was told to keep the engine's floorplan
and grid stages as they were:

::

  make -o build/dve_engine/floorplan.hash -o build/dve_engine/pdn.hash \
    CTS_SOURCE=3_scan ENGINE_VIEW_SOURCE=6_final signoff-layout

The flow ran at 4 threads, with detailed routing and the ECO route pinned
at 12.

What changed
============

Each change answers a miss of the routed top of commit ``f050f47``
(:doc:`top-closure`).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - miss at ``f050f47``
     - cause
     - change
   * - setup -44.2 ps at the input clock gates' enables
     - ``rast_valid``'s pin stood in the upper west channel, 218 um of wire
       from its enable logic in the spine at y 337 um
     - ``rast_valid`` and ``rast_ready`` in the middle west channel
   * - 39 slew pins at SS, most on the ring's input gates and output
       buffers
     - the ring's data pins stood in the middle west channel, 150 um from
       the ring logic beside w0 and e0
     - ring data pins in the upper west channel; ``ring_rst_n``, which
       reaches all eight engines, stays in the middle
   * - VDD drop 2.13%
     - M8 straps at 10.8 um
     - M8 straps at 5.4 um (:doc:`ir-trial`)
   * - flat-timing hold -3.9 ps into e3
     - the engine's fast view carries no early derate
     - 10 ps more hold uncertainty at the engines' clock pins where they
       are views (18 ps)
   * - output setup -2.2 ps, slew after the ECO's reroute
     - ECO repair at 5 ps of setup and no design margin
     - the top's ECO at 10 ps of setup, 20% of slew, 10% of capacitance

Stages
======

Floorplan to scan chains took 5 minutes, the clock tree 5, global route and
its repair 36, detailed routing 1 h 29 min and the ECO round 1 h 39 min
(extraction, repair and the level routed again), each route ending with 0
violations. Figures from the flow's own summaries, at SS for setup and FF
for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - ``f050f47``
     - this run
   * - tree: setup, hold, cells
     - -9.6, +3.5, 48,605
     - -47.1, +2.1, 48,617
   * - global route: setup, hold, cells
     - -11.9, +11.2, 50,294
     - +6.5, -7.9, 50,467
   * - routed and extracted: setup, hold
     - -44.3, +5.2
     - -15.1, -12.0
   * - final: setup, hold, cells
     - -56.7, +6.2, 50,304
     - +14.2, +5.4, 50,531

At the tree stage ``rast_valid`` into the input clock gate read +16.0 ps
(it had led the misses). The new worst was ``l2w_in_valid`` into engine w0,
-47.1 ps: hold repair, now at 18 ps of uncertainty on the engine pin, put
two delay cells on it where one gave enough (hold +86.0 ps at FF with
both, read from the stage's database). Global route's setup repair took
out four buffers there (-78.5 to +5.9 ps). The ECO round repaired 63
slew limits (61 buffers), 2 setup and 3 hold endpoints.

Hold cells (``make hold-report HOLD_STAGES="4_cts 5_1_grt 6_final"``), by
class of the ends they serve:

.. list-table::
   :header-rows: 1

   * - class
     - top 4_cts
     - top 5_1_grt
     - top 6_final
   * - block ports (input ports and engine input pins)
     - 1,588
     - 1,645
     - 1,645
   * - scan inputs
     - 9,555
     - 10,685
     - 10,688
   * - register D pins
     - 723
     - 1,033
     - 1,033
   * - total (with chains of several classes)
     - 12,211
     - 13,764
     - 13,767

The engine's are those of its run at ``80fb2a3``: 3,685 after its tree and
5,365 routed.

Sign-off
========

``signoff run signoff/dve.toml -j 12`` on this layout at commit ``0cd6206``
gave SIGNOFF FAIL with 25 checks passed: failed ir, drc and slack, open
electrical. ir and slack failed only because their pending rows had
nothing left under them (setup, output setup and VDD drop now pass). The
pending list was then brought to the run (commit ``d84179f``) and the run
made again with ``--record`` (30 minutes at 12 cores): SIGNOFF OPEN
with 27 checks passed, open: drc and electrical. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - ``f050f47``
     - this run
   * - setup, SS
     - -44.2 ps (input clock gates' enables)
     - +33.7 ps (func), passes
   * - output setup, SS
     - -2.2 ps (``scan_out[12]``)
     - +17.8 ps, passes
   * - hold, FF
     - +6.2 ps
     - +3.4 ps, passes
   * - ``clk`` port skew, SS
     - 53.7 ps
     - 49.5 ps (limit 56.1), passes
   * - clock slew, TT
     - 24.5 ps
     - 24.7 ps, passes
   * - signal slew, SS
     - 39 pins, worst 562.5 ps
     - 3 pins: ``wire9827/A`` 421.0 ps, the TAP status clock's level-2 net
       348.1 ps, ``place9157/Y`` 327.6 ps
   * - static IR drop
     - VDD 2.13%, VSS 1.74%
     - VDD 1.78% (12.4 mV), VSS 1.34% (9.35 mV), passes
   * - DRC
     - passes
     - 316 markers of V7.S.1-2-3 in the 261 windows drawn
   * - LVS, routing, parasitics, grid, gatesim
     - pass
     - pass

The three slew pins:

- ``wire9827/A``: ``scan_in[43]`` enters at the middle west channel and a
  BUFx16f (``wire9828``) drove 170 um to ``wire9827`` in the spine. The
  ECO's design repair put a BUFx2 (``wire24385``) 6 um after the BUFx16f,
  which left the BUFx2 the whole wire. How the repair read the new net was
  not traced; the stage times the routed level by its extracted parasitics.
- The TAP status clock: its level-2 net (``clknet_2_2_0_u_tap.status_clock``)
  spans y 233 to 538 um of the spine, since the leaf split of the clock
  plan hangs its copies on the net that fed the split leaf; the copy at the
  failing pin stands 199 um from that net's buffer.
- ``place9157/Y``: a BUFx3 drives ``bist_start[0]`` 140 um to engine w0.

The V7 markers all lie in the middle channel's rows (y 300 to 319 um) under
the east engines' M7 straps (x 120 to 207 um). At a 5.4 um pitch one M8
strap (VSS, y 312.392 to 313.992 um) crosses the edge of the engines' grid.
There the engine grid's M7 strap meets it with a 21 x 7 cut array, and the
core grid's M5-to-M8 stack of the M5 strap below lands its own V7 cuts
inside the same box (at (120.2, 312.4) um: ``via7_8_120_364_5_1_340_80``
inside ``via7_8_544_1600_21_7_78_78``, read from the final database).
Over the whole die the final database holds 24 core-grid V7 stacks inside
an engine-grid array, all at y 303 and 312 um, the two edges of the middle
channel (a probe of the database's special wires, not a DRC run). The
deck ran on 261 of 1,302 windows, so other rows may hold more.

Own checks on this layout
=========================

- ``make check-targets-final`` passes: VDD 1.771% at 206.0 mW (2.214% at
  1.25 times peak, share 2.50%), VSS 1.336%; the split 2.579% (VDD) and
  2.057% (VSS) against 3%; chain balance (45 chains of 1,003 to 1,026
  cells), routed scan wire 2.53% against 3%, SLVT, utilization, channels
  and layers.
- ``make scan-check-final`` passes: shift simulation through the routed
  netlists of both levels, 45 chains, 2,052 shift cycles, no error.
- ``make clock-report`` passes.
- ``make flat-timing`` passes in every mode and corner: setup +8.9 ps and
  hold +4.6 ps at SS, hold +5.4 ps at FF, read flat with the eight engine
  netlists and their parasitics (:doc:`flat-timing`).
- The placement-stage scan distance reads 3.09% of placed HPWL (54,255 um
  against 1,756,339 um), against 3%.
