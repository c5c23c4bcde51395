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
