======================
durgapur-dve interface
======================

The block takes quads from the rasterizer on one valid/ready port, keeps a
visibility list for every sample of eight 16x16 tiles, and sends each tile's
samples to shader launch when the tile is closed. It also carries two L2
read-return buses through its engines, a configuration ring and a TAP. This
note gives what is seen at the ports of the top (``dve``) and of the engine
(``dve_engine``), and every rule that a testbench needs to check them.

Top ports
=========

Inputs are sampled and outputs launched on the rising edge of the clock
named, except the TDO pair.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 891 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rast_valid``
     - in
     - 1
     - clk
     - a beat is on ``rast_data``
   * - ``rast_ready``
     - out
     - 1
     - clk
     - the block takes the beat at this edge
   * - ``rast_data``
     - in
     - 352
     - clk
     - slot 0 in [175:0], slot 1 in [351:176]
   * - ``shd_valid``
     - out
     - 1
     - clk
     - a drained sample is on ``shd_*``
   * - ``shd_ready``
     - in
     - 1
     - clk
     - shader launch takes the sample at this edge
   * - ``shd_data``
     - out
     - 256
     - clk
     - sample row
   * - ``shd_engine``
     - out
     - 3
     - clk
     - engine number of the sample
   * - ``shd_tile_x``, ``shd_tile_y``
     - out
     - 8 each
     - clk
     - tile named by the closing tile end
   * - ``shd_sample``
     - out
     - 8
     - clk
     - sample number 16y + x in the tile
   * - ``shd_last``
     - out
     - 1
     - clk
     - high with sample 255
   * - ``l2w_in_valid``, ``l2e_in_valid``
     - in
     - 1
     - clk
     - L2 beat enters the west or east column (north edge)
   * - ``l2w_in_data``, ``l2e_in_data``
     - in
     - 272
     - clk
     - L2 beat data
   * - ``l2w_out_valid``, ``l2e_out_valid``
     - out
     - 1
     - clk
     - L2 beat leaves the column (south edge)
   * - ``l2w_out_data``, ``l2e_out_data``
     - out
     - 272
     - clk
     - L2 beat data
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset, active low, synchronous
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring_clk
     - ring word entering
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - ring word leaving
   * - ``tck``
     - in
     - 1
     -
     - test clock, 25 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1 mode select and data in
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1
     - tck fall
     - data out and its enable
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - scan controls, static in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 45
     - clk
     - scan chains (``scan_out`` is 0 in the RTL)

The L2 buses are wiring at the top. A beat with ``l2w_in_valid`` high at edge
t leaves with ``l2w_out_valid`` high at edge t+4, data unchanged, and the same
holds for the east column. The buses have no ready, never stall and are never
reset.

Engine ports
============

All engine outputs come from registers. All inputs are registered before use,
except ``quad_valid`` and ``quad_data`` (captured by ``eng_quad_in``) and
``drain_ready`` (which may steer the drain skid).

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     -
     - clocks
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronized core reset from the top
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring reset
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1
     - clk
     - quad handshake (``quad_ready`` registered)
   * - ``quad_data``
     - in
     - 176
     - clk
     - one quad slot
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1
     - clk
     - drain handshake
   * - ``drain_data``
     - out
     - 256
     - clk
     - sample row
   * - ``drain_tile_x``, ``drain_tile_y``, ``drain_sample``
     - out
     - 8 each
     - clk
     - tile and sample number
   * - ``drain_last``
     - out
     - 1
     - clk
     - high with sample 255
   * - ``l2_in_valid``, ``l2_in_data``
     - in
     - 1, 272
     - clk
     - L2 stage input
   * - ``l2_out_valid``, ``l2_out_data``
     - out
     - 1, 272
     - clk
     - L2 stage output, one cycle later
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring_clk
     - ring hop input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - ring hop output
   * - ``bist_start``
     - in
     - 1
     - clk
     - one-cycle pulse
   * - ``bist_done``
     - out
     - 1
     - clk
     - level, from completion until the next start or core reset
   * - ``bist_fail``
     - out
     - 8
     - clk
     - fail flag of macro m in bit m, loaded at the edge that sets
       ``bist_done`` and not reset
   * - ``bist_fail_addr``
     - out
     - 56
     - clk
     - first failing address of macro m in [7m+6:7m], 0 if none, loaded
       and held as ``bist_fail``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - clk
     - scan chains (unread and 0 in the RTL)

