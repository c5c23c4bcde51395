=============
Design review
=============

The specification was reviewed against the statement of work before any
design work, by working concrete cases through it and recomputing its
budgets. Each fault found is listed below with its failing case, the fix now
in the specification, and the test or run that covers it. A second review of
the changed specification found four more cases (R2-1 to R2-4). Rows are
serious unless marked otherwise.

The split of each engine's queue into two slot queues and an order queue was
reviewed the same way, by a reviewer who had no part in it and worked from
the statement of work and the specification alone. It found four cases
(R3-1 to R3-4). What held up:

* the ready rule never let a slot queue overflow in any of the 381 states of
  one engine's queues
* quads leave in beat order, and slot 0 of a beat ahead of slot 1
* four entries a slot queue and the reserve of one are both needed for the
  required patterns

Bench runs are named as the bench's ``+test=`` argument. The four-state run
is the project's own Icarus simulation in which no control output may be
unknown after reset (``scripts/four_state.sh``). Its first run found
``shd_last`` unknown after reset, which was fixed by qualifying it with
``shd_valid``; it now passes, and it fails on copies of the RTL with the L2
valid behind its clock gate (DR-1) or ``tap_tdo_en`` without its reset
(DR-5).

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - After one L2 beat the stage's valid bit sits behind the clock gate that
       it controls, so it stays 1 and every later engine resends the beat each
       cycle. The valid also misses its reset (X in the four-state run).
     - serious
     - Only the 272 data bits are gated. The valid bit is clocked every cycle
       and never reset.
     - bench run test=distance (one L2 beat in each column, out valid high
       for exactly one cycle, four cycles after the input); four-state run
       (planned)
   * - DR-2
     - With one lane, or one update unit shared by two lanes, a quad's
       samples are written at E6 to E9 and four tiles give 4.0 samples a
       cycle against 8.0.
     - serious
     - ``LANES`` is 2, with one ``eng_update`` in each lane. The trial run
       recorded in runs/ synthesized the engine to 15,898 cells at two lanes
       and 12,337 at one, so two lanes lie about 28% under the plan's 22,000.
     - bench runs test=workload, test=round_robin, test=paired_beats,
       test=row_runs (8.000 samples a cycle each). Every bench run checks
       that each covered sample of an uncontended quad reaches its macros
       by E7, through the SRAM model's write port (runs/write-edge.rst).
       Signoff run signoff/dve.toml, goals
   * - DR-3
     - A registered ``rast_ready`` that reserves room for both slots of every
       beat in flight needs 5 free entries on round-robin beats and 6 on
       paired beats, else the rate falls to 4.0 to 5.3.
     - serious
     - The ready rule counts the beat on the pins by its engine fields and
       reserves only for the beat not yet seen, confirmed on the cycle model.
       The top estimate was restated near 20,000 (queues since changed,
       R2-3).
     - ``model/cycle_model.py`` (8.000 on round_robin_4 and paired_beats_4
       with one queue of 8 and with slot queues of 2, 3 and 4); bench runs
       test=round_robin, test=paired_beats
   * - DR-4
     - The kit's SRAM model has one address and one clock, so the netlist's
       macros can't bind to it, and its read during a write returns data, so
       a missing bypass passes.
     - costs margin
     - The project's own model with the macro's real ports returns a random
       word on a same-row read during a write.
     - bench run test=distance (fragments to one sample one, two and three
       cycles apart, with a bubble)
   * - DR-5
     - With ``trst_n`` low and TCK stopped at power-up, the TAP state,
       instruction, BIST control and ``tap_tdo_en`` keep random values, and a
       start bit at 1 launches BIST.
     - serious
     - ``trst_n`` clears the TAP and its control registers asynchronously,
       with cells off the scan chains.
     - four-state run with TCK held still through ``trst_n`` (every TAP
       output known, no BIST start), planned; bench runs test=mbist and
       test=mbist with ``+sram_fault``
   * - DR-6
     - Ports without a ready took beats while the logic behind them was in
       reset. The L2 stage dropped beats in a core reset, the ring lost a beat
       in the first cycle after its release, and ``rast_ready`` was still 1
       at the edge where the queues reset.
     - serious
     - The L2 stage is never reset, ``ring_rst_n`` is synchronous to
       ``ring_clk``, and the core reset forces ``rast_ready`` and
       ``shd_valid`` low at once.
     - bench runs test=resets_alone (each reset alone in mid-traffic, an
       access in the first cycle after each) and test=resets_together
   * - DR-7
     - After two configuration writes the crossing toggle is back at 0, so a
       core reset clears the engine's copy and nothing recaptures it. The
       engine runs on defaults while a ring read returns the written values.
     - serious
     - Each side of the crossing makes one transfer after its own reset.
     - bench run test=reset_transfer (resets in every cycle of the CONFIG,
       snapshot and BIST start crossings, behaviour and read-back
       compared)
   * - DR-8
     - A TDO launched on the falling edge at 20 ns, against a 50% budget
       counted from the rising edge, has about -0.1 ns of slack in every mode.
       A lockup latch on a chain's last hop to ``scan_out`` meets the same
       arithmetic.
     - serious
     - The TDO budget is counted from the falling launch edge, with the reason
       beside the constraint. No lockup latch on the last hop to
       ``scan_out``.
     - signoff run signoff/dve.toml, timing (``tap_tdo``, ``tap_tdo_en`` and
       ``scan_out``, every mode, both corners)
   * - DR-9
     - Sign-off would count each SRAM at 6.9 mW (the Liberty's 4.8 mW of
       internal power at 891 MHz, 0.13 mW leakage and the specification's
       2.0 mW), so an engine reaches 5.5 W/mm2 and both IR shares fail.
     - serious
     - Flow and sign-off read a run-time copy of the macro's view without its
       placeholder internal power, so each SRAM counts 2.0 mW, marked as an
       estimate.
     - signoff run signoff/dve_engine.toml, power (macros at 8 x 2.0 mW plus
       leakage)
   * - DR-10
     - The engines' M6 pins and the top's M8 straps are parallel and meet only
       where they overlap, and with one source point a bump the drop scales
       to about 3.4% at 2 W/mm2.
     - serious
     - Vertical M7 straps over each engine join M8 to the M6 pins, each bump
       is modelled as the points on the straps under its 16 um pad, and the
       split is 0.4% engine and 2.0% top.
     - signoff run signoff/dve_engine.toml, ir; signoff run signoff/dve.toml,
       ir
   * - DR-11
     - The size check allows 1.5 times ``cells``, so a locked 44,000 let the
       engine reach 66,000, three times its estimate.
     - serious
     - ``cells`` is 29,300 for the engine and 20,000 for the top, so the
       checked ceilings are twice the estimates.
     - signoff run signoff/dve_engine.toml, size; signoff run
       signoff/dve.toml, size
   * - R2-1
     - ``rst_n`` was asserted asynchronously and ANDed into ``rast_ready``
       and ``shd_valid``. A pin that falls just before a ``clk`` edge drops
       the ready or valid inside the neighbour's setup window, so the two
       sides can disagree on whether a beat was taken.
     - serious
     - The assertion is synchronized too, so both edges of the core reset
       are synchronous to ``clk``. In ``test_mode`` the pin bypasses the
       synchronizer. Fixed in the specification before the RTL. A beat taken
       in the two edges before the synchronized reset is lost, and the
       interface description says so.
     - bench runs test=resets_alone, test=resets_together and
       test=reset_transfer; four-state run
   * - R2-2
     - An opaque fragment with coverage below 255 would replace the opaque
       depth and remove the layers behind it, though they still show through
       its uncovered part.
     - serious
     - Settled: such a fragment is stored as a layer with its own coverage and
       leaves the opaque fields alone. The rule is in the interface
       description, Update rule, and in the reference model.
     - bench run test=distance (the four settled update cases)
   * - R2-3
     - Row runs of eight quads to one tile in four consecutive beats fill a
       four-entry queue, and the cycle model printed 2.667 samples a cycle.
     - serious
     - Each engine has two four-entry slot queues, one written from each
       slot, and a one-bit order queue keeps beat order and slot 0 ahead of
       slot 1. ``rast_ready`` keeps room in every slot queue for the beat
       not yet seen. The cycle model printed 8.000 on row runs with slot
       queues of 4, 4.000 at 3 and 2.667 at 2, and 8.000 on every other
       required pattern, all with the model's engine of two quads (see
       R3-1). Without the reserve, random traffic over one or two tiles
       overflowed a slot queue. One eight-entry queue per engine also
       gave 8.000, but synthesized the top to 32,566 cells against the
       ceiling of 30,000, and the slot queues to 28,902 with the same
       synthesis script.
     - ``model/cycle_model.py --slot-queues``; bench run test=row_runs
   * - R2-4
     - A fifth layer can be merged before or after the fragment is inserted,
       and the two orders differ. With layers at 10, 20, 30, 40 and a
       fragment at 35, merging first gives 30 with the coverage of 30 and 40,
       then 35. Inserting first gives 30, then 35 with the coverage of 35 and
       40.
     - serious
     - Settled: the fragment is inserted first, then the rear two of the five
       are merged, keeping the nearer depth and prim and the saturating sum
       of the coverages.
     - bench run test=distance (the four settled update cases)
   * - R3-1
     - A tile row of eight quads in each slot, two tiles side by side and
       four tiles in turn (beats (0, 1) eight times, then (2, 3) eight
       times, repeating), ran at 6.40 samples a cycle in the cycle model.
       The model's engine held two quads, and a backlog that builds in one
       slot meets only four entries.
     - serious
     - The model's engine was wrong. ``eng_quad_in`` holds three quads (the
       head and a two-entry skid, with ``quad_ready`` keeping one free), and
       the model now takes three by default (``--buffer-depth 3``). The
       pattern is now required as slot_runs_4 and runs at 8.000 with slot
       queues of 4.
     - ``model/cycle_model.py --slot-queues`` (slot_runs_4 8.000, and 6.400
       with ``--buffer-depth 2``); bench run test=slot_runs (8.000 samples a
       cycle)
   * - R3-2
     - The specification and the model gave the engine two quads, and the
       interface description three, so the queue sizing did not rest on the
       engine as built.
     - costs margin
     - One figure in all three, three quads (the head and a two-entry skid).
       The sizing table in the specification was rerun with the model's new
       defaults, and keeps the depth sweep of the slot queues.
     - ``model/cycle_model.py``, ``--slot-queues`` and ``--slot-queues
       --search`` (smallest slot queue depth 4 with three quads, 5 with two)
   * - R3-3
     - The layout of the engine's ``quad_data`` for a tile end was not
       given, so the engine partition could not be verified from the
       interface description alone.
     - serious
     - The interface description, Engine ports, gives it. ``quad_data`` is
       one quad slot in the top-level format with ``valid`` at 1 and
       ``engine`` the engine's own number. A tile end carries its tile in
       ``tile_x`` and ``tile_y``, and for a quad those 16 bits carry no
       meaning.
     - bench runs on the top, which check every drained sample's tile
       against its tile end. The engine has no bench of its own, so the
       layout is checked only through the top.
   * - R3-4
     - One engine's drain stops the whole rasterizer port once that engine's
       slot queue fills, because ``rast_ready`` falls for every engine. With
       four-tile round-robin traffic and a drain of engine 0, the cycle
       model took 11 beats in cycles 200 to 460 with slot queues (17 with
       one queue of eight), and the longest stall was 255 to 257 cycles.
     - minor
     - The statement of work requires the rate outside tile drains only. The
       interface description, Where requests meet, states the stall for
       quads to a draining engine.
     - documented only. The cycle model has no drain option, and no bench
       run measures the stall.

