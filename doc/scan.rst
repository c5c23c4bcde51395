=================
durgapur-dve scan
=================

The design has full mux-D scan with 45 chains of about 1,000 cells. Every
flip-flop of both levels is on a chain, except the TAP's. Each engine
partition has four chains of its own, and the top level has thirteen. The
top passes the engines' chains straight from its pins to the engine pins and
back, so the tester sees 45 independent chains of almost equal length.

Chains are inserted on the placed database by ``flow/scan.tcl``, separately
at each level (``build/LEVEL/3_place.odb`` to ``build/LEVEL/3_scan.odb``),
and the clock tree is built on the scanned database (``make signoff`` sets
``CTS_SOURCE=3_scan``). The stage swaps each DFFHQN flip-flop for the SDFH
cell of the same drive and threshold voltage, orders the cells by placement,
stitches the chains, buffers ``scan_en`` and legalizes the placement again.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and scan capture: ``rst_n`` bypasses its synchronizer
   * - ``scan_en``
     - in
     - 1
     - 1 in scan shift: every scan cell takes ``SI``, every clock gate is open
   * - ``scan_in``
     - in
     - 45
     - chain inputs, sampled on the rising edge of the shift clock
   * - ``scan_out``
     - out
     - 45
     - chain outputs, driven from the last cell of each chain through one
       buffer at the pin

The engine has the same pins with four chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top wires each engine's chains to four bits of its
own ports, with no logic in between:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``scan_in`` and ``scan_out`` bits
     - instance
     - engine pins
   * - 3:0
     - ``u_engine_w0``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 7:4
     - ``u_engine_w1``
     - as above
   * - 11:8
     - ``u_engine_w2``
     - as above
   * - 15:12
     - ``u_engine_w3``
     - as above
   * - 19:16
     - ``u_engine_e0``
     - as above
   * - 23:20
     - ``u_engine_e1``
     - as above
   * - 27:24
     - ``u_engine_e2``
     - as above
   * - 31:28
     - ``u_engine_e3``
     - as above
   * - 44:32
     - top level
     - none

All scan pins are on the west edge. In scan shift the top's port budget is
50% of the 10 ns shift period (5 ns) on ``scan_in`` and ``scan_out``, and the
engine's own pins are given 5.5 ns. In the other modes the chains are idle
and the budget is half the ``clk`` period.

Modes
=====