``quad_data`` is one quad slot in the top-level format (see Formats, Quad
slot), with ``valid`` [175] at 1 and ``engine`` [173:171] set to the
engine's own number. For a tile end, ``tile_x`` [170:163] and ``tile_y``
[162:155] carry the coordinates of the tile. For a quad these 16 bits carry
no meaning. The top repeats the low 16 bits of sample 0 there, because a
queue entry keeps a tile end's coordinates in the sample 0 bits. The engine
takes a slot at an edge where ``quad_valid``, ``quad_ready`` and bit [175]
are all 1.

``eng_quad_in`` holds three quads, the head and a two-entry skid.
``quad_ready`` is 1 in the next cycle only when at most two quads stay after
the edge, so a slot taken in that cycle always finds a place. It is also 0 in
reset, during the clear sweep, and from a BIST start (held or running) until
the clear sweep after the BIST ends. It is first sampled 0 at the second
edge after the edge that samples ``bist_start``, and a quad taken at the
first of them is applied before the run, which then clears it.

The engine takes no parameter at its instance and no strap. Engine i (0 to 3
for w0 to w3, 4 to 7 for e0 to e3) owns chains 4i to 4i+3 of the top's
``scan_in`` and ``scan_out``, and the top owns chains 32 to 44. The ring
finds an engine by hop count, and the top adds ``shd_engine`` to drained
samples.

Formats
=======

Quad slot
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:0]
     - sample 0, depth in [31:8] and coverage in [7:0]
   * - [63:32]
     - sample 1, same layout
   * - [95:64]
     - sample 2
   * - [127:96]
     - sample 3
   * - [147:128]
     - ``prim_id``
   * - [148]
     - ``translucent``
   * - [151:149]
     - ``quad_y``
   * - [154:152]
     - ``quad_x``
   * - [162:155]
     - ``tile_y``
   * - [170:163]
     - ``tile_x``
   * - [173:171]
     - ``engine``
   * - [174]
     - ``tile_end``
   * - [175]
     - ``valid``

Sample s of a quad is at x = 2 quad_x + s[0] and y = 2 quad_y + s[1] in the
tile, and its sample number is 16y + x. A smaller depth is nearer. Coverage 0
means the sample is not covered and carries no fragment, and 255 is full. A
slot with ``valid`` 0 is ignored. A slot with ``tile_end`` 1 carries no
fragment and closes the tile of its engine, and its ``tile_x`` and ``tile_y``
are what the drain reports. The engine does not store the tile coordinates of
quads.

Sample row
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [255:253]
     - ``layer_count`` (0 to 4)
   * - [252]
     - ``opaque_valid``
   * - [251:228]
     - ``opaque_depth``
   * - [227:208]
     - ``opaque_prim``
   * - [207:156]
     - layer 0 (nearest)
   * - [155:104]
     - layer 1
   * - [103:52]
     - layer 2
   * - [51:0]
     - layer 3 (farthest)

A layer is 52 bits, with depth in [51:28], prim in [27:8] and coverage in
[7:0]. Layers are sorted front to back, unused layers are zero, and the empty
row is all zeros. Macro word w (0 to 3) of a row holds row bits
[64w+63:64w]. Bank b (x[0]) holds the sample at row address
``{y[3:0], x[3:1]}``, and macro m = 4b + w.

Drained sample
--------------

The shader port carries one sample a beat: ``shd_data`` is the sample row as
stored at the tile end, ``shd_sample`` its number, ``shd_tile_x`` and
``shd_tile_y`` the tile named by the tile end, ``shd_engine`` the engine, and
``shd_last`` marks sample 255. The engine's ``drain_*`` ports carry the same
fields without the engine number.

