=========================
Hand-off views read back
=========================

We read the hand-off views of the clean rebuild at commit ``eb286cd`` (the
rebuild's folder, ``make signoff`` from a clean clone, :doc:`top-signoff`)
with ``make handoff-readback`` at the commit that lands this record. The
target reads each level's LEF and Liberty in OpenROAD, one corner a session
(``scripts/read_back.tcl``), and each GDS in KLayout
(``scripts/read_back_gds.py``). ``make handoff`` had not been run in that
folder, so the views were read where the flow wrote them (``REBUILD`` stands
for the rebuild's folder):

::

  make handoff-readback THREADS=2 READBACK_ENGINE=REBUILD/dve_engine READBACK_TOP=REBUILD/dve \
    READBACK_ENGINE_GDS=REBUILD/dve_engine/6_final.gds READBACK_TOP_GDS=REBUILD/dve/6_final.gds \
    READBACK_TOP_NETLIST=REBUILD/dve/6_final.v

Every read passed. Liberty timing figures below rest on the SRAM's
typical-only view, which the engine's views were written with at every
corner, so they are estimates.

What was read
=============

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - view
     - read by
     - linked or checked against
   * - ``dve_engine.lef``, ``dve_engine_{slow,typical,fast}.lib``
     - OpenROAD
     - the top's routed netlist ``dve/6_final.v``, which places eight engines
   * - ``dve.lef``, ``dve_{slow,typical,fast}.lib``
     - OpenROAD
     - a wrapper netlist that places one ``dve``
   * - ``dve_engine/6_final.gds``, ``dve/6_final.gds``
     - KLayout
     - each level's LEF outline, the blocks placed in it
   * - hand-off SDC, one a mode and level
     - not read
     - not written in that folder (``make handoff`` was not run there)

Each session also checks that the LEF and the Liberty name the same signal
pins and that every placed block is bound to both.

What it printed
===============

OpenROAD, slow corner (typical and fast print the same counts):

::

  READBACK LEF dve_engine.lef: macro dve_engine 77.760 x 140.400 um, class BLOCK, 1121 signal pins
    (M6 279, M4 296, M5 546), supply pins VDD VSS, obstructions on LVTN LVTP RVTN RVTP M1 M2 M3 M4 M5 M6
  READBACK LIB dve_engine_slow.lib: cell dve_engine, 1123 pins, 1590 timing arc sets (Reg Clk to Q 642,
    hold 472, setup 472, min clock tree path 2, max clock tree path 2)
  READBACK PINS dve_engine: the LEF and the Liberty name the same 1121 signal pins
  READBACK LINK dve: 51263 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
  READBACK LEF dve.lef: macro dve 187.920 x 615.600 um, class BLOCK, 1868 signal pins (M4 413, M5 1092, M6 363),
    supply pins VDD VSS, obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
  READBACK LIB dve_slow.lib: cell dve, 1870 pins, 2837 timing arc sets (min clock tree path 4,
    max clock tree path 4, hold 965, setup 968, Reg Clk to Q 896)
  READBACK PINS dve: the LEF and the Liberty name the same 1868 signal pins
  READBACK LINK dve_wrapper: 1 instances, 1 of them dve, each bound to the LEF macro and to dve_slow.lib

Neither Liberty has a combinational arc, so every port of both levels is
registered as the models see it. The clock insertion written into each
Liberty (rise/fall, ps, estimates):

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - view
     - clock
     - slow
     - typical
     - fast
   * - ``dve_engine``
     - ``clk``
     - min 93.4/90.6, max 256.0/258.2
     - min 70.5/71.0, max 190.9/194.5
     - min 58.4/59.7, max 154.8/159.4
   * - ``dve_engine``
     - ``ring_clk``
     - min 55.4/55.8, max 69.2/69.0
     - min 41.2/41.4, max 52.2/52.9
     - min 33.4/33.7, max 43.4/44.5
   * - ``dve``
     - ``clk``
     - min 261.8/270.4, max 209.7/216.3
     - min 206.8/215.5, max 181.5/192.0
     - min 176.2/121.9, max 166.2/178.1
   * - ``dve``
     - ``ring_clk``
     - min 114.0/118.6, max 199.4/210.4
     - min 89.2/92.4, max 166.2/176.2
     - min 75.5/78.2, max 148.4/157.6

KLayout:

::

  READBACK GDS 6_final.gds: top cell dve_engine, 77.760 x 140.400 um at (0.000, 0.000), database unit 0.00025 um
  READBACK GDS cells: 78 below the top cell, 406664 placed in it (78 kinds); empty: fakeregfile_128x64
  READBACK GDS block fakeregfile_128x64: 8 placed, no shapes, ...
  READBACK GDS layers: 36 with shapes
  READBACK GDS outline matches the abstract, 77.760 x 140.400 um

  READBACK GDS 6_final.gds: top cell dve, 187.920 x 621.168 um at (0.000, -2.784), database unit 0.00025 um
  READBACK GDS cells: 120 below the top cell, 1140525 placed in it (106 kinds); empty: fakeregfile_128x64
  READBACK GDS block dve_engine: 8 placed, 77.760 x 140.400 um, origins (1.296, 161.472) 0 deg; ...
  READBACK GDS layers: 45 with shapes
  READBACK GDS note: the top cell's shapes span 187.920 x 621.168 um, the abstract is 187.920 x 615.600 um

The engine's GDS has shapes on 36 layers: the kit's front-end layers (well,
fin, gate, active, select, LIG, LISD, SDT, LVT), V0 to V5, M1 to M6 with
their pin and label layers, BOUNDARY, DIEAREA and 31/0. The top adds V6 to V8,
M7 to M9 (M9 with 35 pin shapes and 2 labels) and SLVT, 45 layers in all.

Findings
========

- Layer 31/0 is not in the kit's layer map. Its shapes (8 in the engine, 20
  in the top) coincide with the DEF's placement blockages, the macro and
  engine halos and the L2 bus columns of the north and south strips, which
  the technology file's DEF reader writes to a layer of its own. Two of the
  bus-column blockages reach 2.784 um past the top's north and south edges,
  which is why the top cell spans 621.168 um against the abstract's
  615.600 um. The layer must be left out of the chip's merge, and
  ``scripts/def_to_gds.py`` should drop it. Neither is done yet.
- The SRAM cell ``fakeregfile_128x64`` is empty in both GDS files, because
  the kit has no layout for it. The chip must put the memory's layout in.
- Both Liberty files list ``VDD`` and ``VSS`` as ordinary input pins with no
  capacitance and no ``pg_pin`` group. A chip flow that checks pin
  connections will see two signal inputs that nothing drives.
- In the top's Liberty the ``clk`` arcs give a minimum clock tree path
  (261.8 ps rise at slow) above the maximum (209.7 ps), and both lie below
  the mean register latency that sign-off measured at the top (382.8 ps at
  SS, :doc:`top-signoff`). We have not traced where ``write_timing_model``
  takes these figures from. Until then chip timing should use the routed
  netlist and SPEF of the top rather than its Liberty for ``clk``.

Not checked
===========

The hand-off SDC of each mode, the copies that ``make handoff`` makes and
the SPEF were not read, because ``make handoff`` was not run in the
rebuild's folder. No chip-level DRC or LVS was run on the GDS.

The 46% outline run
===================

``make handoff`` and ``make handoff-readback`` on this session's build (top
flow at commit ``eff05e8``, finished again at ``14908e5``; engine flow at
``80fb2a3``), GDS written without placement blockages (commit
``769cc4a``):