Each mode's constraints hold ``test_mode`` and ``scan_en`` by case analysis
at the values below (``constraints/LEVEL_MODE.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks as constrained
   * - func
     - 0
     - 0
     - ``clk`` 1.122 ns (891 MHz), ``ring_clk`` 5 ns, ``tck`` 40 ns, asynchronous
   * - scan_shift
     - 1
     - 1
     - ``clk``, ``ring_clk`` and ``tck`` 10 ns (100 MHz) in phase
   * - scan_capture
     - 1
     - 0
     - ``clk`` 1.122 ns for the capture pulses, ``ring_clk`` 5 ns, ``tck`` 40 ns
   * - mbist
     - 0
     - 0
     - as func, with BIST started from the TAP

With ``test_mode`` at 1, ``rst_n`` bypasses its two-flop synchronizer, so the
tester controls the core reset directly in both scan modes. ``scan_en`` is the
test enable of every clock gate and the select of every scan cell.

In scan shift the tester must drive ``tck`` with the same 10 ns waveform as
``clk`` and ``ring_clk``, because chain 32 holds the sixteen ``tck`` cells
of the BIST done synchronizers. ``trst_n`` is held low at the same time, so
the TAP stays in Test-Logic-Reset while ``tck`` runs. ``rst_n`` and
``ring_rst_n`` may take any value in shift, because every scan cell takes
its scan input.

The shift constraints give ``tck`` that waveform, so the crossings of chain
32 through its lockup latches (``tck`` to ``ring_clk``, ``ring_clk`` to
``tck`` and ``tck`` to ``clk``) are timed for setup and hold at the shift
rate. In shift no functional ``D`` input between ``tck`` and ``clk`` is
captured, because every scan cell loads ``SI`` and the TAP's status register
is gated off in Test-Logic-Reset. Hold is therefore not checked on those
``D`` pins in shift, as in the engine between ``ring_clk`` and ``clk``. In
the other modes ``tck`` has its 40 ns TAP period and is asynchronous to
``clk``, and each path between them is bounded by one ``clk`` period.

The TAP pins are not timed in shift. With ``trst_n`` low the controller
state, the instruction and the MBIST control register are held in reset, so
``tap_tms`` reaches no register that can load. The shift registers take
``tap_tdi`` only in Shift-IR and Shift-DR, and ``tap_tdo`` and
``tap_tdo_en`` are held at 0. Their 20 ns budgets, half the TAP period,
would not fit a 10 ns cycle.

Chains
======

The lengths below are those of the last scan stage run, recorded in the run
record of the scan stage (``runs/scan.rst``, ``flow/scan.tcl`` at commit
``801e29b`` on the placed databases of both levels). That run wrote
``design dve_engine scan_cells 4013 chains 4 length 1003..1004
lockup_latches 1`` and ``design dve scan_cells 13327 chains 13 length
1025..1026 lockup_latches 3``. Lengths follow from the synthesized
flip-flop counts alone, so they hold until the RTL changes. The cells column
counts flip-flops, without the lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 14 12 24

   * - chains
     - owner
     - cells
     - lockup latches
     - inverted
     - clocks
   * - 4i
     - engine i, chain 0
     - 1003
     - 1
     - yes
     - ``ring_clk``, then ``clk``
   * - 4i+1, 4i+3
     - engine i, chains 1 and 3
     - 1003
     - 0
     - yes
     - ``clk``
   * - 4i+2
     - engine i, chain 2
     - 1004
     - 0
     - no
     - ``clk``
   * - 32
     - top
     - 1025
     - 3
     - yes
     - ``tck``, ``ring_clk``, ``tck``, then ``clk``
   * - 33 to 40, 42, 44
     - top
     - 1025
     - 0
     - yes
     - ``clk``
   * - 41, 43
     - top
     - 1026
     - 0
     - no
     - ``clk``

The engine has 4,013 scan cells and the top 13,327, so the chains are
between 1003 and 1026 cells long, a spread of 2.2% of the longest. Sixteen
top chains would have been 833 cells long, 17% short of the engine's, which
is why the top has thirteen. The longest chain sets the load and unload of a
pattern at 1,026 shift cycles, 10.26 us at 100 MHz.

The SDFH cell has only an inverted output, so each cell inverts the bit that
it passes on. A chain of L cells gives at ``scan_out`` the bit that entered
L rising edges earlier, inverted when L is odd (the "inverted" column). A
pattern must be loaded with that inversion.

Order and clock domains
=======================

The cells of each clock domain are ordered as a short path through their
placed positions, then the path is cut into chains of equal length. The
summed Manhattan distance between consecutive cells is given below, against
the half-perimeter wirelength of the signal nets, which stands in for the
routed wirelength until the design is routed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - level
     - scan distance
     - signal wirelength (placed)
     - share
   * - engine (one of eight)
     - 4,910 um
     - 146,615 um
     - 3.35%
   * - top
     - 13,706 um
     - 633,154 um
     - 2.16%
   * - design (eight engines and the top)
     - 52,988 um
     - 1,806,073 um
     - 2.93%

The engine alone stays above 3% of its placed wirelength. Its scan cells
are dense, and the minimum spanning tree of their positions is already
3,976 um (2.71%), which is a lower bound for any order. The share is judged
over the whole design, and again on the routed wirelength.

A chain changes clock domain only on chain 0 of each engine and on chain 32
of the top. At every change a DLLx1 lockup latch is placed. It is clocked by
the launching cell's clock and is open while that clock is low, so the next
domain's cell captures the value from before the edge even when its clock
arrives late. No lockup latch sits on the last hop to ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - latch
     - chain
     - from
     - to
   * - ``scan_lockup_0_0`` (each engine)
     - 0 of the engine
     - ``ring_clk``
     - ``clk``
   * - ``scan_lockup_32_0``
     - 32
     - ``tck``
     - ``ring_clk``
   * - ``scan_lockup_32_1``
     - 32
     - ``ring_clk``
     - ``tck``
   * - ``scan_lockup_32_2``
     - 32
     - ``tck``
     - ``clk``

The latch is transparent and adds no shift cycle, so it is not counted in the
chain lengths.

The domains follow each other in an order whose crossings are bounded in every
mode's constraints: ``ring_clk`` to ``clk`` in the engine, and at the top
``tck`` to ``clk`` and ``ring_clk`` between two halves of the ``tck`` cells,
because the top bounds no path between ``ring_clk`` and ``clk``.

A synchronizer's first stage is always followed on its chain by its own
second stage, so it never ends a chain and feeds no other cell.

Clock gates
===========

Every clock gate is an ICGx2 cell behind ``dve_clock_gate``, with ``scan_en``
on its test enable. In scan shift every gate is open, so every cell shifts on
every pulse. In scan capture the gates follow their functional enables.

What stays off the chains
=========================

The TAP holds the memory BIST controls and results, and no scan control:
``test_mode`` and ``scan_en`` are pins. Its cells stay off the chains, so a
scan load never disturbs the TAP, and a TAP reset never depends on the chains.

* the 20 TAP controller and instruction flip-flops, the eight MBIST mask
  flip-flops, the start toggle and ``tap_tdo`` and ``tap_tdo_en``, all
  DFFASRHQNx1 with an asynchronous clear from ``trst_n`` (31 cells), which
  have no scan twin;
* the other 565 flip-flops of ``u_tap``: the instruction, bypass, IDCODE,
  MBIST control and MBIST status shift and capture registers.

These 596 cells are reached only through the TAP's own registers (IDCODE,
BYPASS, MBIST control and status), never by scan patterns.

Checks
======

* ``scripts/check_scan.py balance`` traces every chain from ``scan_in`` to
  ``scan_out`` in the scan databases of both levels and requires all lengths
  within 5% of the longest.
* ``scripts/check_scan.py distance`` sums the distance between consecutive
  scan cells of each level and holds the design's total to 3% of its signal
  wirelength (routed where the database has wires).
* ``scripts/scan_shift_sim.py`` writes the netlists of the scan databases,
  builds zero-delay cell models from the kit's Liberty, and shifts a random
  stream through every chain at once in Icarus with ``test_mode`` and
  ``scan_en`` at 1 and all clocks in phase. Each ``scan_out`` must carry its
  stream exactly L cycles late, inverted as above. The top runs with the
  eight engines as their own scanned netlists.

``make scan-check`` runs all three, and ``make signoff`` runs it again once
both levels are built. On the placed scan databases all three checks pass. The shift simulation
ran 2,008 cycles on the engine (4,023 bits checked over 4 chains) and 2,052
cycles on the top with its eight engines (46,954 bits over 45 chains), with
no error. The routed netlists have not been simulated yet.

Sign-off compares the scanned netlist with the RTL in functional mode only,
with ``scan_en`` and ``test_mode`` held at 0 (``[[inserted]]`` in each level's
sign-off configuration).
