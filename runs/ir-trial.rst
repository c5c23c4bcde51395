==========================
Top grid and bump feeding
==========================

Sign-off fed each supply of the top over the whole length of its M9 pins,
while the specification feeds it from bumps at a 50 um pitch a rail with
16 um pads (Power, IR drop). The top's IR check is now fed at those bumps
(``scripts/bump_sources.py``, ``signoff/dve.sources.toml``). The clean
rebuild's VSS drop (9.09%) came from the first VSS rail of every strip and
channel row, which sat 36 nm inside the engines' 1.08 um grid halo and had
no via to M5 over the engines' width (probe of its ``2_2_pdn.odb``); the
flow now uses a 0.9 um halo (commit ``3eeb3f7``).

Trials
======

Each trial drew the top's grid again on the clean rebuild's routed top
(commit ``eb286cd``, 187.920 x 615.600 um) with ``pdngen -ripup`` and ran
``signoff run signoff/dve.toml --only ir`` with the feed points of that
outline's bumps, 36 a rail. The redrawn grids leave out the flow's keep-outs
over the L2 bus columns, so they carry M5 straps there that the flow does
not, and the signal wires were left as they were. The figures judge the
grid, not a layout that could be signed off.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - grid
     - VDD
     - VSS
     - worst place
   * - rebuild as routed, fed over its M9 pins
     - 1.87%
     - 9.09%
     - north strip, x 45 um (VSS rail without vias)
   * - rebuild as routed, fed at the bumps
     - 2.21%
     - 9.44%
     - the same
   * - 0.9 um halo (the flow now)
     - 1.48%
     - 1.90%
     - VSS: upper west channel, x 4 um
   * - and M5 straps at 2.7 um
     - 1.46%
     - 1.75%
     - VSS: upper west channel, x 5 um
   * - and M8 straps at 5.4 um
     - 1.01%
     - 1.43%
     - north strip
   * - and both
     - 0.98%
     - 1.10%
     - over the engines

The limit is 2.0% a rail. The halo alone passes by 0.1 point on VSS before
the bus keep-outs take their M5 straps away, so the next run also halves
the M8 pitch: M8 carries no signal, and the straps cost nothing but vias.