.. code-block:: text

   READBACK LEF dve_engine.lef: macro dve_engine 87.696 x 140.400 um, class BLOCK, 1121 signal pins (M6 279, M4 296, M5 546), supply pins VDD VSS
   READBACK LINK dve: 51205 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
   READBACK LIB clock clk: tree path rise/fall (ps) min 95.9/92.8, max 255.1/255.2      (engine, slow)
   READBACK LEF dve.lef: macro dve 207.792 x 615.600 um, class BLOCK, 1868 signal pins (M4 419, M5 1092, M6 357), supply pins VDD VSS
   READBACK LIB dve_slow.lib: cell dve, 1870 pins, 2837 timing arc sets
   READBACK GDS dve_engine.gds: top cell dve_engine, 87.696 x 140.400 um, 36 layers with shapes, outline matches the abstract
   READBACK GDS dve.gds: top cell dve, 207.792 x 615.600 um, 118 cells below the top cell

The top's GDS now has the LEF's outline. The Liberty files still carry VDD
and VSS as ordinary input pins, and the SRAM's cell is empty in both GDS
files, since the kit has no layout for it. The timing arcs rest on the
SRAM's typical-only view, so they are estimates.

Views of the top built at commit ``0cd6206``
=============================================

In the build folder of :doc:`top-pins`, ``make handoff-dve_engine
handoff-dve`` (with make told to keep the engine's floorplan and grid
stages, as in that record) collected GDS, LEF, Liberty at the slow,
typical and fast corners (each written in a session of its own corner),
netlist, SPEF and the SDC of each of the four modes into
``build/handoff/dve_engine`` and ``build/handoff/dve``. ``make
handoff-readback`` then read them where they stood, at the commit that
lands this section. Every read passed. Liberty timing figures rest on the
SRAM's typical-only view, so they are estimates.

