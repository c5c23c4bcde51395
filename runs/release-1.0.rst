=========================================
Release 1.0 runs: clean ``make signoff``
=========================================

Six clean runs were started. The sixth (commit ``2aa721a``) gives
Release 1.0: SIGNOFF PASS at both levels with the release bars, on the RTL
changed at ``55f2b6a``. Before it, the first (commit ``a015ed9``) ended
with the top failing sign-off on two port paths, the second (commit
``bbb66ca``, with the flow fixes for those) stopped in the top's global
route, the third (commit ``a8e168b``) signed off the engine and failed the
top's sign-off on paths that its ECO stage made, the fourth (commit
``771dcf0``) was stopped in the top's detailed route, and the fifth (commit
``e03261f``, the first of the RTL of ``55f2b6a``) signed off the engine and
failed the top on an M7 shape rule, one clock pin's slew at TT and its
record. The ECO stage was mended on the third run's routed top, in copies of
its build folder (below); with the ECO stage of ``277e6fe`` that layout gave
SIGNOFF PASS at both levels with the release bars, on the RTL before
``55f2b6a``.

Sixth run: commit ``2aa721a``
=============================

A fresh clone of ``2aa721a`` with ``build/`` a link to an empty folder
(``/var/cache/dve-rel8``) ran ``make -j 3 signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--release`` from 21:01:53 UTC on 2026-12-26, with the thread
counts of the earlier runs. Its RTL is that of the fifth run. Two flow
changes (``40e86ef``) answer the fifth run's top misses, and the top's
record of excepted endpoints was renewed (``2aa721a``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - miss in the fifth run
     - cause
     - change
   * - 40 markers of M7.AUX.3 (M7 may not bend) at the middle channel's
       edges
     - at the 24 places where an M8 strap crosses the end of an engine's
       M7 strap, the core grid's M5-to-M8 stack keeps its V6 array after
       its V7 array is removed (``1ee5b1f``); the V6 array's M7 landing,
       54 nm wide, lay half on the strap's end (at x = 120.153 um against
       the strap's 120.176 um), so the merged shape stepped. Read from the
       fifth run's grid database.
     - the grid stage removes such a stack whole (V5 and V6 arrays and the
       M6 landing: 24 stacks, 72 shapes); the M5 strap keeps its stacks
       under the channel's other M8 straps, and the grid check finds every
       shape connected. The stage now stops if any V6 or V7 array lies
       partly on an M7 strap of either net; with the removal left out it
       stopped at (206.553, 312.427) um, VSS.
   * - 63.7 ps of clock slew at ``g_drain_half[1].u_merge.main_data[97]``
       at TT
     - the tree builder hung this one register on a level-1 net of its
       gated branch, which also drives six leaf buffers (BUFx12f) over
       30 um; the next register read 26.5 ps. Read from the fifth run's
       tree database: it was the only register on a net that drives the
       tree's buffers.
     - the clock plan moves a register on such a net to the output net of
       the nearest leaf buffer of that net (here 4.6 um away), which also
       puts it on its siblings' level
   * - record: 5,700 excepted endpoints against 5,668
     - the RTL change of ``55f2b6a`` added ``start_sampled``
     - ``signoff run signoff/dve.toml --only exceptions --record`` on the
       fifth run's routed top renewed that row (``2aa721a``)

The engine is that of the fifth run: each of its stages gave the same
figures (placed 18,390 cells, tree +71.9 / +7.2 ps, global route +66.6 /
+13.0 ps, 24,854 cells, routed with no violation).

- Top: 29,198 synthesized cells, placed 33,539 at 83.1%; 13 chains of its
  own of 1,025 to 1,026 cells, 4 lockup latches; tree setup -31.4 ps and
  hold +5.1 ps, 48,850 cells (the grid stage removed 24 stacks, the clock
  plan moved one register); global route +14.0 / +15.0 ps, 50,698 cells,
  overflow 0 (22:19); detailed route with no violation (23:35, 1 h 12 min
  at twelve threads).
- ECO: before it setup -7.2 ps (6 endpoints) and hold -0.9 ps (11
  endpoints), 57 slew pins. 53 design-repair buffers, 2 resized cells,
  repeaters on long new nets and hold buffers; the stage lists 94 new cells
  and 175 touched nets, 54,224 wires routed again, no violation (1 h 28 min
  of detailed route at twelve threads, done at 01:09). Finish: setup +13.6
  ps, hold +4.3 ps, 50,792 cells.

The first sign-off pass ran with the bench of ``8c37939``, a checker bound
to the engine module for the engine's mutant survivor (``runs/mutants.rst``),
which no layout stage reads. Sign-off's design check failed both levels on
it (``bench/inside``), so the pass was stopped during the top's sign-off,
the checker was taken out (``e83c0d7``, whose bench is that of
``2aa721a``), the clone was moved to it, and the same ``make`` command ran
again from 01:23:21. It rebuilt nothing.

- Engine: **SIGNOFF PASS** with the release bars, 30 checks, record 19 of
  19: setup +75.9 ps at SS, hold +6.5 ps at FF, clock pin slew 32.9 ps at
  TT, IR 0.310%, 24.16 mW (estimate), mutants 29 of 30 (survivor 12) and
  20 of 20.
- Top: **SIGNOFF PASS** with the release bars, 30 checks, record 19 of 19:

  ::

    PASS  drc          3 of 3 items passed, 1262 s
    PASS  clocks       41 of 41 items passed, 1354 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dve: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Setup +13.1 ps at SS (output ``scan_out[28]`` from engine e3's
  ``scan_out[0]``; +26.7 ps inside, ``scan_in[2]`` into engine w0), hold
  +4.3 ps at FF (queue 3 into engine w3's ``quad_data[108]``), output hold
  +38.0 ps, in every mode; ``clk`` port skew 44.4 ps against 56.1 ps at SS;
  clock pin slew at most 29.1 ps at TT (``u_tap.status_shift[474]``); no
  signal pin over the slew limit (worst 289.5 ps at SS) or the capacitance
  limit; IR 1.822% (VDD, 12.8 mV) and 1.615% (VSS); DRC on 261 of the
  die's 1302 windows; LVS, gatesim (24 of 24), crossings, equivalence,
  mutants (30 of 30, 20 of 20), coverage and bench; 50,792 cells, 85.6%,
  688,882 um of wire, 207.5 mW (estimate).

Own checks (summary: ``make signoff: OPEN, not signed off``, both levels
SIGNOFF PASS): scan-distance is OPEN (3.08% of placed HPWL, listed in
``signoff/pending``); scan-check (45 chains of 1,003 to 1,026 cells,
spread 2.24%, and both shift simulations), four-state, check-targets,
scan-check-final (4,023 and 46,946 bits, no error), check-targets-final
(engine 47.3%, channels 11.856 um, scan wire 2.50%, 16 SLVT cells in the
top, IR split at 1.25 times peak 2.645% and 2.405%), flat timing and
clock-report pass. Flat timing of the chip passes every mode and corner:
setup +16.2 ps and hold +17.0 ps at the slow corner, hold +5.8 ps at the
fast one. The sign-off and own checks ended at 02:22.

A DRC run with another draw of 261 windows (``signoff run
signoff/dve.toml --only drc --seed 7``) on the same top after the pass
passed too (3 of 3 items, no marker in a judged rule).

``make handoff`` and ``make handoff-readback`` ran on this build while its
first sign-off pass ran (``runs/handoff.rst``). ``make scan-table`` and
``make integration-tables`` wrote ``doc/tables`` from it, and
``scripts/layout_image.py`` drew ``engine-route.png`` and
``top-route.png`` from its ``6_final.def`` files.

Fifth run: commit ``e03261f``
=============================

A fresh clone of ``e03261f`` with ``build/`` a link to an empty folder
(``/var/cache/dve-rel7``) ran ``make -j 3 signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--release`` from 15:09:44 UTC on 2026-12-26, with the thread
counts of the earlier runs. It is the first run of the RTL of ``55f2b6a``
(BIST results held through a core reset, start mask sampled through a
second flop). While it ran, the clone was moved to later commits that
change no stage's input: tests, documents, sign-off configuration, CI, a
comment in ``rtl/dve_tap.sv`` (the top's ``1_synth.v`` from it is byte for
byte the run's), and the two generated files below.

- Engine: synthesized 16,512 cells (15,898 before the RTL change; ABC's
  mapping moved with the change), placed 18,390 at 40.1%, tree setup
  +71.9 ps and hold +7.2 ps, global route +66.6 / +13.0 ps with no
  overflow, routed with no violation, 24,854 cells, 47.3%, setup +75.9 ps,
  hold +6.5 ps. The flow sizes the outline from the cell area, so the
  engine is 88.128 x 140.400 um (12,373.2 um2 against the 12,400 um2 goal;
  87.696 um wide before). Layout done at 15:34.
- Top: 208.656 x 615.600 um (128,448.6 um2); 29,198 synthesized cells,
  placed 33,539 at 83.1%; 45 chains of 1,003 to 1,026 cells, 4 lockup
  latches in its own 13; tree setup -31.5 ps, hold +5.1 ps; global route
  +14.4 / +12.1 ps, 50,812 cells, overflow 0 (16:29); detailed route with
  no violation (17:39, 70 min at twelve threads).
- ECO: before it setup -2.6 ps and hold -8.3 ps (60 endpoints, from the
  queue-3 slot registers into engine w3's ``quad_data``), 54 slew pins
  (worst ``place8180/A`` 359.6 ps). 55 design-repair buffers, 3 VT swaps
  for setup, 83 hold buffers by the resizer's count (worst -8.3 ps to
  +5.0 ps), 2 hold buffers widened, 24 repeaters on long new nets; the
  stage lists 199 new cells (120 of them named as hold buffers) and 6
  resized, 380 nets touched, 54,239 wires routed again, no violation after the last iteration (1 h 19 min of detailed
  route at twelve threads). Finish: setup +14.8 ps, hold +2.2 ps, 51,011
  cells.

The first sign-off pass stopped the top's sign-off at
``bump-sources-check``: the engines are wider, so the top's M9 straps and
bumps moved, and ``signoff/dve.sources.toml`` named the old ones. The
engine's record check also failed on the figures that the RTL change
moved (synthesized cells, cell area, setup), with every other check
passing in a run of its own. ``runs/signoff.csv`` was renewed for the
engine by ``signoff run signoff/dve_engine.toml --record`` on this
engine (``57cb71e``), the bump file by ``make bump-sources`` (``73299b4``),
and the same ``make`` command ran again in the folder from 19:35:14. It
rebuilt nothing, and its sign-off and own checks ended at 20:28.

- Engine: **SIGNOFF PASS** with the release bars, 30 checks, record 19 of
  19: setup +75.9 ps at SS in every mode, hold +6.5 ps at FF, IR 0.310%,
  24.16 mW (estimate), mutants 29 of 30 (the L2 data bit inversion that
  cancels down each column, as before) and 20 of 20.
- Top: **SIGNOFF FAIL** on three checks, 27 passing:

  ::

    FAIL  drc      fail rule/M7.AUX.3: 40 of 'M7 may not bend' at (120.18, 312.43) in dve, (125.58, 312.43) in dve,
                   (120.18, 312.72) in dve and 37 more; stock blocks have none
                   note: the deck ran on 261 of the die's 1302 windows
    FAIL  clocks   fail slew/func/TT: 63.689 ps (at most 60), g_drain_half[1].u_merge.main_data[97]$_DFF_P_/CLK; 1 of 13935 pins over
                   (the same pin in all four modes)
    FAIL  record   fail excepted_endpoints: 5700, recorded as 5668

  The DRC markers come in pairs 5.4 um apart at x = 120.2, 125.6, 190.4,
  195.8, 201.2 and 206.6 um, on the edges y = 302.87, 303.16, 312.43 and
  312.72 um, in the channel between the second and third rows of engines:
  they mark steps in M7 shapes of the power grid there, not signal wires.
  These are the middle channel's two edges, where ``flow/pdn.tcl``
  already removes the smaller of two overlapping V7 arrays (the core
  grid's M5-to-M8 stack and the engine grid's M7-to-M8 array under one M8
  strap). The engine is 0.432 um wider in this run, which moves its M7
  straps against the core grid's stacks, so a stack's M7 landing that now
  overlaps an engine strap in part is the likely cause; that was not
  verified. The check draws a sample of windows, so whether the signed-off
  build has such steps was not seen. The clock pin's slew is read at TT only (SS and FF pass).
  The excepted endpoints grew by the RTL change (``start_sampled``), so the
  record needs renewing once the top passes.

  Passing: setup +14.8 ps at SS (``g_queue[0].u_queue.read_select[1]`` to
  engine w0's ``quad_data[100]``), output setup +15.6 ps (``scan_out[16]``),
  hold +2.2 ps at FF (queue 3 into engine w3's ``quad_data[7]``), output
  hold +51.9 ps, in every mode; ``clk`` port skew 38.3 ps against 56.1 ps at
  SS; no signal pin over the slew limit (worst 288.8 ps at SS) or the
  capacitance limit; IR 1.818% (12.7 mV); LVS, gatesim (24 of 24, with
  ``mbist_reset_capture`` on the routed netlists), crossings, equivalence,
  mutants, coverage and bench; 51,011 cells, 85.7%, 689,252 um of wire,
  207.5 mW (estimate).

Own checks (summary of the second pass: ``make signoff: FAIL in
signoff-dve``): scan-check passes, now with its balance check (45 chains of
1,003 to 1,026 cells, spread 2.24%) and both shift simulations on the scan
databases; scan-distance OPEN (3.08% of placed HPWL, listed);
four-state, check-targets, scan-check-final (4,023 and 46,954 bits, no
error), check-targets-final (engine 47.3%, channels 11.856 um, scan wire
2.50%, IR split at 1.25 times peak 2.627% and 2.387%) and clock-report
pass. Flat timing of the chip passes every mode and corner: setup +10.7 ps
and hold +12.1 ps at the slow corner, hold +4.7 ps at the fast one.

``scripts/layout_image.py`` drew ``engine-route.png`` and ``top-route.png``
from this run's ``6_final.def`` files. The hand-off views and the tables
under ``doc/tables`` were not made from this run, since its top is not
signed off.

The ECO stage mended on the third run's layout
==============================================

Three changes to ``flow/eco.tcl``, each found on the third run's routed
top (its ``5_2_route.odb`` and ``eco_before.spef``) in sessions that ran
the stage up to its hold repair (``/var/cache/dve-probe/eco3`` to
``eco5``):

- ``93316a4``, the hold miss. Before the stage the scan hop from
  ``shd_engine[1]`` to ``g_drain_half[0].u_merge.main_data[255]`` read
  +22.6 ps at FF: the flop's QN drove 20.2 fF with 109 ps of slew. The
  design repair moved that net's far load behind a new buffer, and the
  session kept timing the net by its old extracted wire (19.7 fF, +21.8 ps),
  so the hold repair left it; routed and extracted, QN drove 6.4 fF and the
  hop read -5.7 ps in the trial and -5.0 ps at the run's sign-off. With the
  placement estimate made ahead of the extraction, the resizer estimates
  each net that it changes: the net read 6.7 fF and -4.3 ps, and the hold
  repair put a BUFx2 on the hop (+14.7 ps in that session).
- ``771dcf0``, the slew of ``place9125``. The design repair did not act
  on the BUFx2 that drives 220 um to engine w0's ``quad_valid`` pin, at
  284 ps against the 256 ps that the top's 20% slew margin allows (the
  engine's pins carry no slew limit); routed again, its wire grew from
  41.0 to 48.5 fF and sign-off read 335.5 ps. Each buffer over the limit
  less the margin is now widened on the buffer ladder: ``place9125`` and
  ``output1538`` became BUFx3 (190.7 and 189.5 ps).
- ``277e6fe``, the slew at ``wire9844/A``. The design repair split a long
  net at the west edge and left a BUFx16f driving 174 um (once legalized)
  to ``wire9844``: 163.6 ps in the stage's estimate, 325.2 ps routed. Each
  net that the repairs made or changed and that reaches more than 100 um
  from its driver is repaired again by the resizer with 100 um as its
  longest wire: 29 nets of 102 to 164 um took one repeater each, and that
  pin read 51.7 ps in the stage.

The ECO of ``771dcf0`` on the third run's layout
------------------------------------------------

A clone of ``771dcf0`` with ``build/`` a link to a copy of the third run's
build folder ran ``make -j 3 signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--release`` from 02:37 UTC on 2026-12-26
(``/var/cache/dve-rel4``). The scan stages ran again, since the scan
stage's hash now holds its branch penalty (0), and wrote the same
``3_scan.odb`` as the third run at both levels, so no later stage ran
again before the top's ECO; the engine's GDS was written again byte for
byte and its sign-off ran again. Twelve threads for the ECO, fourteen jobs
for sign-off.

- ECO: 62 buffers of the design repair, 2 widened for slew, 1 VT swap of
  the setup repair (its worst from +6.4 to +12.1 ps), 3 BUFx2 of the hold
  repair (3 endpoints under 5 ps, worst -6.4 ps, to +5.8 ps); 65 new cells,
  138 nets touched, 54,218 wires routed again, 0 violations, no
  ``DRT-1231``.
- finish: setup +11.6 ps, hold +6.4 ps, 50,706 cells, one pin over the slew
  limit (``wire9844/A`` 325.2 ps).
- engine sign-off: SIGNOFF PASS, 30 checks.
- top sign-off: SIGNOFF FAIL, 27 passed; failed: slack and record only
  because nothing failed under their pending rows any more (setup, hold
  and the record's setup figure), and electrical on one pin::

    fail slew/func/SS: 1 pins over; worst wire9844/A 0.3252 ns (at most 0.32)

  (and in every mode and corner, 321.3 ps at TT and FF). Setup +13.5 ps at
  SS, hold +6.4 ps at FF (+11.1 ps at SS), in all four modes; ``clk`` port
  skew 55.96 ps against 56.1 ps, clock slew 24.9 ps, IR drop 1.748%, DRC
  with no violation, LVS, gatesim, crossings, mutants and every other
  check passed; 50,706 cells, 206.2 mW (estimate).
- own checks: scan-check OPEN (the listed placement-stage figure, 3.09%);
  everything else passed. Flat timing of the chip (both levels' netlists
  and SPEF, eight engine copies) met every mode and corner for the first
  time: setup +13.5 ps and hold +11.1 ps at the slow corner, hold +6.4 ps
  at the fast one in func, scan_capture and mbist, scan shift +36.2 ps and
  +14.0 ps of hold. Shift simulation through the routed netlists: 4,023
  bits over the engine's 4 chains and 46,954 over the top's 45, no error.
  Routed scan distance 2.53% of 2,147,291 um of signal wire; IR split at
  1.25 times peak 2.543% (VDD) and 2.080% (VSS) against 3%; engine 46.9%,
  channels 11.856 um, SLVT 0.0%; clock report passed.

The four pending rows of the top were removed at ``65e773e``.

The ECO of ``277e6fe`` on the third run's layout
------------------------------------------------

A clone of ``277e6fe`` with ``build/`` a link to a copy of the folder
above ran the same ``make -j 3 signoff SIGNOFF_CORES=14
SIGNOFF_FLAGS=--release`` (``/var/cache/dve-rel6``); its first start, at
04:49 UTC, ended in the ECO's detailed route when the kernel's
out-of-memory killer stopped it, and it ran again from 05:29:27. Before its
sign-off began, the clone was moved to ``65e773e``, which changes only
``signoff/pending`` from ``277e6fe`` (the four rows above removed). No
stage before the top's ECO ran again.

- ECO: the same design repair (62 buffers), 29 repeaters on long new nets,
  the same two buffers widened for slew, 1 VT swap of the setup repair,
  3 BUFx2 of the hold repair (worst -6.4 ps to +5.8 ps); 94 new cells, 167
  nets touched, 54,218 wires routed again, 0 violations after seven
  iterations, no ``DRT-1231`` (1 h 49 min of detailed route at twelve
  threads).
- finish: setup +14.3 ps, hold +7.1 ps, 50,735 cells, no pin over a slew,
  capacitance or fanout limit in the flow's reading.
- engine sign-off: SIGNOFF PASS, 30 checks.
- top sign-off: **SIGNOFF PASS** with the release bars, 30 checks passed
  (not applicable: frozen, antenna, rebuilt, faults), the record check 19
  of 19. Setup +14.5 ps at SS (output setup at ``scan_out[4]``), +126.3 ps
  at TT; hold +7.1 ps at FF, +14.8 ps at SS, +13.6 ps at TT, in all four
  modes; output hold +34.6 ps at FF; ``clk`` port skew 55.4 ps against
  56.1 ps at SS (42.4 ps at TT); clock slew 24.9 ps; no pin over the slew
  limit (worst ``place7920/A`` 294.1 ps at SS) or the capacitance limit;
  IR drop 1.746% (12.2 mV); DRC with no violation on the windows drawn,
  LVS, gatesim, crossings, equivalence, mutants, coverage and bench pass;
  50,735 cells, 85.6% of the rows, 689,300 um of wire, 206.2 mW
  (estimate, 2.0 mW a SRAM).

Own checks (the summary that ``make signoff`` printed: ``make signoff:
OPEN, not signed off``, since scan-check stays listed): scan-check OPEN
(the placement-stage figure, 3.09%, listed); scan-check-final, four-state,
check-targets, check-targets-final, flat-timing and clock-report pass.
Flat timing of the chip (both levels' netlists and SPEF, eight engine
copies) meets every mode and corner: setup +15.1 ps and hold +14.8 ps at
the slow corner, hold +7.1 ps at the fast one in func, scan_capture and
mbist; scan shift +36.2 ps and +14.0 ps of hold. Shift simulation through
the routed netlists: 4,023 bits over the engine's 4 chains and 46,954 over
the top's 45, no error. Routed scan distance 2.53% of 2,147,423 um of
signal wire; IR at the top 1.743% (VDD, 12.2 mV) and 1.351% (VSS,
9.5 mV), split at 1.25 times peak 2.543% and 2.077% against 3%; engine
46.9%, channels 11.856 um, SLVT 0.0%.

Both levels are thus signed off on this layout: the engine of the third
run (byte for byte that of ``0cd6206``) and the top of the third run's
routed database with the ECO stage of ``277e6fe``. This is not Release
1.0, which needs a clean ``make signoff`` of one commit; the fourth clean
run showed that the top's scan stage does not repeat exactly, so a clean
run would build another top layout from the same commit.

Fourth run: commit ``771dcf0`` (stopped)
=========================================

A fresh clone of ``771dcf0`` with ``build/`` a link to an empty folder ran
``make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release`` from
02:36:33 UTC on 2026-12-26 (``/var/cache/dve-rel5``), beside the ECO runs
above; from about 04:40 its processes ran at the lowest priority. It was
stopped at 05:29 in the top's detailed route: the kernel's out-of-memory
killer had ended the detailed route of the first ECO run of ``277e6fe``
(14.6 GB, beside this run's detailed route at 15 GB and a sign-off run),
and this run gave way to it.

- Engine: the same summaries at every stage as the third run, and the
  same GDS, LEF and three Liberty views byte for byte.
- Top: the same ``1_synth.v`` and ``3_place.odb`` byte for byte. Its
  ``3_scan.odb`` differs from the third run's (and from the one that the
  ECO runs above wrote again from the same placement) in the orientation
  of one flop, ``g_queue[7].u_queue.g_slot[1].g_entry[1].value[140]`` (N
  against FN); the chains are the same. From there the runs part: tree
  setup -45.6 ps, hold +2.1 ps, 48,612 cells (48,616 in the third run);
  global route setup +7.4 ps, hold -1.9 ps, 50,654 cells, 85.6%, overflow
  0 (+15.2 ps, -1.3 ps, 50,641 cells).

The scan stage runs its design repair, detailed placement and mirroring in
one session, as the tree stage did before ``8d614d6``, whose mirroring
came out otherwise in the stage's own session than from a database read
afresh (:doc:`repeat`). The same split into two sessions was not made for
the scan stage, so that stage does not repeat exactly.

Third run: commit ``a8e168b``
=============================

A fresh clone of commit ``a8e168b``, with ``build/`` a link to an empty
folder, ran ``make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release``
from 18:10:42 UTC; the top's sign-off ended at 23:30:41, and the own checks
ran after it.
Thread counts as in the first run: four for every OpenROAD stage but the
detailed routes, eight for the engine's detailed route, twelve for the
top's detailed route and ECO stage, fourteen jobs for each sign-off run.
Its flow is that of the second run but for global route, which again reads
the engine's SDC once (as in the first run), so the engine's layout and
views are those of ``0cd6206``; the top reads it twice.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - stage
     - ended (UTC)
     - summary line
   * - engine synthesis to scan
     - 18:12:14
     - 15,898 synthesized cells; placed 17,767 cells, 39.9%; 4 chains of 1,003 to 1,004 cells
   * - engine tree (two sessions)
     - 18:13:33
     - setup +12.2 ps, hold +5.7 ps, 21,943 cells
   * - engine global route
     - 18:22:02
     - setup +19.2 ps, hold +12.1 ps, 23,637 cells, 46.9%, overflow 0 (as in the first run)
   * - engine detailed route and finish
     - 18:40:28
     - 0 violations; setup +46.1 ps, hold +3.0 ps (the finish stage now reads the SPEF ahead of the SDC)
   * - top synthesis to scan
     - 18:47:42
     - 29,195 synthesized cells; placed 33,545 cells, 83.0%; 13 chains of 1,025 to 1,026 cells, 4 lockup latches
   * - top tree (two sessions)
     - 18:53:58
     - setup -45.6 ps, hold +2.1 ps, 48,616 cells, 85.4%
   * - top global route
     - 20:11:41
     - setup +15.2 ps, hold -1.3 ps, 50,641 cells, 85.6%, overflow 0
   * - top detailed route
     - 21:32:02
     - 0 violations (1 h 20 min at twelve threads)
   * - top ECO
     - 22:48:34
     - before: setup +6.4 ps, hold -6.4 ps; 65 new cells, 135 nets touched, 56,679 wires routed again, 0 violations
   * - top finish
     - 22:50:13
     - setup -96.1 ps, hold -5.0 ps (the flow's own figures), 50,706 cells
   * - engine sign-off (release)
     - 22:58:04
     - SIGNOFF PASS, 30 checks passed, record 19 of 19
   * - top sign-off (release)
     - 23:30:41
     - SIGNOFF FAIL, 27 passed, failed: slack, electrical, record

Verdicts
--------

``dve_engine``: SIGNOFF PASS with the release bars, 30 checks passed (not
applicable: frozen, antenna, rebuilt, levels); its record check compares
with the record of ``0cd6206`` (``runs/signoff.csv``) and passed all 19
figures.

``dve``: SIGNOFF FAIL, 27 checks passed, failed: slack, electrical and
record::

  fail setup/func/SS: -0.096866 ns (at least 0), scan_in[19] to u_engine_e0/scan_in[3]; 1 of 31099 endpoints miss
  fail hold/func/FF: -0.004971 ns (at least 0), shd_engine[1]$_DFF_P_/QN to g_drain_half[0].u_merge.main_data[255]$_DFF_P_/SI; 1 of 31087 endpoints miss
  fail slew/func/SS: 2 pins over; worst place9125/Y 0.3355 ns (at most 0.32), wire9844/A 0.325 ns (at most 0.32)
  fail setup_slack_ns: -0.096866, recorded as 0.007111 (within 0.0224)

with the same setup and hold misses in ``scan_capture`` and ``mbist``, the
hold miss in ``scan_shift`` too, and the slew in every mode. Everything
else passed, among it the two port paths that failed the first run: output
setup +14.0 ps at SS (``scan_out[4]``), output hold +36.3 ps at FF, hold
+12.8 ps at SS and +4.2 ps at TT; ``clk`` port skew 55.3 ps against
56.1 ps, clock slew 24.3 ps, VDD 1.744% and VSS 1.357% against 2.0%, DRC,
LVS, gatesim, levels and goals; 50,706 cells, 206.2 mW (estimate, 2.0 mW a
SRAM).

The misses come from the ECO stage
----------------------------------

Before the ECO, on the routed and extracted top, the flow read setup
+6.4 ps and hold -6.4 ps. The stage's hold repair, at its 5 ps margin,
found two endpoints under it and added three HB4xp67 delay cells
(``flow/eco.tcl`` frees the kit's delay cells for the top's hold repair),
two of them on the path from ``scan_in[19]`` into engine e0, whose hold
read +3.6 ps: ``hold24559`` ahead of the port buffer ``input929`` and
``hold24560`` behind it, placed at (59.1, 464.4) and (117.5, 497.3) um. The
repair judged their setup cost on new nets without parasitics
(``EST-0027``: wire-load models). Routed, the two delay cells drive 9.5 and
5.9 fF with 231 and 147 ps of slew and take 194 and 159 ps at SS, and the
port buffer between them takes 99 ps: the path arrives at 1,486.2 ps
against 1,390.0 ps required and misses by 96.9 ps (``final_setup.rpt``).

The stage then routes every signal wire again from its guides, clock nets
included (``runs/eco.rst``), so each latency and load of the tree can move.
The hold path that misses by 5.0 ps at FF is a scan hop between two
flip-flops; the stage's repair found only two endpoints under its 5 ps
margin, so this one read 5 ps or more before the wires were routed again.
The two slew pins lie on wires routed anew. The first run's ECO stage made the same kind of change (59 new cells,
every wire routed again) and ended with the flow reading +9.0 ps and
+2.1 ps.

The ECO stage changed, not yet proven
-------------------------------------

From the commit after this record, ``flow/eco.tcl`` gives the top's hold
repair no delay cells, and its re-route keeps the wires of the clock nets
that the repair did not touch. The stage with that change ran from this
run's ``5_2_route.odb`` and ``eco_before.spef`` at twelve threads
(``/var/cache/dve-probe/eco2``): its hold repair put in six BUFx2 cells
(``hold24558`` to ``hold24563``, at the same places as the three delay
cells above and three more), it destroyed 54,221 wires (2,458 clock nets
kept), and its detailed route went from 22,167 violations after its first
iteration to 0 after its eighth, with no ``DRT-1231`` (68 new cells, 138
nets touched; 1 h 46 min with the repair). Its finish stage read setup +11.6 ps
(against -96.1 ps in the run) and hold -5.7 ps (against -5.0 ps): the
delay cells' setup miss is gone, the hold miss is not, so keeping the clock
wires did not cure it. Sign-off of this trial was not run.

Own checks
----------

The summary that ``make signoff`` printed::

  dve_engine: SIGNOFF PASS
  dve: SIGNOFF FAIL
  scan-check: OPEN
  four-state: PASS
  check-targets: PASS
  scan-check-final: PASS
  check-targets-final: PASS
  flat-timing: FAIL
  clock-report: PASS
  make signoff: FAIL in signoff-dve flat-timing

- scan-check: the placement-stage scan distance reads 3.09% of placed
  half-perimeter wire against 3% (listed in ``signoff/pending``), as in the
  first run; chains balanced.
- scan-check-final: the shift simulation through the routed netlists passed
  with 4,023 bits over the engine's 4 chains and 46,954 bits over the top's
  45 chains, no error.
- check-targets-final: 45 chains of 1,003 to 1,026 cells (spread 2.24%);
  routed scan distance 54,255 um, 2.53% of 2,148,707 um of signal wire
  (engine 2.72%, top 2.10%); engine utilization 46.9%; channels 11.856 um;
  signal wires up to M6 and M7; SLVT 0.0% and 0.1%; IR split at 1.25 times
  peak 2.543% (VDD) and 2.084% (VSS) against 3%.
- flat-timing (both levels' netlists and SPEF, eight engine copies) fails
  on the same paths as sign-off: setup -105.0 ps at the slow corner
  (-96.9 ps at the top alone) and hold -5.0 ps at the fast one, in func,
  scan_capture and mbist; scan shift passes.
- clock-report: passes at both levels.

The misses are listed in ``signoff/pending`` with this run's figures.

Pictures
--------

``scripts/layout_image.py`` drew the engine's ``6_final.def`` of this run
byte for byte as ``engine-route.png`` (committed from the first run), and a
new ``top-route.png`` from the top's.

Second run: commit ``bbb66ca``
==============================

A fresh clone of commit ``bbb66ca``, with ``build/`` a link to an empty
folder, ran ``make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release``
from 14:39:05 UTC. Its flow differs from the first run's by commit
``8d614d6`` (:doc:`repeat`, The tree stage in two sessions): global route
reads the SDC again once its routes are estimated, the ECO and finishing
stages read the SPEF ahead of the SDC, and the tree stage's detailed
placement and mirroring run in a session of their own. ``bbb66ca`` took the
six slack rows of the first run out of ``signoff/pending``.

At 16:09 UTC, while the top's global route ran, the clone was
fast-forwarded to ``9da0648``, which changes only ``runs/signoff.csv`` (the
engine's record, from a sign-off of this run's engine, below) and the
README; neither is read by any layout stage. The run stopped before any
sign-off step.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - stage
     - ended (UTC)
     - summary line
   * - engine synthesis to scan
     - 14:40:53
     - 15,898 synthesized cells; placed 17,767 cells, 39.9%; 4 chains of 1,003 to 1,004 cells
   * - engine tree (two sessions)
     - 14:43:08
     - setup +12.2 ps, hold +5.7 ps, 21,943 cells (as in the first run)
   * - engine global route
     - 14:52:17
     - setup +14.9 ps, hold +12.1 ps, 23,877 cells, 47.1%, overflow 0 (first run: +19.2 ps, 23,637 cells)
   * - engine detailed route and finish
     - 15:12:28
     - 0 violations; setup +18.5 ps, hold +7.3 ps, 47.1%
   * - top synthesis to scan
     - 15:18:00
     - placed 33,492 cells, 83.0%; 13 chains of 1,025 to 1,026 cells, 4 lockup latches
   * - top tree (two sessions)
     - 15:23:39
     - setup +5.8 ps, hold +2.3 ps, 49,026 cells, 85.4% (first run: 48,612 cells)
   * - top global route
     - 16:48:42
     - stopped: ``GRT-0232`` (routing congestion too high) in the second round of hold repair

The engine
----------

The engine's layout is the same as the first run's up to its tree and
parts at global route, where the repair now reads sign-off's port budgets:
240 more cells, setup +18.5 ps and hold +7.3 ps at the flow's finish
(first run +46.1 ps and +7.7 ps). ``signoff run signoff/dve_engine.toml
--record`` on this run's engine gave SIGNOFF PASS with 29 checks (record
not applicable, its figures written): setup +18.5 ps at SS on
``depth_less_equal`` to a lane's ``row[248]``, a register path through 19
cells; hold +7.3 ps; 23,877 cells; 24.1 mW (estimate). ``signoff run
signoff/dve_engine.toml --release`` on the same files, at ``9da0648``,
gave SIGNOFF PASS with 30 checks; its record check there compares the
files with figures written from themselves, so it shows no reproduction.

The top's global route
----------------------

The top's placement and tree differ from the first run's, since the
engine's views did (placed 33,492 cells against 33,545; after the tree
49,026 against 48,612, with 11,306 hold cells on scan inputs in the tree
stage against 11,020). Global route had no overflow at first. Its first
round of repair added 248 design-rule buffers, 9 port guards and about
1,770 hold cells (the log reads "Inserted 1 hold buffers" for the first
pass, while the cell count rose by about 940 in it), which left 51,059
cells where the first run had 50,474. In the second round, 99 hold cells
went in and the incremental routing behind the repair of the next 354
endpoints ran into ``GRT-0232`` twice (16:27 and 16:48 UTC), and the stage
stopped. The spine's rows stood at 85.4% after the tree.

Two sessions of the stage's first steps on this run's ``4_cts.odb``
(``/var/cache/dve-probe/grt3``), one reading the SDC as this flow does and
one as the first run's did (once, before any parasitics), found 936 and
1,152 hold endpoints at the first pass, and 248 and 250 design-rule
buffers: the SDC's second reading does not add the cells. The cause is the
density of the spine, which the first run passed at 50,773 cells and this
one did not at 51,459.

A wider spine, tried at global route
------------------------------------

The top's outline may grow to 130,000 um2, so the spine's least width
(``flow/floorplan.tcl``, 30.0 um, which set the spine at 30.240 um) was
raised to 33.2 um in a trial (``/var/cache/dve-probe/spine``, the top
rebuilt from its floorplan on this run's engine, four threads): outline
210.816 x 615.600 um (129,778 um2), spine 33.264 um, placed 33,473 cells at
81.8%, 48,649 cells after the tree at 84.2% (setup -25.6 ps, hold
+2.3 ps). Its first global route then overflowed in 23 places, all in the
north L2 strip at x 153.9 to 156.8 um and y 605.3 to 614.5 um, beside
engine e0's bus column, where the ``l2e_in_data`` ports' nets and their
buffers' nets met horizontal capacity of 22 to 24 with 24 to 29 used (and
three places of no capacity). The east column moved by 3.024 um, which
also moves its bus column against the grid's 5.4 and 10.8 um strap
pitches; whether that is the cause was not checked. The trial is not in
the flow.

First run: commit ``a015ed9``
=============================


A fresh clone of commit ``a015ed9``, with ``build/`` a link to an empty
folder, ran

::

  make -j 3 signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release

from 08:31:04 to 14:03:54 UTC (5 h 32 min 49 s; 786% CPU on average, 22.1 GB at most). ``SIGNOFF_FLAGS=--release`` makes each
level's ``signoff run`` in it the release run (``signoff run
signoff/LEVEL.toml -j 14 --release``), which runs every check and the
release bars, so no second run of each level was made. Thread counts:
four for every OpenROAD stage but the detailed routes, eight for the
engine's detailed route, twelve for the top's detailed route and for its
ECO stage (the Makefile's pins), fourteen jobs for each sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - stage
     - ended (UTC)
     - summary line
   * - engine synthesis to placement
     - 08:32:10
     - 15,898 synthesized cells, 4,013 flops; placed 17,767 cells, 39.9%
   * - engine tree
     - 08:33:39
     - setup +12.2 ps, hold +5.7 ps, 21,943 cells
   * - engine global route
     - 08:42:30
     - setup +19.2 ps, hold +12.1 ps, 23,637 cells, overflow 0
   * - engine detailed route, finish, views
     - 09:07:27
     - 0 violations; setup +46.1 ps, hold +7.7 ps, 46.9%
   * - top synthesis to scan
     - 09:14:37
     - 29,195 synthesized cells; placed 33,545 cells, 83.0%; 13 chains of 1,025 to 1,026 cells, 4 lockup latches
   * - top tree
     - 09:21:38
     - setup -47.1 ps, hold +2.1 ps, 48,612 cells
   * - top global route
     - 09:55:39
     - setup +6.1 ps, hold -1.3 ps, 50,773 cells, overflow 0
   * - top detailed route
     - 11:35:00
     - 0 violations (1 h 39 min at twelve threads)
   * - top ECO
     - 13:08:13
     - before: setup -26.5 ps (TNS -35.1 ps), hold -1.3 ps; 59 new cells, 133 nets touched, 0 violations after its route
   * - top finish and views
     - 13:11:11
     - setup +9.0 ps, hold +2.1 ps (the flow's own figures), 50,832 cells
   * - engine sign-off (release)
     - 13:19:58
     - SIGNOFF PASS, 30 checks passed
   * - top sign-off (release)
     - 13:46:45
     - SIGNOFF FAIL, 29 passed, failed: slack
   * - own checks
     - 14:03:54
     - scan-check OPEN (listed), flat-timing FAIL, the other five PASS

The layout took 4 h 40 min and the two sign-off runs 35 min.

Verdicts
--------

``dve_engine``: SIGNOFF PASS with the release bars, 30 checks passed (not
applicable: frozen, antenna, rebuilt, levels). Its GDS, DEF, netlist, LEF
and three Liberty views are byte for byte those built at ``d15e63c`` and
signed off at ``0cd6206`` (the SPEF differs only in its date line). Setup
+46.1 ps, hold +2.9 ps, 23,637 cells, 24.0 mW.

``dve``: SIGNOFF FAIL, 29 checks passed, failed: slack (6 of 72 items)::

  fail output_setup/func/SS: -0.014506 ns (at least 0), u_engine_w2/scan_out[0] to scan_out[8]; 2 of 896 endpoints miss, by 0.02167 ns in all
  fail hold/func/FF: -0.001819 ns (at least 0), tap_tms to u_tap.state[5]$_DFF_PN0_/D; 2 of 31087 endpoints miss, by 0.001947 ns in all

and the same two in ``scan_capture`` and ``mbist``. Everything else
passed: register setup +34.7 ps at SS (``l2e_in_data[230]`` into engine
e0), hold +6.8 ps at SS and +4.3 ps at TT, ``clk`` port skew 54.8 ps
against 56.1 ps, clock slew 24.7 ps, no slew pin over 320 ps (worst
280.7 ps), VDD 1.77% and VSS 1.35% against 2.0%, DRC, LVS, gatesim,
levels, goals, record; 50,832 cells, 206.1 mW (estimate, 2.0 mW a SRAM).

Release 1.0 is therefore not made.

Why the top differs from the signed-off build
---------------------------------------------

The same flow (no file under ``flow/``, ``scripts/``, ``constraints/`` or
``rtl/`` changed between ``d27015e`` and ``a015ed9``) gave SIGNOFF PASS on
the build of :doc:`top-grid-edge` (output setup +7.1 ps, hold +3.3 ps).
The two builds are byte for byte the same up to the top's tree stage, whose
``4_cts.odb`` has three cells in another orientation; global route parted
from there (:doc:`repeat`, The top's clock tree stage, release run), and
the ECO stage started from setup -26.5 ps and hold -1.3 ps against -24.5 ps
and -4.5 ps.

Both misses are port paths, and the flow reads them too well. The ECO and
finish stages read the SDC before the parasitics (``flow/eco.tcl`` and
``flow/finish.tcl``), so ``at_mean_arrival`` picks its reference register
from unextracted clock arrivals. On the layout of ``d27015e`` a session of
the same kind read ``scan_out[8]`` at +29.7 ps against the reference
``g_queue[4].u_queue.g_slot[0].g_entry[1].value[109]`` (clock at
453.8 ps, SS); with the SPEF read before the SDC it picked
``g_queue[7].u_queue.g_slot[0].g_entry[2].value[119]`` (431.1 ps) and read
+7.1 ps, the sign-off figure. The flow thus saw the output budget about
22.6 ps looser than sign-off and the input hold budgets looser too, and its
ECO, which reads +9.0 ps and +2.1 ps here, left both misses. The path to
``scan_out[8]`` is the engine's scan output (519 ps from the engine's
``clk`` pin in its view) and a BUFx2 port buffer that drives 23 fF
(110.0 ps, 192.8 ps slew, on the layout of ``d27015e``).

The fixes, not run: read the SDC after the parasitics in the ECO and
finish stages, so that their port budgets are sign-off's, and run the tree
stage's detailed placement and mirroring in a session of their own so that
it repeats (:doc:`repeat`). The listed misses stand in ``signoff/pending``.

The ECO stage changed, not yet proven
-------------------------------------

From the commit after this record, ``flow/eco.tcl`` gives the top's hold
repair no delay cells, and its re-route keeps the wires of the clock nets
that the repair did not touch. The stage with that change ran from this
run's ``5_2_route.odb`` and ``eco_before.spef`` at twelve threads
(``/var/cache/dve-probe/eco2``): its hold repair put in six BUFx2 cells
(``hold24558`` to ``hold24563``, at the same places as the three delay
cells above and three more), it destroyed 54,221 wires (2,458 clock nets
kept), and its detailed route read 22,167 violations after its first
iteration and 2,524 after its second, with no ``DRT-1231``. Its third
iteration had not ended 85 minutes after the stage started, when this
record was written, so
its final figures, finish stage and sign-off are not known; the change is
unproven until a run of the stage ends clean and signs off.

Own checks
----------

The summary that ``make signoff`` printed::

  dve_engine: SIGNOFF PASS
  dve: SIGNOFF FAIL
  scan-check: OPEN
  four-state: PASS
  check-targets: PASS
  scan-check-final: PASS
  check-targets-final: PASS
  flat-timing: FAIL
  clock-report: PASS
  make signoff: FAIL in signoff-dve flat-timing

- scan-check: the placement-stage scan distance reads 3.09% of placed
  half-perimeter wirelength against 3% (listed in ``signoff/pending``); the
  chains are balanced (45 chains of 1,003 to 1,026 cells).
- scan-check-final: the shift simulation through the routed netlists passed
  with 4,023 bits over the engine's 4 chains and 46,954 bits over the top's
  45 chains, no error.
- check-targets-final: routed scan distance 2.53% of signal wire (engine
  2.72%, top 2.11%); IR split at 1.25 times peak 2.579% (VDD) and 2.077%
  (VSS) against 3%; utilization, channels, layers and SLVT share pass.
- flat-timing (both levels' netlists and SPEF, eight engine copies) fails
  on the same two paths: setup -10.4 ps (TNS -13.8 ps) at the slow corner
  and hold -1.8 ps at the fast one in func, scan_capture and mbist; scan
  shift passes (setup +4,539 ps, hold +14.0 ps at the fast corner).
- clock-report: the engine's registers spread 53.0 ps of ``clk`` latency at
  the slow corner (248.7 to 301.6 ps).

Hand-off views
--------------

In the same folder, ``make handoff`` (13:41 to 13:45) collected every view of
both levels without rebuilding anything, and ``make handoff-readback`` at
commit ``1c6b3e6`` read them all back (:doc:`handoff`, Views of the release
run).

Pictures
--------

``scripts/layout_image.py`` on this run's ``6_final.def`` files drew
``engine-route.png`` byte for byte as committed and a new
``top-route.png``, committed with this record.