Operation
=========

Rasterizer port
---------------

A beat is taken at a rising edge of ``clk`` where ``rast_valid`` and
``rast_ready`` are both 1, and either slot may be invalid. The rasterizer may
change ``rast_valid`` and ``rast_data`` freely between beats.
Each engine has two four-entry slot queues in the top. Slot 0 of a beat
goes only to the first and slot 1 only to the second, and a one-bit order
queue keeps the quads in beat order with slot 0 of a beat ahead of slot 1.
``rast_ready`` is registered and does not depend on ``rast_valid`` in the
same cycle. It is 1 in the next cycle when, for every slot queue of every
engine,

   entries now - pop this cycle + its slot in the input register
   + its slot of the beat on the pins (if taken) + 1 <= 4

where a slot counts when it is valid and names that engine, and the 1 keeps
room for the beat not yet seen. With quads spread evenly over four or more
tiles, as in the four required patterns (``round_robin_4``,
``paired_beats_4``, ``row_runs_4`` and ``slot_runs_4``, specification, Queue
sizing), the block takes a beat every cycle, eight samples a cycle. The rate
(``samples_per_cycle``) is measured as the covered samples in the beats taken, divided by the number of ``clk``
edges from the first to the last beat taken before the tiles end, both
counted.

Pipeline
--------

The top's input register captures a taken beat at edge t. Without
contention the quad enters its slot queue at t+1 and ``eng_quad_in`` at t+2, and
the macro captures the write of its lane's first sample at t+6 and of the
second at t+7. Lane 0 takes samples 0 and 2, lane 1 samples 1 and 3, one a
cycle, and skips uncovered samples. A quad stays in ``eng_quad_in`` for the
larger of one cycle and the covered samples of either lane. With ``LANES`` 1
the single lane takes the covered samples in the order 0, 1, 2, 3, one a
cycle. The macro captures the write of the first covered sample at t+6 and
of each later one an edge after the one before, so the fourth sample of a
full quad is written at t+9.

Tile end and drain
------------------

A tile end waits in order behind the engine's earlier quads, then waits
until the lanes are empty. The engine then reads every row once, samples 0 to
255 in order, sends each on ``drain_*`` and writes the empty row back one
cycle after reading it. The tile end stays at the head of ``eng_quad_in``
until the last empty row is written. Later quads for that engine wait behind
it, up to two in the engine's skid and the rest in its slot queues, and none
reads a row before the drain has written it back.

The engine's drain output is a register with a two-entry skid, and the
engine stops issuing reads while a read in flight could not find room, so
``drain_ready`` may fall at any edge. The top merges the eight drain streams
in a registered tree, round-robin per sample at each node: (w_r, e_r) for
each row r, then rows 0 and 1 and rows 2 and 3, then the final node, which
drives ``shd_*``. Each node keeps its grant on the input it served last, and
moving the grant to the other input costs one cycle. The shader port moves
one sample a cycle. A sample on ``drain_*`` stays valid and unchanged until
``drain_ready`` takes it, and one on ``shd_*`` until ``shd_ready`` takes it.

In the table a beat is taken at edge t, and an engine event is counted from
the edge e at which ``eng_quad_in`` takes the tile end. Engine and shader are
idle and every ready is high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - the macro captures the drain read of sample 0
     - e+1
   * - ``drain_valid`` first sampled high, with sample 0
     - e+3
   * - the macro captures the drain read of sample 255
     - e+256
   * - the last empty row is written and the tile end leaves
       ``eng_quad_in``
     - e+257
   * - the next quad's first read
     - e+258 at the earliest
   * - lone tile end, ``shd_valid`` first sampled high (e = t+2)
     - t+8 to t+11, by the three grants, and the bench measured t+10
       (engine e2)
   * - quad and tile end for one engine in the same beat, ``shd_valid``
       first sampled high
     - t+13 to t+16 for a fully covered quad, by the three grants, and the
       bench measured t+13 (engine e2)
   * - the 256 samples of one tile, no back-pressure, no other engine
       draining
     - taken on 256 consecutive edges, from e+3 at the engine port, and
       on 256 consecutive edges at ``shd_*`` with ``shd_ready`` high