Runs for the layout findings
============================

DR-8 to DR-11 are settled by sign-off runs. The engine's figures are from the
recorded run of ``signoff/dve_engine.toml`` (SIGNOFF PASS, flow at commit
``b823579``, :doc:`../runs/engine-route`); the top's from its first whole
sign-off run (recorded at commit ``b2a752b``, SIGNOFF OPEN, on the top
routed at commit ``2a7f6ac``, :doc:`../runs/top-signoff`).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - id
     - engine
     - top
   * - DR-8
     - ``scan_out[0:3]`` leave their chains through a buffer at the pin,
       with no lockup latch on the last hop; timing passed in all four modes
       at SS, TT and FF (setup +44.5 ps func SS, +4,200.7 ps scan shift SS).
     - ``tap_tdo`` and ``tap_tdo_en`` pass in every mode at SS, TT and FF;
       ``scan_out`` passes in scan_shift, while ``scan_out[13]`` (-59.6 ps)
       and ``scan_out[0]`` (-35.3 ps) miss output setup at SS in func,
       scan_capture and mbist, where the chains idle (listed in
       ``signoff/pending``). No chain of the routed top ends on a lockup
       latch (``make check-targets-final`` reads the chains and stops on
       one).
   * - DR-9
     - power 23.34 mW, of which the eight SRAMs 17.10 mW (the run-time view
       without the placeholder internal power, so about 2.1 mW each with
       leakage).
     - power 201.11 mW in ``test=workload``: the top's own cells
       14.38 mW and each engine, SRAMs included, at its own run's
       23.34 mW (no SRAM at the top).
   * - DR-10
     - static IR drop 0.290% (2.03 mV) against the engine's 0.4% share.
     - static IR drop 6.28% (VDD) and 6.71% (VSS) against the top's 2.0%,
       in the strip above the north engines where M5 is kept off the L2
       pin buses; elsewhere at most 1.0%. Listed in ``signoff/pending``;
       ``make check-targets-final`` reads 7.84% and 8.38% at 1.25 times
       peak.
   * - DR-11
     - 15,898 synthesized cells against the checked ceiling of 43,950
       (1.5 times 29,300); size passed.
     - 29,195 synthesized cells against the ceiling of 30,000 (1.5 times
       20,000); size passed.
