=====================
Spine queue depth
=====================

The plan sized each engine's queue at four entries for round-robin and
paired-beat traffic. Row runs, in which the rasterizer sends eight quads
(four beats of two slots) to one tile and then moves to the next of four
tiles, were not in that sizing. We added them to the cycle model
(``model/cycle_model.py``) before writing the top's RTL.

Each engine takes one quad every two cycles, so a row run delivers eight
quads in four cycles while at most two leave. The backlog has to sit in the
queue, and the registered ``rast_ready`` has to keep room for the beat that it
has not seen yet.

.. list-table::
   :header-rows: 1

   * - queue depth
     - round_robin_4
     - paired_beats_4
     - row_runs_4
   * - 4
     - 8.000
     - 8.000
     - 2.668
   * - 5
     - 8.000
     - 8.000
     - 3.201
   * - 6
     - 8.000
     - 8.000
     - 4.000
   * - 7
     - 8.000
     - 8.000
     - 5.334
   * - 8
     - 8.000
     - 8.000
     - 8.000

``--search`` printed ``smallest queue_depth 8 buffer_depth 2``. A deeper skid
in the engine does not help (depth 4 with an eight-entry skid still gave
4.000), because the queue hands the engine at most one quad a cycle. We took
eight entries a queue. The cost in top-level cells is in :doc:`queue-split`.