The bench checks upper bounds only.

Clear sweep
-----------

After the core reset is released and after every BIST run, each engine writes
the empty row to all 128 rows of both banks, taking 128 cycles, with
``quad_ready`` low. The queues keep taking beats meanwhile. After a core
reset ``quad_ready`` is first sampled 1 at the 130th edge after the first
edge that samples the engine's ``rst_n`` high.

Update rule
===========

The configuration bit ``depth_less_equal`` (LE, default 0) decides ties. A
fragment depth d is in front of a stored depth D when d < D, or d <= D when
LE is 1. With LE 0 a fragment at an equal depth goes behind.

A fragment with depth d, prim p, coverage c > 0 and translucent bit t is
applied to its sample's row as follows.

1. Opaque discard. If ``opaque_valid`` is 1 and d is not in front of
   ``opaque_depth``, the fragment is discarded and counted in
   ``discard_opaque``. This test has priority over the next one.
2. Covered discard. Let k be the number of stored layers that d is not in
   front of (the layers ahead of the fragment). If the saturating sum of those
   k layers' coverages reaches 255, the fragment is discarded and counted in
   ``discard_covered``.
3. Full opaque. If t is 0 and c is 255, the row takes ``opaque_valid`` 1,
   ``opaque_depth`` d and ``opaque_prim`` p. Only the k front layers are
   kept, ``layer_count`` becomes k, and the layers behind are zeroed.
4. Layer insert. Otherwise the layer (d, p, c) is inserted at position k and
   the rear layers shift back. An opaque fragment with c below 255 is stored
   this way, as a layer with its own coverage, and does not touch the opaque
   fields. If the insert makes five layers, the rear two (positions 3 and 4)
   are merged into one at position 3 with the depth and prim of position 3
   (the nearer) and coverage min(255, c3 + c4), and the merge is counted in
   ``merge``. The fragment is always inserted first, and then the rear two of
   the five are merged, so a fragment that lands last is merged into layer 3.

Samples with coverage 0 are skipped, with no read, no write and no count.
Counters count only while ``counters_enable`` is 1, and wrap at 2^32.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two fragments to one sample, 1, 2 or 3 cycles apart in a lane
     - the same row as when applied one at a time in arrival order (the
       bypass takes the newest in-flight copy)
   * - both slots of a beat for one engine
     - slot 0 is queued and applied first, then slot 1
   * - both slots of a beat to the same sample
     - slot 0's fragment first, as above
   * - two lanes
     - never meet on one row, because each owns one bank
   * - fragments from both lanes counted in one cycle
     - both are counted
   * - tile end behind fragments
     - every earlier fragment for that engine is in the drained rows
   * - tile end in slot 0 and a quad for the same engine in slot 1
     - the quad belongs to the next tile and waits until the drain has
       written back every row
   * - quads for a draining engine
     - wait in its slot queues, and are applied to the cleared rows. Once a
       slot queue of the draining engine can't keep room for the beat not
       yet seen, ``rast_ready`` is 0 for every engine. The whole port then
       waits until the draining engine takes quads again, after the tile
       end leaves ``eng_quad_in`` at e+257 (see Tile end and drain). The
       rate of eight samples a cycle is required outside tile drains only.
   * - a second tile end with no quads between
     - drains 256 empty rows
   * - drain back-pressure (``shd_ready`` or ``drain_ready`` low)
     - no sample is lost or repeated, and one engine's samples stay in
       order 0 to 255
   * - several engines draining
     - their samples interleave round-robin at each node, and the order
       between engines is free
   * - BIST start while the engine has quads in its lanes or a drain
     - the start is held until the engine is idle, and quads not yet in
       ``eng_quad_in`` wait in the queue. Every row is empty after the BIST
       and its clear sweep.
   * - BIST start for an engine already running BIST, or while a start is
       held
     - held, and run once the current run and its clear sweep have ended.
       Starts that arrive while one is held make no second run.
   * - ring read of a counter while a snapshot is in progress
     - returns the previous snapshot, and SNAPSHOT reads busy (bit 0 = 1)
       until the new snapshot is complete
   * - ring write to SNAPSHOT while busy
     - ignored, and the snapshot under way completes
   * - ring write to CONFIG while fragments are in flight
     - the new value takes effect at one ``clk`` edge. Each fragment uses
       the old or the new value, and which fragment is the first to see the
       new value is free.
   * - L2 beats during any traffic or reset
     - each leaves its column exactly four cycles after it enters