::

  READBACK LEF dve_engine.lef: macro dve_engine 87.696 x 140.400 um, class BLOCK, 1121 signal pins
    (M6 279, M4 296, M5 546), supply pins VDD VSS
  READBACK LINK dve: 50539 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
  READBACK LEF dve.lef: macro dve 207.792 x 615.600 um, class BLOCK, 1868 signal pins (M4 419, M5 1092, M6 357),
    supply pins VDD VSS
  READBACK LIB dve_slow.lib: cell dve, 1870 pins, 2837 timing arc sets (min clock tree path 4,
    max clock tree path 4, hold 965, setup 968, Reg Clk to Q 896)
  READBACK PINS dve: the LEF and the Liberty name the same 1868 signal pins
  READBACK GDS dve.gds: top cell dve, 207.792 x 615.600 um, 135 cells below the top cell, 44 layers with shapes;
    8 dve_engine placed; empty: fakeregfile_128x64
  READBACK GDS outline matches the abstract, 207.792 x 615.600 um

Clock insertion in the top's Liberty (rise/fall, ps, estimates), ``clk``:
slow 204.4/214.9 to 232.8/244.8, typical 157.7/165.5 to 185.0/198.6, fast
130.7/136.9 to 158.1/173.6. The SDC files were written but not read back.
The GDS of this layout carries the DRC markers of :doc:`top-pins`.

Views of the top built at commit ``d27015e``
=============================================

In the build folder of :doc:`top-grid-edge`, ``make handoff-dve_engine
handoff-dve`` (make told to keep the engine's floorplan and grid stages)
collected the same set of views, and ``make handoff-readback`` read them at
commit ``a9f16c4`` (its scripts are the same at the commit that lands this
section). Every read passed:

::

  READBACK LINK dve: 50751 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
  READBACK LEF dve.lef: macro dve 207.792 x 615.600 um, class BLOCK, 1868 signal pins (M4 419, M5 1092, M6 357),
    supply pins VDD VSS
  READBACK LIB dve_slow.lib: cell dve, 1870 pins, 2837 timing arc sets (min clock tree path 4,
    max clock tree path 4, hold 965, setup 968, Reg Clk to Q 896)
  READBACK PINS dve: the LEF and the Liberty name the same 1868 signal pins
  READBACK GDS dve.gds: top cell dve, 207.792 x 615.600 um, 138 cells below the top cell, 44 layers with shapes;
    8 dve_engine placed; empty: fakeregfile_128x64
  READBACK GDS outline matches the abstract, 207.792 x 615.600 um

The engine's views read back as before (1,121 signal pins, 1,590 timing
arc sets). Clock insertion in the top's Liberty (rise/fall, ps,
estimates), ``clk``: typical 157.5/165.1 to 186.2/199.9, fast 130.5/136.8
to 159.1/172.6; at slow the read gives min 303.9/215.1 and max
233.7/245.9, a minimum rise above the maximum that was not traced (the
view of ``0cd6206`` read 204.4/214.9 to 232.8/244.8). The SDC files were
written but not read back.

