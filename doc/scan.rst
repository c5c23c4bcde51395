=================
durgapur-dve scan
=================

The design has full mux-D scan with 45 chains of about 1,000 cells. Every
flip-flop of both levels is on a chain, except the TAP's. Each engine
partition has four chains of its own, and the top level has thirteen. The
top passes the engines' chains straight from its pins to the engine pins and
back, so the tester sees 45 independent chains of almost equal length.

Chains are inserted on the placed database by ``flow/scan.tcl``, separately
at each level (``build/LEVEL/3_place.odb`` to ``build/LEVEL/3_scan.odb``).
The stage swaps each DFFHQN flip-flop for the SDFH cell of the same drive and
threshold voltage, orders the cells by placement, stitches the chains, buffers
``scan_en`` and legalizes the placement again.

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
     - chain outputs, driven straight from the last cell of each chain

The engine has the same pins with four chains (``scan_in[3:0]``,
``scan_out[3:0]``). Chain bits 4i to 4i+3 of the top belong to engine i (w0
to w3 are 0 to 3 and e0 to e3 are 4 to 7), and bits 32 to 44 are the top's own
chains. All scan pins are on the west edge. The port budget is 50% of the
shift period, as for the other test pins.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 54

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 891 MHz, ``ring_clk`` 200 MHz, ``tck`` 25 MHz, asynchronous
   * - scan_shift
     - 1
     - 1
     - ``clk``, ``ring_clk`` and ``tck`` pulsed together at 100 MHz
   * - scan_capture
     - 1
     - 0
     - ``clk`` at 891 MHz for the capture pulses
   * - mbist
     - 0
     - 0
     - as func, BIST started from the TAP

In scan shift the tester must drive ``tck`` with the same waveform as
``clk`` and ``ring_clk``, because chain 32 holds the sixteen ``tck`` cells
of the BIST done synchronizers. ``trst_n`` is held low at the same time, so
the TAP stays in Test-Logic-Reset while ``tck`` runs. ``rst_n`` and
``ring_rst_n`` may take any value in shift, because every scan cell takes
its scan input.

Chains
======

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
is why the top has thirteen.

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
arrives late. No lockup latch sits on the last hop to ``scan_out``. The
domains follow each other in an order whose crossings are bounded in every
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

On the placed scan databases all three checks pass. The shift simulation
ran 2,008 cycles on the engine (4,023 bits checked over 4 chains) and 2,052
cycles on the top with its eight engines (46,954 bits over 45 chains), with
no error. The routed netlists have not been simulated yet.

Sign-off compares the scanned netlist with the RTL in functional mode only,
with ``scan_en`` and ``test_mode`` held at 0 (``[[inserted]]`` in each level's
sign-off configuration).
