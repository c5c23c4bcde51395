============
Bench faults
============

Three one-line faults in the RTL of commit ``0353336`` passed every test that
``make ci`` runs. Each is now a patch in ``tests/cases`` and a ``[[fault]]``
of a sign-off configuration, and the bench has the check that catches it.
The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - patch
     - fault
     - why no test saw it
   * - ``mbist_done_kept_at_start``
     - ``eng_mbist``: a BIST start leaves ``bist_done`` set
     - Every run started BIST on an engine that was not yet done, or after a
       core reset, which clears ``bist_done`` anyway.
   * - ``drain_grant_moves_to_idle``
     - ``dve_drain_merge``: after serving its first input a node moves its
       grant to the second even when that input is idle
     - The bench checked the drained rows and an upper bound on the drain
       latency, never the drain rate, and a lone stream through such a node
       loses every other edge.
   * - ``quad_in_lane_select_inverted``
     - ``eng_quad_in``: the sample select takes the samples of the other
       lanes
     - With two lanes the lanes swap their picks, so the samples picked
       together are the same. With one lane none is picked and each quad
       leaves ``eng_quad_in`` unapplied, but no test ran one-lane engines.

The checks
----------

* test=mbist (both runs, with and without ``+sram_fault``) starts engines w0
  and w2 again after the first run has finished, with no core reset between.
  MBIST_STATUS read soon after the start must show done 0 and 64 bits of 0
  for both (interface description, MBIST), and after the run every engine's
  done bit and results again. In the fault run w0 and w2 hold stuck bits, so
  their earlier results are not 0.
* While a lone tile drains with ``shd_ready`` high, its 256 samples must be
  taken at ``shd_*`` on 256 consecutive edges (interface description, Tile
  end and drain). The check covers the first three phases of test=distance
  (4 tiles) and all of test=reset_transfer (123 tiles), and it fails if
  fewer tiles were checked than fed.
* ``make bench-lanes1`` (``scripts/bench_lanes1.sh``) builds the same bench
  from a copy of the RTL whose ``dve_engine.sv`` defaults to ``LANES`` = 1,
  and runs test=workload, test=distance and test=mbist with ``+lanes=1``.
  The bench then holds the k-th covered sample of an uncontended quad to
  E6+k, and notes the sample rate without judging it. Every row, counter and
  MBIST result is checked as with two lanes. It runs in ``make ci`` and among
  the own checks of ``make signoff``.

The lone tiles reach the merge tree through these node inputs (level 1,
level 2, final node), as the tree is wired in ``rtl/dve.sv``:

.. list-table::
   :header-rows: 1

   * - tiles
     - engine
     - inputs
   * - test=distance, 1
     - w3
     - first, second, second
   * - test=distance, 1
     - e3
     - second, second, second
   * - test=distance, 2
     - e2
     - second, first, second
   * - test=reset_transfer, 114
     - e1
     - second, second, first
   * - test=reset_transfer, 9
     - w0
     - first, first, first

Every level sees a lone stream on each of its two inputs. Three node inputs
see none: the second input of the row 0 node and the first inputs of the row
1 and row 2 nodes.

Results
-------

``make ci`` on a clean clone of commit ``29c89f6`` passed in 8 min 50 s. Its
faults check (``make ci-faults``) passed 3 of 3 items at the engine (178 s)
and 1 of 1 at the top (148 s), with these catches:

.. code-block:: text

   one_lane_select: the command exited with 1 and printed
     'BENCH LANES=1 FAIL: test=workload'
   write_edge_late: caught by bench:run/test=workload: ... engine 0 bank 0
     word 0 row 8 written 8 edges after its uncontended quad's beat, bound 7
   mbist_done_kept_at_start: caught by bench:run/test=mbist: ... MBIST done
     bits 11111111 soon after a start with mask 00000101
   drain_grant_moves_to_idle: caught by bench:run/test=distance: ... engine 3
     lone tile 10,11: its 256 samples were taken at shd_* over 511 edges,
     expected 256 consecutive edges

In the same CI run the bench passed at both levels (top 17 of 17 items,
engine 15 of 15), mutants gave the engine 29 of 30 and 20 of 20 and the top
30 of 30 and 20 of 20, and coverage was unchanged (engine 100% of lines and
branches, top 100% and 99.7%). On the tree of that commit the two-lane engine
bench also passed with the lane select patch applied (15 of 15), as expected
of a fault that two lanes hide. The one-lane runs of CI printed:

.. code-block:: text

   workload: 8 uncontended quads watched, 8 with every covered sample
     written; samples written at t+6 8, t+7 8, t+8 8, t+9 8
   workload sustained 8.000 samples per cycle with one lane, not judged
   distance: 4 lone tiles drained on consecutive edges in the distance case
   mbist: 15 uncontended quads watched, 15 with every covered sample written;
     samples written at t+6 15, t+7 15, t+8 15, t+9 15

The one-lane build took 89 s at four threads in CI, beside the other parts
(50 s alone), compiled without optimization, and the three runs 20 s.

Weaknesses found
----------------

These were found while adding the checks and are not fixed:

* With two lanes every sample of an uncontended quad is held to t+7, though
  each lane's first sample is written at t+6, so a first write one edge late
  passes.
* The lone tile end's latency bound is 16 edges, where the interface
  description gives t+8 to t+11.
* The bench prints at most 30 failure messages, so a failure found at the
  end of a run can be counted without being printed.
* The note that macro reads equal the needed reads is printed even when the
  read check has failed.
* test=workload spreads over eight tiles, so one lane per engine is enough
  for 8.000 samples a cycle there. The four-tile patterns, which would show
  the one-lane rate, are not among the one-lane runs.