SDC read back, views of the top built at commit ``d27015e``
============================================================

``make handoff-readback`` now also reads each mode's hand-off SDC in
OpenROAD (``scripts/read_back_sdc.tcl``), one mode a session, on the
level's hand-off netlist and SPEF at the slow corner, the top against the
engine's hand-off LEF and slow view. A read fails on any message while the
SDC is read, on a clock other than the level's clock ports, on a case value
of ``test_mode`` or ``scan_en`` other than the mode's, and, outside scan
shift, on an unconstrained endpoint that no path delay check reaches. Run on
the views of :doc:`top-grid-edge` (the section above), every read passed:

::

  READBACK SDC dve_engine_func.sdc: clk 1122 ps, ring_clk 5000 ps; test_mode 0, scan_en 0; no message while read;
    0 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 46.1 ps at SS on the handed-off netlist and SPEF
  READBACK SDC dve_func.sdc: clk 1122 ps, ring_clk 5000 ps, tck 40000 ps; test_mode 0, scan_en 0; no message while read;
    1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack 7.1 ps at SS on the handed-off netlist and SPEF
  READBACK SDC dve_engine_scan_shift.sdc: clk 10000 ps, ring_clk 10000 ps; test_mode 1, scan_en 1; no message while read;
    4698 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 4212.1 ps at SS on the handed-off netlist and SPEF
  READBACK SDC dve_scan_shift.sdc: clk 10000 ps, ring_clk 10000 ps, tck 10000 ps; test_mode 1, scan_en 1; no message while read;
    23156 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 4449.3 ps at SS on the handed-off netlist and SPEF
  READBACK SDC dve_engine_scan_capture.sdc: clk 1122 ps, ring_clk 5000 ps; test_mode 1, scan_en 0; no message while read;
    0 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 46.1 ps at SS on the handed-off netlist and SPEF
  READBACK SDC dve_scan_capture.sdc: clk 1122 ps, ring_clk 5000 ps, tck 40000 ps; test_mode 1, scan_en 0; no message while read;
    9 unconstrained endpoints, 9 of them bounded by a path delay; worst setup slack 7.1 ps at SS on the handed-off netlist and SPEF
  READBACK SDC dve_engine_mbist.sdc: clk 1122 ps, ring_clk 5000 ps; test_mode 0, scan_en 0; no message while read;
    0 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 46.1 ps at SS on the handed-off netlist and SPEF
  READBACK SDC dve_mbist.sdc: clk 1122 ps, ring_clk 5000 ps, tck 40000 ps; test_mode 0, scan_en 0; no message while read;
    1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack 7.1 ps at SS on the handed-off netlist and SPEF

The worst setup slack that the hand-off files give at SS equals the
sign-off figures of both levels (engine +46.1 ps, top +7.1 ps, the output
setup of ``scan_out[8]``). The endpoint that only a path delay bounds in the
top's functional and MBIST modes is the first stage of the ``rst_n``
synchronizer (``set_max_delay`` of one period from ``rst_n``).

In scan shift, check_setup lists 4,698 unconstrained endpoints in the
engine and 23,156 at the top; the engine's count is the same when the
project's own ``constraints/dve_engine_scan_shift.sdc`` is read on the same
netlist, so write_sdc lost nothing there. In the engine they are 3,425 SI
pins, 716 D pins and 557 output ports. The one register traced
(``bank_read_address[0]``, SI) is clocked through the clock gate of
``u_quad_in``; in shift ``scan_en`` holds each gate's test enable at 1, and
the sign-off command's notes on this kit say that OpenSTA passes no rising
edge through an ICG whose enable is held at 1, which fits. The others were
not traced. Sign-off times scan shift itself and passes it; a chip-level STA
of scan shift with these files leaves those endpoints untimed, and
integration must know it. The top's count was not compared with its own
SDC.

