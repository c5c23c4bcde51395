==========
Write edge
==========

The specification's pipeline writes an uncontended quad by E7: the macro
captures the first sample of each lane at t+6 and the second at t+7, where t
is the edge at which the top's input register takes the beat (durgapur-dve
specification, Pipeline). Until commit ``e7b47eb`` the bench saw this only
through the drained rows and the drain latency bound of ``test=distance``,
and that bound is loose enough to pass a design that writes one edge late
(see below).

The check
---------

The bench's SRAM model now also reports its write port. While the bench
watches, every write edge of every macro instance queues the instance and
address in the model's package, next to the read counts, and the bench takes
the queue at each falling ``clk`` edge, after all writes of the rising edge
before it. No path into the design is used, so the same check runs on the
flattened netlists.

A quad counts as uncontended when its engine has nothing ahead of it. The
bench holds an engine from rst_n low until 160 edges after the reset has
acted (the 128-row clear sweep with margin), for 1,024 edges after each BIST
start, from a tile end until that engine's ``shd_last`` has been taken, and
for 8 edges after every quad or tile end for it. A quad in slot 1 behind
slot 0 of the same beat for the same engine is therefore never uncontended.
No row of the engine is in flight when such a quad is taken.

Each covered sample of an uncontended quad then watches the four macros of
its bank at its row (durgapur-dve interface, Quad slot and Sample row). The
first write there after the beat must come at t+7 or earlier. A discarded fragment writes
nothing, so a later write is taken for the quad's own, and fails, unless a
later quad or tile end for that engine was taken at least six edges before
it. A run that took covered quads but saw no uncontended quad fully written
also fails, so the check cannot pass by seeing nothing.

Results on RTL
--------------

``signoff run signoff/dve_engine.toml --only bench --out
/var/cache/dve-h-tb/so-engine -j 3`` and the same for ``dve``
(``so-top``), commit ``e7b47eb``: 15 of 15 items passed at each level. The
two levels print the same figures:

.. list-table::
   :header-rows: 1

   * - run
     - uncontended quads
     - all samples written
     - samples at t+6
     - samples at t+7
     - not written
   * - test=workload
     - 8
     - 8
     - 16
     - 16
     - 0
   * - test=round_robin, paired_beats, row_runs, slot_runs (each)
     - 4
     - 4
     - 8
     - 8
     - 0
   * - test=distance
     - 29
     - 13
     - 25
     - 18
     - 64
   * - test=resets_alone
     - 2
     - 2
     - 4
     - 4
     - 0
   * - test=resets_together
     - 204
     - 196
     - 401
     - 400
     - 13
   * - test=reset_transfer
     - 38
     - 38
     - 38
     - 0
     - 0
   * - test=mbist
     - 14
     - 14
     - 28
     - 28
     - 0
   * - test=mbist with injected faults
     - 0
     - 0
     - 0
     - 0
     - 0

Over the eleven runs 311 uncontended quads were watched and 287 had every
covered sample written, 544 samples at t+6 and 498 at t+7, none earlier and
none later. The 77 samples not written are discarded fragments of the
``layers`` case in ``test=distance`` and of the random traffic in
``test=resets_together``. The ``probe`` cases of ``test=reset_transfer``
cover one sample in each lane, so every write there lands at t+6. The run
with injected SRAM faults takes no quads.

A late write
------------

``tests/cases/write_edge_late.patch`` puts one more register ahead of each
lane's read issue and adds it to the lane's busy flag. Every read, update and
write of the lanes then comes one edge later, with the hazard compares moved
alike, so rows, counters and drains stay right and an uncontended quad is
written at t+7 and t+8. It is planted as a ``[[fault]]`` of
``signoff/dve_engine.toml``, so the engine's whole sign-off run now has a
faults check with this one item (it was N/A). ``signoff run signoff/dve_engine.toml --only
faults --out /var/cache/dve-h-tb/so-engine-faults -j 3`` (commit
``e51cd60``, 112 s):

.. code-block:: text

   PASS  faults       1 of 1 items passed, 112 s
   caught by bench:run/test=workload: BENCH FAIL 1058.356 ns: engine 0 bank 0 word 0 row 8 written 8 edges after its uncontended quad's beat, bound 7

Nine of the eleven runs failed on the patched RTL. ``test=reset_transfer``
passed, because its single-sample lanes are written at t+7, inside the
bound, and the faulted MBIST run takes no quads. In the throughput runs a
later quad follows within one or two edges, so the late writes there are
given to it, and those runs fail because no uncontended quad was fully
written:

.. code-block:: text

   BENCH FAIL 4846.228 ns: 2048 covered quads taken, none uncontended with its samples written, so the write edge went unchecked

The bench of commit ``f28adb9``, before this check, passed all eleven runs
on the same patched RTL. That run was a local Verilator build with the
sign-off bench's command line, not a sign-off run.

Routed netlists
---------------

``signoff run --only gatesim`` at both levels on the clean rebuild's files
(commit ``eb286cd``: ``1_synth.v`` and ``6_final.odb`` of each level, the
engine's views and the SRAM run-time Liberty, copied into a build folder of
this clone), with the bench of commit ``e51cd60``:

.. list-table::
   :header-rows: 1

   * - level
     - items
     - time
   * - dve_engine (``so-engine-gatesim``)
     - 22 of 22 passed, synthesized and final netlist, three random starts
       and all ones
     - 314 s
   * - dve (``so-top-gatesim``)
     - 22 of 22 passed, as above
     - 324 s

At the engine level every engine is the netlist and the top is RTL; at the
top level the top is the netlist and the engines are RTL, so the path from
the input register to the macros ran through each routed netlist once. The
write edge figures of the netlist runs equal those of RTL, except
``test=resets_together``, whose random traffic follows the seed: 180 to 248
uncontended quads in the eight final-netlist starts of the two levels, none
written later than t+7. Both MBIST runs (``test=mbist``, and with two stuck
bits and a coupling fault injected) pass on both netlists at both levels.

``make scan-check-final ROUTED_ENGINE=/var/cache/dve-rebuild/dve_engine
ROUTED_TOP=/var/cache/dve-rebuild/dve CHECKS=/var/cache/dve-h-tb/checks``
reads the same routed databases and now compiles the changed SRAM model
(Icarus). It passed in 10 min 50 s:

.. code-block:: text

   4023 bits checked over 4 chains, 0 errors
   SCAN SHIFT PASS
   dve_engine: 4 chains of 1003..1004 cells, 2008 shift cycles
   46954 bits checked over 45 chains, 0 errors
   SCAN SHIFT PASS
   dve: 45 chains of 1003..1026 cells, 2052 shift cycles

``make four-state`` (Icarus, same model) also passed with TCK held low and
high.

Run time
--------

CI runs the bench, mutants and coverage at both levels. We did not run
``make ci`` itself, because it starts three jobs of six cores each, so each
part was timed alone at the commit before the check (``f28adb9``, a work
tree of this clone) and after it. Other work loaded the machine (load
average 8 to 14 on 15 cores), and the same check repeated moved by up to a
third, so the table gives every repeat.

.. list-table::
   :header-rows: 1

   * - check
     - before (``f28adb9``)
     - after (``e7b47eb``)
   * - dve_engine bench, ``-j 3``: whole check (simulation CPU)
     - 55.4 s (7.2 s)
     - 55.1 s (7.6 s)
   * - dve bench, ``-j 3``
     - 
     - 57.1 s (9.0 s)
   * - dve bench, ``-j 2``
     - 61.9 s (7.7 s), 78.9 s (9.1 s)
     - 91.9 s (7.9 s), 89.4 s (5.7 s)
   * - dve_engine mutants, ``-j 2``
     - 302 s, 29 of 30 and 20 of 20
     - 318 s, 29 of 30 and 20 of 20
   * - dve mutants, ``-j 3``
     - 405 s, 30 of 30 and 20 of 20
     - 443 s, 30 of 30 and 20 of 20

``signoff run ... --only lock,design,coverage -j 3`` also passed at both
levels after the change: lines and branches 100% and 100% for the engine,
100% and 99.7% for the top, as before.

The top bench's Verilator step took 6.4 and 8.1 s before and 6.9, 7.2 and
7.9 s after, and most of the rest of each check is the C++ compile, which
followed the load. The write edge check adds a few percent at most to the runs, less than
the spread between repeats. The mutant draws are the same and every mutant
is still caught. CI took 5 min 33 s at commit ``82083c0``. The mutants
checks here grew by 16 and 38 s, so CI stays well within its 20 minutes.

Not checked
-----------

- Quads behind other work are not bounded, as the specification states none.
- A late write that falls six or more edges after a later quad or tile end
  for the same engine is given to that later slot, so back-to-back traffic
  alone does not judge the edge. The sparse runs do.
- Discarded fragments write nothing, so they are not timed. Their rows are
  checked through the drain as before.
