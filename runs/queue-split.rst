==========================
Spine queue split by slot
==========================

The first top-level RTL had one eight-entry queue per engine, written from
either slot of a beat. Synthesized with ``flow/synth.tcl`` the top came to
32,566 cells against the specification's ceiling of 30,000. One queue was
2,753 cells for 1,264 flops, and most of the excess was the slot select in
front of every stored bit.

We split each queue into two four-entry queues, one written only from slot 0
and one only from slot 1, with a one-bit order queue that keeps beats in order
and slot 0 ahead of slot 1. Every entry then loads from a fixed slot through
its own clock gate. ``rast_ready`` keeps one entry free in each slot queue for
the beat not yet seen.

The cycle model was extended first (``--slot-queues``).

.. list-table::
   :header-rows: 1

   * - organisation
     - round_robin_4
     - paired_beats_4
     - row_runs_4
     - random, 2 tiles
   * - one queue of 8
     - 8.000
     - 8.000
     - 8.000
     - 2.770 to 2.793
   * - 4 + 4, one entry kept free
     - 8.000
     - 8.000
     - 8.000
     - 2.714 to 2.747
   * - 3 + 3, one entry kept free
     - 8.000
     - 8.000
     - 4.000
     - no overflow
   * - 4 + 4, none kept free
     - 8.000
     - 8.000
     - 8.000
     - overflows

.. list-table::
   :header-rows: 1

   * - top
     - cells
     - flops
     - one queue, cells
   * - one queue of 8
     - 32,566
     - 13,675
     - 2,753
   * - 4 + 4 by slot
     - 28,902
     - 13,923
     - 2,275

The bench's four throughput runs still print ``FIGURE samples_per_cycle
8.000``. Random traffic over two tiles, which no requirement names, runs
about 1.7% slower.