The checks were seen to fail: the engine's functional SDC with a line
``set_input_delay 10 -clock clk [get_ports no_such_port]`` added failed
(``READBACK FAIL ...: messages while reading``, after ``[WARNING STA-0366]
port 'no_such_port' not found``), and the top's functional SDC with the
``set_max_delay`` from ``rst_n`` removed failed (``READBACK FAIL ...:
unconstrained endpoint u_reset_sync.u_sync.stage1$_DFF_P_/D``).

Clock insertion in the top's slow Liberty
-----------------------------------------

The same session as the slow view (the routed top of ``d27015e``, slow
views, the functional SDC without driving cells, the top's SPEF), with
``report_clock_latency -clock clk``, read rise latency 288.7 ps at the
earliest register (``g_drain_half[1].u_merge.second_data[96]``), 446.0 ps
at the latest (the first stage of the ``rst_n`` synchronizer) and 245.4 ps
at the engines' ``clk`` pins (``u_engine_w0``); with the engines' internal
latency, 506.1 ps. The slow view's minimum rise (303.9 ps) and maximum
(233.7 ps) bound none of these: the maximum lies 11.7 ps below the engine
pins' latency and the minimum 15.2 ps above the earliest register. How
write_timing_model chose them was not traced; the integration notes give
the measured figures.

Views of the release run
========================

In the folder of the release run (:doc:`release-1.0`, a clean ``make
signoff`` of commit ``a015ed9``), ``make handoff`` collected every view of
both levels without rebuilding a stage, and ``make handoff-readback`` at
commit ``1c6b3e6`` read them all back; every read passed. What differs from
the views of ``d27015e`` above:

::

  READBACK LINK dve: 50840 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
  READBACK LIB clock clk: tree path rise/fall (ps) min 205.4/215.6, max 235.5/247.4          (dve_slow.lib)
  READBACK LIB clock clk: tree path rise/fall (ps) min 158.6/166.6, max 187.3/201.1          (dve_typical.lib)
  READBACK SDC dve_func.sdc: ... 1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack -14.5 ps at SS
  READBACK SDC dve_scan_shift.sdc: ... 23156 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 4427.1 ps at SS
  READBACK SDC dve_scan_capture.sdc: ... 9 unconstrained endpoints, 9 of them bounded by a path delay; worst setup slack -14.5 ps at SS
  READBACK SDC dve_mbist.sdc: ... 1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack -14.5 ps at SS

The engine's views and SDC read-backs print what they printed above (its
files are the same). The top's hand-off files give the release run's
sign-off miss, -14.5 ps at ``scan_out[8]``. Its slow Liberty's ``clk``
insertion now has its minimum below its maximum; the cause of the reversed
pair in the build of ``d27015e`` was not traced.

Views of the third release run
==============================

In the folder of the third release run (:doc:`release-1.0`, a clean ``make
signoff`` of commit ``a8e168b``), ``make handoff`` collected every view of
both levels without rebuilding a stage (00:01 to 00:05 UTC), and ``make
handoff-readback`` at the same commit read them all back; every read
passed. What differs from the views of the first release run above:

::

  READBACK LINK dve: 50714 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
  READBACK LIB clock clk: tree path rise/fall (ps) min 303.7/314.9, max 234.7/246.4          (dve_slow.lib)
  READBACK LIB clock clk: tree path rise/fall (ps) min 233.7/244.2, max 187.4/203.1          (dve_typical.lib)
  READBACK LIB clock clk: tree path rise/fall (ps) min 193.9/138.1, max 162.3/178.5          (dve_fast.lib)
  READBACK SDC dve_func.sdc: ... 1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack -96.9 ps at SS
  READBACK SDC dve_scan_shift.sdc: ... 23156 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 4342.1 ps at SS
  READBACK SDC dve_scan_capture.sdc: ... 9 unconstrained endpoints, 9 of them bounded by a path delay; worst setup slack -96.9 ps at SS
  READBACK SDC dve_mbist.sdc: ... 1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack -96.9 ps at SS

The engine's views and SDC read-backs print what they printed for the first
release run (its files are the same; worst setup 46.1 ps at SS). The top's
hand-off files give this run's sign-off miss, -96.9 ps from ``scan_in[19]``.
Its Liberty files again read a minimum ``clk`` insertion above the maximum
at the slow and typical corners (and for the rising edge at the fast one),
as the build of ``d27015e`` did and the first release run did not; how
write_timing_model chooses these is still not traced.

