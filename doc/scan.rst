=================
durgapur-dve scan
=================

The design has full mux-D scan with 45 chains of about 1,000 cells. Every
flip-flop of both levels is on a chain, except the TAP's. Each engine
partition has four chains of its own, and the top level has thirteen. The
top passes the engines' chains straight from its pins to the engine pins and
back, so the tester sees 45 independent chains of almost equal length.

Chains are inserted on the placed database by ``flow/scan.tcl``, separately
at each level (``3_place.odb`` to ``3_scan.odb``), and the clock tree is
built on the scanned database (``make signoff`` sets ``CTS_SOURCE=3_scan``).
The stage swaps each DFFHQN flip-flop for the SDFH cell of the same drive and
threshold voltage, orders the cells by placement, stitches the chains,
buffers ``scan_en`` and legalizes the placement again. Later stages keep the
order. The chain table below is read back from the routed databases.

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
     - chain outputs, driven from the last cell of each chain

The engine has the same pins with four chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top wires engine i (0 to 3 for ``u_engine_w0`` to
``u_engine_w3``, 4 to 7 for ``u_engine_e0`` to ``u_engine_e3``) to bits 4i
to 4i+3 of its own ports, with only buffers and inverters between. Bits 32 to
44 are the top's own chains. Every scan pin is on the west edge, and the
chain table gives where each one stands.

Modes and pin values
====================

Each mode's constraints hold ``test_mode`` and ``scan_en`` by case analysis
at the values below (``constraints/LEVEL_MODE.sdc``). The other columns are
what the tester must drive.

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 9 16 42

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``trst_n``
     - ``rst_n``, ``ring_rst_n``
     - clocks
   * - scan_shift
     - 1
     - 1
     - 0
     - any value
     - ``clk``, ``ring_clk`` and ``tck`` 10 ns (100 MHz), in phase
   * - scan_capture
     - 1
     - 0
     - 0
     - 1, unless the pattern tests the reset
     - ``clk`` pulses at 1.122 ns, ``ring_clk`` at 5 ns, ``tck`` at 40 ns
   * - func, mbist
     - 0
     - 0
     - as the TAP needs
     - as in the interface description, Resets
     - ``clk`` 891 MHz, ``ring_clk`` 200 MHz, ``tck`` 25 MHz, asynchronous

With ``test_mode`` at 1, ``rst_n`` bypasses its two-flop synchronizer, so the
tester controls the core reset directly in both scan modes. ``scan_en`` is the
test enable of every clock gate and the select of every scan cell.

``tck`` must shift with the same waveform as ``clk`` and ``ring_clk``,
because chain 32 holds the sixteen ``tck`` cells of the BIST done
synchronizers. ``trst_n`` is held low at the same time, so the TAP stays in
Test-Logic-Reset while ``tck`` runs and no BIST start can be issued. ``rst_n``
and ``ring_rst_n`` may take any value in shift, because every scan cell
takes its scan input.

Shift and capture
=================

A pattern is applied as follows.

1. With every clock low, set ``test_mode`` to 1 and ``trst_n`` to 0, and
   keep them there for the whole test.
2. Set ``scan_en`` to 1 and shift 1,026 cycles at 100 MHz, pulsing
   ``clk``, ``ring_clk`` and ``tck`` together. The longest chain has 1,026
   cells, so a load takes 10.26 us, and the previous pattern's response is
   unloaded in the same cycles.
3. With every clock low, set ``scan_en`` to 0 and the functional inputs to
   the pattern's values, ``rst_n`` and ``ring_rst_n`` high unless the pattern
   tests them.
4. Capture with ``clk`` pulses at 1.122 ns for paths in ``clk``, or one
   ``ring_clk`` or ``tck`` pulse for their own domains. The capture
   constraints treat the three clocks as asynchronous, as in functional use,
   so only paths inside one domain are timed at speed. A pattern that
   captures in two domains must mask the cells of their crossings.
5. Return to step 2.

``scan_en`` and ``test_mode`` are held by case analysis in every mode, so no
sign-off run times their change, and the tester must let them settle with
the clocks stopped between steps 2 and 4. ``make scan-enable-delay`` times
the ``scan_en`` tree flat, from the pin to every SE pin of the chip with
the routed netlists and parasitics of both levels
(``scripts/scan_enable_delay.tcl``). On the first release run (commit
``a015ed9``, ``runs/release-1.0.rst``) it printed

::

  SETTLE scan_en latest_ps 4319.5 at u_engine_e3/g_lane[0].u_lane.row[11]$_DFF_P_/SE over 45627 SE pins   (slow)
  SETTLE scan_en latest_ps 2754.6 at u_engine_e3/g_lane[0].u_lane.row[11]$_DFF_P_/SE over 45627 SE pins   (fast)

With that cell's clock latency (442.2 ps) and setup (51.5 ps) at SS, the
first clock edge at the pins must come at least 3.9 ns after ``scan_en``
changes, and one idle 10 ns shift period between them leaves 6.1 ns. About
2.8 ns of the path is a chain of 41 buffers that the top's repair built
from the pin to engine e3, and 1.5 ns (17 buffers) lies inside the engine.
(The clean rebuild at commit ``eb286cd`` read 4,574.6 ps at engine w3.)
``test_mode`` is set once before the test and was not timed.

