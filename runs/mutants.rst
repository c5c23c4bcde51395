=======
Mutants
=======

Commit ``0f59a7b``, ``signoff run --only mutants -j 4`` at each level, with
the bench's ten runs.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - time
   * - dve (draw over every module)
     - 28 of 30
     - 17 of 20
     - 7 min 13 s
   * - dve_engine (draw over the engine's modules)
     - 29 of 30
     - 13 of 20 (at least 14 needed)
     - 3 min 52 s

The engine's control survivors showed where the bench was thin: the
ring-side snapshot (``rtl/eng_ring_node.sv`` line 169), primitive-ID bits of
the layer list that the cases never set (``rtl/eng_update.sv`` lines 145 and
157), the row forwarded after a discarded fragment (line 154), a reset of a
BIST delay register (``rtl/dve_engine.sv`` line 122), and the direction and
end of the March C- elements (``rtl/eng_mbist.sv`` lines 34 and 39), which a
single stuck bit does not reveal. The survivor in the all-modules draw inverts
one L2 data bit in every engine, and four inversions down a column cancel at
the port, so no test at the ports can see it.

The top's survivors were a BIST done synchronizer stage stuck at 1, a
constant in the ready rule whose change only moves the point at which
``rast_ready`` falls, a bit of the BIST address decrement, a read enable
stuck at 1 and the counters' request synchronizer.

After the bench gained the checks below, the draws were run again (commit
``110e736``, bench as committed there except the last change to the BIST
hold-off case, which was made while the draws ran):

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - dve
     - 29 of 30
     - 18 of 20
   * - dve_engine
     - 29 of 30
     - 20 of 20

New checks: a ``layers`` case with full-range primitive IDs and depths over
four-layer lists in both lanes; a discarded fragment (opaque and covered,
behind zero to three layers) followed one, two and three cycles later by
another to the same sample; SNAPSHOT with clk stopped after a ring reset;
the BIST run length (quads for the engine taken again only after
6 x 128 + 128 cycles, the RTL takes 953) and exactly four queued beats
while it runs; a core reset during BIST; MBIST_STATUS all zero before any
run and right after a start; two stuck bits and a coupling fault in one
macro, whose first failing addresses depend on the element directions.

Still surviving at the top: a constant in the ready rule of one slot queue
(it moves the point at which ``rast_ready`` falls by one entry), a macro
read enable stuck at 1 (reads that no output uses) and the counters'
request synchronizer in one engine. No test at the ports was found for
them yet.

Two more bench checks (``test=distance``, cases ``ready_rule`` and
``snapshot_window``) then took the top's draw to 30 of 30 over all modules
and 19 of 20 in control logic (``signoff run signoff/dve.toml --only
mutants -j 4``, same draw, 377 s; the engine's draw was not run again):

- The ready rule: during the clear sweep after reset no queue pops, so three
  uncovered quads in each of the sixteen slot queues must keep
  ``rast_ready`` high, and one more quad in one slot queue must take it low
  for good (doc/interface.rst, Operation, Rasterizer port). It kills the
  changed constant in engine 6's slot-0 rule (``rtl/dve.sv`` line 156).
- The snapshot window: fragments fed from the first ``clk`` edge after the
  engine's node takes the SNAPSHOT word must not show in the copy, in two
  rounds an engine with the request toggle going to 1 and back to 0. It
  kills the counters' request synchronizer stuck at 1 in engine e1
  (``rtl/eng_counters.sv`` line 78).

Still surviving: a macro read enable stuck at 1 outside BIST
(``rtl/eng_row_bank.sv`` line 39, engine w1, bank 0, word 0). By reading
the RTL, every user of a bank's read data loads it only in the cycle after
a real read (the lane's row register on ``read_valid``, the drain's output
queue on ``landing``, the BIST compare on ``compare_valid``), so the extra
reads change only power; the same stuck enable in every bank of every
engine still passed ``test=distance`` in a local Verilator run. No check at
the ports can tell it from the design; it is listed, not proven equivalent.


Macro read count
----------------

The bench now counts the reads of every macro (commit ``c7f4732``). Each
instance of the macro model counts its own read edges, and at the end of
every drain wait and of every run the bench compares each macro's count over
the window with the reads that the window fed. A covered sample needs one
read of its bank, a tile end one read of every row of both banks
(durgapur-dve interface, Update rule and Tile end and drain), and a BIST run
640 reads of every macro. A core reset closes the window until the reset has
acted. The RTL matches these counts exactly in all eleven runs. The counts
reach the bench through a package in the model instead of a path into the
design, because a flattened netlist renames the macro instances. The netlist
runs (gatesim) were not made with this bench.

The read enable stuck at 1 is now caught (number 95 of the top's draw, in
``test=paired_beats``). The stuck enable drives all four macros of the bank:

.. code-block:: text

   BENCH FAIL 2901.802 ns: engine 1 bank 0 word 0 read 2543 times by the drain of phase 1, the window fed 0
   BENCH FAIL 2901.802 ns: engine 1 bank 0 word 1 read 2543 times by the drain of phase 1, the window fed 0

With the enable of ``u_word0`` stuck at 1 outside BIST in every bank (a
scratch copy of rtl/, not committed), every one of the eleven runs failed at
its first check.

Both levels at commit ``c7f4732``, same draw:

.. list-table::
   :header-rows: 1

   * - command
     - all modules
     - control logic
     - time
   * - ``signoff run signoff/dve.toml --only mutants -j 4``
     - 30 of 30
     - 20 of 20
     - 363 s
   * - ``signoff run signoff/dve_engine.toml --only mutants -j 4``
     - 29 of 30
     - 20 of 20
     - 172 s

``signoff run signoff/dve.toml --only bench -j 4`` and the same for
``dve_engine`` both pass at that commit. The engine's survivor inverts one L2
data bit (``rtl/eng_l2_stage.sv`` line 28, bit 71) in all eight engines, so
four inversions cancel down each column as before. Its draw also set aside a
clock gate's ``scan_en`` pin and proved two mutants equivalent.

L2 stage of every engine (tried, taken out)
===========================================

The engine's survivor (number 12 of its draw, ``u_l2_stage.l2_out_data[71]``
inverted) stays alive, because the bench sees the L2 buses only at the ends
of the columns, where the inversions of the four engines of a column cancel.

A checker bound to the ``dve_engine`` module (commit ``8c37939``) compared
each engine's ``l2_out_valid`` and ``l2_out_data`` with its inputs one cycle
earlier. It read only the module's ports, so it also bound to the engine's
netlist in gatesim; a path from the bench into ``dut.u_engine_w0`` had not
built in the top's gatesim, where the flattened top renames the engine
instances. With bit 71 inverted in ``rtl/eng_l2_stage.sv`` (a scratch
clone, not committed) the engine's bench failed the eight runs that drive
the L2 buses:

.. code-block:: text

   FAIL  bench        7 of 15 items passed, 52 s
   BENCH FAIL 67.069 ns: dve_tb.dut.u_engine_w0.u_l2_stage_check: l2_out_data differs from l2_in_data one cycle earlier

With the checker, both levels' mutants read 30 of 30 (the engine's
survivor 12 caught in ``test=paired_beats``) and 20 of 20 in control logic,
and bench, coverage and gatesim (on the fifth release run's routed
netlists) passed. Sign-off's design check then failed at both levels in the
sixth release run's first sign-off pass:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 70 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/dve_tb.sv:2229 bind dve_engine

The runs named above had not included the design check. The checker was
taken out (``e83c0d7``), and the bench at that commit is that of
``2aa721a``. Catching the survivor needs a bench that sees one engine's L2
output, such as an engine-level bench, which the project does not have.