Views of the signed-off build
=============================

In the folder of the signed-off build (:doc:`release-1.0`, the ECO of
``277e6fe`` on the third run's routed top), ``make handoff`` collected
every view of both levels and ``make handoff-readback`` read them all
back, at commit ``65e773e`` (08:27 to about 08:37 UTC); no read failed.
What differs from the views of the third release run above:

::

  READBACK LINK dve: 50743 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
  READBACK LIB clock clk: tree path rise/fall (ps) min 303.8/315.0, max 234.6/246.4          (dve_slow.lib)
  READBACK LIB clock clk: tree path rise/fall (ps) min 233.8/244.3, max 187.5/203.2          (dve_typical.lib)
  READBACK LIB clock clk: tree path rise/fall (ps) min 131.3/137.8, max 162.4/178.6          (dve_fast.lib)
  READBACK SDC dve_func.sdc: ... 1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack 14.5 ps at SS
  READBACK SDC dve_scan_shift.sdc: ... 23156 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 4453.7 ps at SS
  READBACK SDC dve_scan_capture.sdc: ... 9 unconstrained endpoints, 9 of them bounded by a path delay; worst setup slack 14.5 ps at SS
  READBACK SDC dve_mbist.sdc: ... 1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack 14.5 ps at SS

The engine's views and SDC read-backs print what they printed for the third
run (worst setup 46.1 ps at SS). The top's hand-off SDC files give the
sign-off figure, +14.5 ps. Its slow and typical Liberty files again read a
minimum ``clk`` insertion above the maximum; the fast one does not. How
write_timing_model chooses these is still not traced.

Views of Release 1.0
====================

In the folder of the sixth release run (:doc:`release-1.0`, a clean
``make signoff`` of ``2aa721a``), ``make handoff`` collected every view of
both levels and ``make handoff-readback`` read them all back at commit
``e83c0d7`` (01:13 to about 01:20 UTC on 2026-12-27, beside the first
sign-off pass); no read failed. The main lines:

::

  READBACK LEF dve_engine.lef: macro dve_engine 88.128 x 140.400 um, class BLOCK, 1121 signal pins (M6 279, M4 296, M5 546), supply pins VDD VSS
  READBACK LEF dve.lef: macro dve 208.656 x 615.600 um, class BLOCK, 1868 signal pins (M4 419, M5 1092, M6 357), supply pins VDD VSS
  READBACK LINK dve: 50800 instances, 8 of them dve_engine, each bound to the LEF macro and to dve_engine_slow.lib
  READBACK LIB clock clk: tree path rise/fall (ps) min 275.0/287.7, max 245.1/258.4          (dve_slow.lib)
  READBACK LIB clock clk: tree path rise/fall (ps) min 215.6/227.1, max 199.0/216.4          (dve_typical.lib)
  READBACK LIB clock clk: tree path rise/fall (ps) min 182.1/190.6, max 172.6/190.9          (dve_fast.lib)
  READBACK SDC dve_func.sdc: ... 1 unconstrained endpoints, 1 of them bounded by a path delay; worst setup slack 13.1 ps at SS
  READBACK SDC dve_scan_shift.sdc: ... 23156 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 4448.9 ps at SS
  READBACK SDC dve_engine_func.sdc: ... 0 unconstrained endpoints, 0 of them bounded by a path delay; worst setup slack 75.9 ps at SS
  READBACK GDS dve.gds: top cell dve, 208.656 x 615.600 um at (0.000, 0.000), database unit 0.00025 um
  READBACK GDS outline matches the abstract, 208.656 x 615.600 um

The top's hand-off SDC files give the sign-off figure, +13.1 ps. All three
of its Liberty files again read a minimum ``clk`` insertion rise above the
maximum (275.0 against 245.1 ps at the slow corner); how
write_timing_model chooses these is still not traced. The SRAM cell is empty in both GDS
files, and both Liberty files list VDD and VSS as plain pins, as before.