A chain of L cells gives at ``scan_out`` the bit that entered L rising edges
earlier. The SDFH cell has only an inverted output, so each cell inverts the
bit that it passes on, and the bit is inverted when L is odd (the "inverted"
column). Patterns must be loaded and compared with that inversion.

Tester timing
=============

The shift constraints give every scan port half the 10 ns shift period
outside the block: ``scan_in`` must be valid 5 ns before the shift edge, and
``scan_out`` is valid within 5 ns of it. Inside the top the engines' own scan
pins are given 5.5 ns. The budgets are counted from the clock edge at the
top's port registers, whose mean ``clk`` latency is in the integration notes
(Clocks). The ``scan_in`` bits of each engine's chain 0 (4i) reach a
``ring_clk`` cell first and are timed against ``ring_clk``, which the tester
pulses in phase with ``clk``.

In the at-speed modes the chains are idle, and the scan ports are held to
half the ``clk`` period (561 ps) to keep their paths short. The sign-off
figures in the integration notes give the worst setup and hold slack in
scan shift. In the Release 1.0 build every scan port meets its budget: the
worst at-speed path of the top ends at ``scan_out[28]`` with +13.1 ps at
SS, and the worst setup slack in shift is 4,452 ps.

The TAP pins are not timed in shift. With ``trst_n`` low the controller
state, the instruction and the MBIST control register are held in reset, so
``tap_tms`` reaches no register that can load, and ``tap_tdo`` and
``tap_tdo_en`` stay 0.

Chains
======

The table is generated from the routed databases of both levels by
``scripts/scan_table.py`` (``make scan-table``, with ``ROUTED_ENGINE`` and
``ROUTED_TOP`` naming the folders of the ``6_final.odb`` files and
``RUN_NAME`` the run). The script traces every chain from its ``scan_in``
port through buffers, inverters and lockup latches to its ``scan_out`` port,
follows each top chain into the engine that it enters, and finds each scan
cell's clock through the clock tree. It stops with an error when a chain
forks, breaks, loops or ends elsewhere, or when a clock cannot be traced, and
writes no table then (``make own-check-failures``, case
``scan_table_cut``).

.. include:: tables/scan_chains.rst

The chain count and lengths follow from the synthesized flip-flop counts, so
they hold until the RTL changes. Sixteen top chains would have been 833
cells long, 17% short of the engine's, which is why the top has thirteen.

Order and clock domains
=======================

The cells of each clock domain are ordered as a short path through their
placed positions, then the path is cut into chains of equal length. Every
chain lies inside one partition. A chain of an engine runs from the top's
``scan_in`` port through top buffers to the engine pin, through the engine's
own cells and back to the top's ``scan_out`` port, and no chain has cells on
both levels. There is therefore no partition crossing on a chain that needs
a lockup latch, only clock-domain crossings.

A chain changes clock domain only on chain 0 of each engine and on chain 32
of the top. At every change a DLLx1 lockup latch is placed. It is clocked by
the launching cell's clock and is open while that clock is low, so the next
domain's cell captures the value from before the edge even when its clock
arrives late. The latch is transparent and adds no shift cycle, so it is not
counted in the lengths. No lockup latch sits on the last hop to
``scan_out``.

The domains follow each other in an order whose crossings are bounded in
every mode's constraints: ``ring_clk`` to ``clk`` in the engine, and at the
top ``tck`` to ``clk`` and ``ring_clk`` between two halves of the ``tck``
cells, because the top bounds no path between ``ring_clk`` and ``clk``.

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
BYPASS, MBIST control and status), never by scan patterns. The SRAM macros
are not scanned either. They are tested by memory BIST through the TAP (the
interface description, TAP and BIST).

Checks
======

* ``scripts/check_scan.py balance`` traces every chain from ``scan_in`` to
  ``scan_out`` in the scan databases of both levels and requires all lengths
  within 5% of the longest.
* ``scripts/check_scan.py distance`` sums the distance between consecutive
  scan cells of each level and holds the design's total to 3% of its signal
  wirelength (routed where the database has wires).
* ``scripts/scan_shift_sim.py`` writes the netlists of the databases,
  builds zero-delay cell models from the kit's Liberty, and shifts a random
  stream through every chain at once in Icarus with ``test_mode`` and
  ``scan_en`` at 1, ``trst_n`` at 0 and all clocks in phase. Each
  ``scan_out`` must carry its stream exactly L cycles late, inverted as
  above. The top runs with the eight engines as their own netlists.

``make scan-check`` runs the balance check and the shift simulation on the
scan databases, ``make scan-distance`` the distance check, and
``make scan-check-final`` the shift simulation on the routed databases. CI
builds the engine's scan stage and runs the balance check and the shift
simulation on it (``make ci-chains``). In the Release 1.0 build the routed
shift simulation passed with 4,023 bits checked over the engine's 4 chains
and 46,946 bits over the top's 45 chains, with no error. The
placement-stage distance check reads 3.08% of placed half-perimeter
wirelength, over its 3%, and is listed as open. On routed wire the same
chains read 2.50% (``make check-targets-final``: 2.66% in the engine,
2.15% in the top).

No capture pattern has been generated or simulated, so there is no fault
coverage figure yet. Sign-off compares the scanned netlist with the RTL in
functional mode only, with ``scan_en`` and ``test_mode`` held at 0
(``[[inserted]]`` in each level's sign-off configuration).