Configuration ring
==================

The ring is 16 bits wide with a valid. Every access is exactly two valid
words, a header then a data word, and valid may drop between them. A node
toggles between header and data phase on every valid word, and
``ring_rst_n`` returns it to header phase.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - header bits
     - field
   * - [15:14]
     - ``cmd``: 01 write, 10 read, 11 done, 00 none
   * - [13:10]
     - ``hop``
   * - [9:8]
     - 0
   * - [7:0]
     - ``addr``

The ring enters at the top's node (hop 0), passes w0, w1, w2, w3, then e3,
e2, e1, e0 (hops 1 to 8), and leaves west. A node that receives a write or
read header with hop 0 performs the access and forwards
``{2'b11, 4'd0, 2'b00, addr}``. With hop not 0 it forwards the header with
hop less one, bits [9:0] unchanged in both cases. Done and none headers pass
unchanged. The data word after a read header that addressed the node is
replaced by the register's value, and every other data word passes unchanged.
A header with hop 9 or more finds no node, and comes back with its hop
reduced by 9 and its command unchanged. Each node adds one ``ring_clk``
stage, so a word entering at edge t leaves at edge t+9.

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - addr
     - name
     - access
     - content
   * - 0x00
     - ID
     - read
     - 0xD7E0

Engine registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - addr
     - name
     - access
     - content
   * - 0x00
     - CONFIG
     - read, write
     - [0] ``depth_less_equal``, [1] ``counters_enable``, reset 0
   * - 0x01
     - SNAPSHOT
     - read, write
     - a write of any value copies the three counters into the ring-side
       snapshot; a read returns busy in bit 0
   * - 0x02, 0x03
     - DISCARD_OPAQUE
     - read
     - snapshot of ``discard_opaque``, low and high 16 bits
   * - 0x04, 0x05
     - DISCARD_COVERED
     - read
     - snapshot of ``discard_covered``, low and high
   * - 0x06, 0x07
     - MERGE
     - read
     - snapshot of ``merge``, low and high

Reads of unassigned addresses and of unused bits return 0, at the top and
in the engines. Writes to them and to the read-only registers (ID and the
counter halves) are ignored.

Configuration crosses into ``clk`` as held data qualified by a synchronized
toggle. Counting from the ``ring_clk`` edge at which the engine's node takes
the data word of a CONFIG write, the engine's copy changes at the third
``clk`` edge after it, or at the fourth when the synchronizer resolves late.

Counters cross back as a snapshot with a request and an acknowledge. A
SNAPSHOT write starts a snapshot at the ``ring_clk`` edge that takes its
data word, and the counters are copied at the third or fourth ``clk`` edge
after it. A read of SNAPSHOT returns busy when the node takes its data word
within two ``ring_clk`` edges of that edge, or three when a synchronizer
resolves late. A counter read that follows a SNAPSHOT read of 0 returns the
new snapshot.

TAP and BIST
============

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0001. ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of TCK, and
``tap_tdo_en`` is 1 in Shift-IR and Shift-DR only.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - instruction
     - code
     - bits
     - data register
   * - IDCODE
     - 0001
     - 32
     - 0x1D7E0001 (version 1, part 0xD7E0, manufacturer 0, bit 0 = 1),
       selected after reset
   * - MBIST_CTRL
     - 0100
     - 8
     - engine mask, bit i for engine i; captures the held mask;
       Update-DR with a non-zero value starts BIST on those engines
   * - MBIST_STATUS
     - 0101
     - 520
     - BIST results, read only, layout below
   * - BYPASS
     - 1111 and every unassigned code
     - 1
     - captures 0

MBIST_STATUS shifts bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - [7:0]
     - done of engine i in bit i
   * - [8+64i+7 : 8+64i]
     - fail flags of engine i's macros, macro m in bit m
   * - [8+64i+7m+14 : 8+64i+7m+8]
     - first failing address of engine i's macro m, 0 if none

An engine's 64 bits read 0 while its done bit is 0. The start crosses from
``tck`` to ``clk`` through a synchronizer in the top and reaches each masked
engine as a one-cycle ``bist_start``. The start toggle changes at the rising
TCK edge that leaves Update-DR, and each masked engine samples
``bist_start`` at the fifth ``clk`` edge after it, or at the sixth when the
synchronizer resolves late. Each engine runs March C- over its eight macros
together at ``clk``, with ``quad_ready`` low, then sets ``bist_done`` and
runs its clear sweep. ``bist_done`` stays set until the next start or core
reset. The results change only at the edge that sets ``bist_done``, and a
start or a core reset leaves them as they are.

A start is taken once the engine holds no quad and no drain or clear sweep
runs. In an idle engine the run begins three edges after the edge that
samples ``bist_start``. Counted from that edge, ``bist_done`` is first
sampled high at the 781st edge, and after the clear sweep ``quad_ready`` is
first sampled high at the 911th. A start that arrives during a run is held,
and its run begins once the run under way and its clear sweep have ended, so
the first run's results can be read until then.

Resets
======

A reset of one domain alone leaves the other domains running, and no port
accepts a transfer while the logic behind it is in reset. The rasterizer port
is the exception during the two edges that the core reset needs to pass its
synchronizer (see Core reset).

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - reset
     - clears
     - leaves
   * - ``rst_n``
     - every ``clk`` register with a reset: input register, queues,
       engine pipelines and drain, counters (to 0), the ``clk`` copy of
       CONFIG, BIST controllers and ``bist_done``, the drain tree, the BIST
       start crossing
     - SRAM contents (cleared by the sweep after release), BIST results
       (read as 0 while ``bist_done`` is 0), L2 stages, ring registers and
       snapshots, the TAP
   * - ``ring_rst_n``
     - node phase, ``ring_out_valid``, words in the ring, CONFIG (to 0)
     - every ``clk`` register, counters, the TAP
   * - ``trst_n``
     - TAP state (Test-Logic-Reset), instruction (IDCODE), MBIST mask,
       ``tap_tdo`` and ``tap_tdo_en``. Test-Logic-Reset entered through TMS
       also selects IDCODE and clears the MBIST mask.
     - every ``clk`` and ``ring_clk`` register, BIST runs and results

Core reset
----------

``rst_n`` may be asserted and released at any time. It passes two
synchronizer flip-flops in the top, and each engine registers the result
once. The table counts ``clk`` edges from a change of the pin, edge 1 being
the first edge after it. Either window starts one edge later when the pin
changes close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - edges
     - effect
   * - 1 and 2 after the fall
     - a beat may still be taken, and it is lost. A sample on ``shd_*`` may
       still be taken.
   * - 3 after the fall
     - the top's registers reset, and ``rast_ready`` and ``shd_valid`` are 0
       from here
   * - 4 after the fall
     - the engines' registers reset, and ``quad_ready`` and ``drain_valid``
       are 0 from here
   * - 2 after the rise
     - last reset edge of the top
   * - 3 after the rise
     - last reset edge of the engines, with ``rast_ready`` still 0
   * - 4 after the rise
     - the first beat can be taken (the bench measured 4)

The window from edge 3 after the fall through edge 3 after the rise is the
delay of the synchronizer. With ``test_mode`` 1 the pin bypasses the
synchronizer, so each edge in the table comes two edges earlier, and
``rast_ready`` and ``shd_valid`` follow the pin at once. The rasterizer must
treat a beat taken at edge 1 or 2 after the fall as lost, so ``rst_n`` is
asserted only with the block idle or as a reset of the whole system.

The minimum low time of ``rst_n`` is 8 ``clk`` cycles. The assertion needs
three edges to reach every register (two synchronizer stages and the engine's
register), and the synchronizer may place each edge of the pin one cycle
early or late, so a pin held for 8 cycles gives every ``clk`` register at
least four consecutive reset edges. Every pipeline valid, queue pointer,
handshake register and skid in the domain is cleared at the first of them,
so the reset does not need to flush the pipeline. The ring and TAP domains
are not touched, and the L2 stages carry no state to clear.

At release the engines start their clear sweep, and beats taken meanwhile
wait in the queues until it ends. A core reset clears the counters to 0 and
keeps CONFIG. The ``clk`` side of each engine marks its copy as stale, and
the ring side sends CONFIG again in every ``ring_clk`` cycle until the
engine has taken it, which is within 25 ns of the release and so before the
clear sweep ends. CONFIG in the engine then equals what the ring reads back
(the design review, DR-7). A snapshot request that meets a core reset
completes, and returns the counters as they were at the edge it was taken,
either before the reset or 0. A core reset clears ``bist_done`` and keeps
the BIST results, so MBIST_STATUS reads the engine's done bit and its 64
result bits as 0 until a later run completes. A core reset during a run
cancels it, one during its start crossing may cancel it, and a later start
runs normally.

Ring reset
----------

``ring_rst_n`` is sampled at ``ring_clk`` edges within the ring's port
budget. The minimum low time is 2 ``ring_clk`` cycles. Every node samples the
pin directly, so one low edge clears every ring register at once, and the
second cycle is margin. No ring handshake needs to be flushed, because the
crossings into ``clk`` are toggles that the ``clk`` side follows.

Words at edges where ``ring_rst_n`` is low are not taken, and an access
under way in the ring is lost and must be repeated. A word in the first ring
cycle after release is taken. After release the ring side sends its reset
CONFIG (0) to the engines once, so ``depth_less_equal`` and
``counters_enable`` return to 0 in the engines as well.

A ring reset clears the ring-side snapshot to 0 and returns the request
toggle to 0. When the toggle was 1 (an odd number of snapshots since the last
ring reset), the ``clk`` side answers that change with one more snapshot. If
its acknowledge arrives after the release, SNAPSHOT reads busy and the ring
side then holds the counters of that moment, and otherwise the snapshot
stays 0. Counters must therefore be read after a SNAPSHOT write that follows
the ring reset. Busy ends at most four ``clk`` cycles and three ``ring_clk``
cycles after the first ``ring_clk`` edge that samples ``ring_rst_n`` low,
which at the rated clocks is within one ``ring_clk`` cycle of the release of
a reset of minimum length.

TAP reset
---------

``trst_n`` clears the TAP asynchronously, with TCK running or stopped. The
TAP has no power-on reset, so ``trst_n`` must be asserted at power-up,
before or after ``rst_n``. Its minimum low time is 10 ns. The cells' minimum
reset pulse at the slow corner is below 0.33 ns in the kit's Liberty, and
the reset net reaches only the TAP registers, so 10 ns covers both with room
to spare. The release must come at
least 20 ns, half a TCK period, before the rising TCK edge at which the first
TMS value is to be taken. TMS and TDI are ignored while ``trst_n`` is low,
and ``tap_tdo_en`` is 0.

A TAP reset never starts BIST. The start toggle may change when it is
cleared, but the mask is cleared at the same time and the ``clk`` side reads
a zero mask. BIST runs under way continue, and their results can be read
through MBIST_STATUS after the reset.
