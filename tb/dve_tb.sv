`timescale 1ns/1ps

module dve_tb;

  localparam int MAX_BEATS = 4200;
  localparam int MAX_ROWS = 4200;
  localparam int BEAT_WIDTH = 384;
  localparam int ROW_WIDTH = 320;
  localparam logic [7:0] KIND_BEAT = 8'd0;
  localparam logic [7:0] KIND_PAUSE = 8'd1;
  localparam logic [15:0] IDENTIFIER = 16'hD7E0;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D7E_0001;
  localparam int RESET_CYCLES = 8;        // minimum rst_n low time in clk cycles
  localparam int RING_RESET_CYCLES = 2;   // minimum ring_rst_n low time in ring_clk cycles
  localparam real TAP_RESET_NS = 10.0;    // minimum trst_n low time
  localparam int LONE_LATENCY_MAX = 16;   // tile end beat to first shd_valid, engine idle
  localparam int QUAD_LATENCY_EXTRA = 7;  // a quad ahead adds at most its write latency
  localparam int PHASES = 32;             // pauses a case may hold
  localparam int SWEEP_CYCLES = 128;      // clear sweep after reset and after BIST

  // CLOCKS
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic tck;
  logic tck_enable;

  // clk stops low while clk_enable is low
  logic clk_enable;

  initial begin
    period_ns = 1.122;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_enable = 1'b1;
    clk = 1'b0;
    #0.31;
    forever begin
      #(period_ns / 2.0);
      if (clk_enable || clk) begin
        clk = !clk;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.73;
    forever #2.5 ring_clk = !ring_clk;
  end

  // TCK stops low when tck_enable falls. Its period is 40 ns plus 6 ps, so
  // its phase drifts against ring_clk instead of locking to every eighth edge.
  initial begin
    tck = 1'b0;
    #6.9;
    forever begin
      #20.003;
      if (tck_enable || tck) begin
        tck = !tck;
      end
    end
  end

  // DEVICE UNDER TEST
  logic         rst_n;
  logic         rast_valid;
  logic         rast_ready;
  logic [351:0] rast_data;
  logic         shd_valid;
  logic         shd_ready;
  logic [255:0] shd_data;
  logic [2:0]   shd_engine;
  logic [7:0]   shd_tile_x;
  logic [7:0]   shd_tile_y;
  logic [7:0]   shd_sample;
  logic         shd_last;
  logic         l2w_in_valid;
  logic [271:0] l2w_in_data;
  logic         l2w_out_valid;
  logic [271:0] l2w_out_data;
  logic         l2e_in_valid;
  logic [271:0] l2e_in_data;
  logic         l2e_out_valid;
  logic [271:0] l2e_out_data;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [44:0]  scan_out;

  dve dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_data     (rast_data),
    .shd_valid     (shd_valid),
    .shd_ready     (shd_ready),
    .shd_data      (shd_data),
    .shd_engine    (shd_engine),
    .shd_tile_x    (shd_tile_x),
    .shd_tile_y    (shd_tile_y),
    .shd_sample    (shd_sample),
    .shd_last      (shd_last),
    .l2w_in_valid  (l2w_in_valid),
    .l2w_in_data   (l2w_in_data),
    .l2w_out_valid (l2w_out_valid),
    .l2w_out_data  (l2w_out_data),
    .l2e_in_valid  (l2e_in_valid),
    .l2e_in_data   (l2e_in_data),
    .l2e_out_valid (l2e_out_valid),
    .l2e_out_data  (l2e_out_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .tck           (tck),
    .trst_n        (trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (45'd0),
    .scan_out      (scan_out)
  );

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.3f ns: %s", $realtime, message);
  endfunction

  // CASE MEMORIES
  logic [BEAT_WIDTH-1:0] beats [0:MAX_BEATS-1];
  logic [ROW_WIDTH-1:0]  rows [0:MAX_ROWS];
  logic [95:0]           counts [0:7];
  int                    row_total;
  int                    engine_list [8][0:MAX_ROWS-1];
  int                    engine_total [8];
  int                    engine_seen [8];
  int                    phase_total [0:PHASES-1];
  int                    drained;
  int                    unexpected;

  task automatic load_beats(string name);
    for (int index = 0; index < MAX_BEATS; index++) begin
      beats[index] = {8'd2, 376'd0};
    end
    $readmemh({"tests/cases/", name, ".beats.hex"}, beats);
  endtask

  task automatic load_rows(string name);
    for (int index = 0; index <= MAX_ROWS; index++) begin
      rows[index] = '0;
    end
    $readmemh({"tests/cases/", name, ".rows.hex"}, rows);
    $readmemh({"tests/cases/", name, ".counts.hex"}, counts);
    row_total = int'(rows[0][31:0]);
    if (row_total == 0 && name != "alone_b") begin
      fail($sformatf("case %s has no rows", name));
    end
    for (int engine = 0; engine < 8; engine++) begin
      engine_total[engine] = 0;
      engine_seen[engine] = 0;
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_total[phase] = 0;
    end
    for (int index = 1; index <= row_total; index++) begin
      int engine;
      int phase;
      engine = int'(rows[index][282:280]);
      phase = int'(rows[index][295:288]);
      engine_list[engine][engine_total[engine]] = index;
      engine_total[engine]++;
      for (int later = phase; later < PHASES; later++) begin
        phase_total[later]++;
      end
    end
    drained = 0;
  endtask

  function automatic int covered_samples(logic [351:0] data);
    int total;
    total = 0;
    for (int slot = 0; slot < 2; slot++) begin
      logic [175:0] quad;
      quad = data[176*slot +: 176];
      if (quad[175] && !quad[174]) begin
        for (int sample = 0; sample < 4; sample++) begin
          if (quad[32*sample +: 8] != 8'd0) begin
            total++;
          end
        end
      end
    end
    return total;
  endfunction

  // MACRO READS
  // A covered sample costs one read of its bank and a tile end one read of
  // every row (durgapur-dve interface, Update rule and Tile end and drain), and
  // a BIST run reads each row in five of its six March C- elements. Any other
  // read is SRAM power that no result uses (durgapur-dve specification,
  // Power), so each macro's reads over a window must equal what the window
  // fed. A core reset closes the window, which opens again when the reset
  // has acted, and a check point with the window closed only opens it.
  localparam int MACROS = 64;
  localparam int DRAIN_READS = 128;       // rows of a bank
  localparam int BIST_READS = 5 * 128;

  int          reads_needed [8][2];       // engine, bank
  int unsigned reads_start [MACROS];
  logic        reads_open;
  int          reads_checked;
  logic        macros_placed;
  int          macro_engine [MACROS];
  int          macro_bank [MACROS];
  int          macro_word [MACROS];

  // engine, bank and word of each counting instance, from its name
  function automatic void place_macros();
    int seen [8][8];
    for (int engine = 0; engine < 8; engine++) begin
      for (int macro = 0; macro < 8; macro++) begin
        seen[engine][macro] = 0;
      end
    end
    if (sram_access::total != MACROS) begin
      fail($sformatf("%0d macro models count reads, expected %0d", sram_access::total, MACROS));
    end
    for (int slot = 0; slot < sram_access::total; slot++) begin
      string name;
      int    row;
      name = sram_access::names[slot];
      row = digit_after(name, "engine_e");
      macro_engine[slot] = (row >= 0) ? 4 + row : digit_after(name, "engine_w");
      macro_bank[slot] = digit_after(name, "bank");
      macro_word[slot] = digit_after(name, "word");
      if (macro_engine[slot] < 0 || macro_engine[slot] > 7 || macro_bank[slot] < 0 || macro_bank[slot] > 1
          || macro_word[slot] < 0 || macro_word[slot] > 3) begin
        fail($sformatf("cannot place macro %s", name));
        macro_engine[slot] = -1;
      end else begin
        seen[macro_engine[slot]][4 * macro_bank[slot] + macro_word[slot]]++;
      end
    end
    for (int engine = 0; engine < 8; engine++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (seen[engine][macro] != 1) begin
          fail($sformatf("engine %0d macro %0d counted by %0d models", engine, macro, seen[engine][macro]));
        end
      end
    end
    macros_placed = 1'b1;
  endfunction

  function automatic void reads_restart();
    for (int engine = 0; engine < 8; engine++) begin
      reads_needed[engine][0] = 0;
      reads_needed[engine][1] = 0;
    end
    for (int slot = 0; slot < sram_access::total; slot++) begin
      reads_start[slot] = sram_access::counts[slot];
    end
    reads_open = 1'b1;
  endfunction

  // reads that a taken beat needs
  function automatic void reads_fed(logic [351:0] data);
    for (int slot = 0; slot < 2; slot++) begin
      logic [175:0] quad;
      int           engine;
      quad = data[176*slot +: 176];
      engine = int'(quad[173:171]);
      if (quad[175] && quad[174]) begin
        reads_needed[engine][0] += DRAIN_READS;
        reads_needed[engine][1] += DRAIN_READS;
      end else if (quad[175]) begin
        for (int sample = 0; sample < 4; sample++) begin
          if (quad[32*sample +: 8] != 8'd0) begin
            reads_needed[engine][sample % 2]++;
          end
        end
      end
    end
  endfunction

  function automatic void reads_bist(logic [7:0] mask);
    for (int engine = 0; engine < 8; engine++) begin
      if (mask[engine]) begin
        reads_needed[engine][0] += BIST_READS;
        reads_needed[engine][1] += BIST_READS;
      end
    end
  endfunction

  // compares the window with every macro's count, then opens the next one
  function automatic void reads_check(string place);
    if (!macros_placed) begin
      place_macros();
    end
    if (reads_open) begin
      for (int slot = 0; slot < sram_access::total; slot++) begin
        int unsigned reads;
        int          needed;
        if (macro_engine[slot] >= 0) begin
          reads = sram_access::counts[slot] - reads_start[slot];
          needed = reads_needed[macro_engine[slot]][macro_bank[slot]];
          if (reads != needed) begin
            fail($sformatf("engine %0d bank %0d word %0d read %0d times %s, the window fed %0d", macro_engine[slot],
                           macro_bank[slot], macro_word[slot], reads, place, needed));
          end
        end
      end
      reads_checked++;
    end
    reads_restart();
  endfunction

  // WRITE EDGE
  // An uncontended quad is written by E7, seven edges after the input
  // register takes its beat (durgapur-dve specification, Pipeline). A quad is
  // taken as uncontended when its engine has nothing ahead of it: no reset,
  // clear sweep, BIST run or tile drain, and no quad or tile end for it taken
  // in the WRITE_SPACING edges before, or in slot 0 of the same beat. No row
  // of that engine is then in flight. Each covered sample watches the four
  // macros of its bank at its row, and the first write there after the beat
  // must come by E7. A discarded fragment writes nothing, so a later write
  // is taken for the quad's own, late, unless a later quad or tile end for
  // the engine was taken at least E6 edges before it.
  localparam int WRITE_FIRST_EDGE = 6;     // E6
  localparam int WRITE_LAST_EDGE = 7;      // E7
  localparam int WRITE_SPACING = 8;        // an engine's edges for one quad, with margin
  localparam int SWEEP_HOLD_CYCLES = SWEEP_CYCLES + 32;
  localparam int BIST_HOLD_CYCLES = 6 * 128 + SWEEP_CYCLES + 128;
  localparam int ENGINE_HELD = 32'h3FFF_FFFF;

  // A bench built with one-lane engines runs with +lanes=1. Its single lane
  // takes the covered samples of a quad in the order 0 to 3, one a cycle,
  // from the same first read as a two-lane engine's lanes, so the k-th
  // covered sample (k from 0) is written at E6 + k, t+9 at the latest.
  int lanes;

  typedef struct packed {
    int         bank;
    int         row;
    int         taken;                     // edge of the beat
    int         later;                     // first later slot for the engine, or -1
    logic [3:0] words;                     // macros written so far
    int         latest;
    int         bound;                     // last edge allowed for the write
  } write_watch;

  write_watch watches [8][$];
  int         engine_free [8];             // first edge at which a slot finds the engine idle
  int         tile_ends_open [8];
  int         slots_waiting [8];           // slots taken behind an open tile end
  int         quads_covered;               // covered quads taken, uncontended or not
  int         quads_watched;
  int         quads_written;
  int         samples_at [16];             // samples by write edge after the beat
  int         samples_dropped;
  int         quad_samples_open [int];     // watched samples left for each beat edge and engine

  // holds engines for at least the given edges and forgets their watches
  function automatic void engine_hold(logic [7:0] mask, int edges);
    for (int engine = 0; engine < 8; engine++) begin
      if (mask[engine]) begin
        if (engine_free[engine] < cycle + edges) begin
          engine_free[engine] = cycle + edges;
        end
        samples_dropped += watches[engine].size();
        watches[engine].delete();
      end
    end
  endfunction

  // rst_n low empties every engine, and its release starts the clear sweep
  function automatic void writes_reset(logic released);
    for (int engine = 0; engine < 8; engine++) begin
      tile_ends_open[engine] = 0;
      slots_waiting[engine] = 0;
      engine_free[engine] = released ? cycle + SWEEP_HOLD_CYCLES : ENGINE_HELD;
    end
    engine_hold(8'hFF, 0);
  endfunction

  function automatic void slot_taken(logic [175:0] quad);
    int   engine;
    logic uncontended;
    engine = int'(quad[173:171]);
    uncontended = (tile_ends_open[engine] == 0) && (cycle >= engine_free[engine]);
    foreach (watches[engine][index]) begin
      if (watches[engine][index].later < 0) begin
        watches[engine][index].later = cycle;
      end
    end
    if (tile_ends_open[engine] > 0) begin
      slots_waiting[engine]++;
    end else begin
      engine_free[engine] = ((cycle > engine_free[engine]) ? cycle : engine_free[engine]) + WRITE_SPACING;
    end
    if (!quad[174] && (quad[7:0] | quad[39:32] | quad[71:64] | quad[103:96]) != 8'd0) begin
      quads_covered++;
    end
    if (quad[174]) begin
      tile_ends_open[engine]++;
    end else if (uncontended) begin
      int covered;
      covered = 0;
      for (int sample = 0; sample < 4; sample++) begin
        if (quad[32*sample +: 8] != 8'd0) begin
          write_watch watch;
          watch.bank = sample % 2;
          watch.row = 16 * int'(quad[151:149]) + 8 * (sample / 2) + int'(quad[154:152]);
          watch.taken = cycle;
          watch.later = -1;
          watch.words = 4'b0000;
          watch.latest = 0;
          watch.bound = (lanes == 1) ? WRITE_FIRST_EDGE + covered : WRITE_LAST_EDGE;
          watches[engine].push_back(watch);
          covered++;
        end
      end
      if (covered > 0) begin
        quads_watched++;
        quad_samples_open[8 * cycle + engine] = covered;
      end
    end
  endfunction

  // the engine is free again once its last open tile has drained
  function automatic void tile_drained(int engine);
    if (tile_ends_open[engine] > 0) begin
      tile_ends_open[engine]--;
      if (tile_ends_open[engine] == 0) begin
        engine_free[engine] = ((cycle > engine_free[engine]) ? cycle : engine_free[engine])
                              + WRITE_SPACING * slots_waiting[engine];
        slots_waiting[engine] = 0;
      end
    end
  endfunction

  function automatic void sample_closed(int engine, int taken, logic written);
    int key;
    key = 8 * taken + engine;
    if (quad_samples_open.exists(key)) begin
      quad_samples_open[key]--;
      if (quad_samples_open[key] == 0) begin
        quad_samples_open.delete(key);
        if (written) begin
          quads_written++;
        end
      end
    end
  endfunction

  // a write of one macro at the latest clk edge
  function automatic void write_seen(int engine, int bank, int word, int row);
    int index;
    index = 0;
    while (index < watches[engine].size()) begin
      write_watch watch;
      int         edges;
      watch = watches[engine][index];
      edges = cycle - watch.taken;
      if (watch.bank != bank || watch.row != row || watch.words[word] || edges <= 0) begin
        index++;
      end else if (edges <= watch.bound) begin
        watch.words[word] = 1'b1;
        if (edges > watch.latest) begin
          watch.latest = edges;
        end
        if (watch.words == 4'b1111) begin
          samples_at[watch.latest]++;
          sample_closed(engine, watch.taken, 1'b1);
          watches[engine].delete(index);
        end else begin
          watches[engine][index] = watch;
        end
        return;
      end else if (watch.later >= 0 && cycle - watch.later >= WRITE_FIRST_EDGE) begin
        // the fragment was discarded, and the write is a later slot's
        samples_dropped++;
        sample_closed(engine, watch.taken, 1'b0);
        watches[engine].delete(index);
      end else begin
        fail($sformatf("engine %0d bank %0d word %0d row %0d written %0d edges after its uncontended quad's beat, bound %0d",
                       engine, bank, word, row, edges, watch.bound));
        sample_closed(engine, watch.taken, 1'b0);
        watches[engine].delete(index);
        return;
      end
    end
  endfunction

  // Writes queued by the macros are taken at the falling edge, after every
  // write of the rising edge before it.
  always @(negedge clk) begin
    if (!macros_placed) begin
      place_macros();
    end
    if (!core_in_reset) begin
      foreach (sram_access::write_slots[index]) begin
        int slot;
        slot = sram_access::write_slots[index];
        if (slot >= 0 && slot < MACROS && macro_engine[slot] >= 0) begin
          write_seen(macro_engine[slot], macro_bank[slot], macro_word[slot], sram_access::write_addresses[index]);
        end
      end
    end
    sram_access::write_slots.delete();
    sram_access::write_addresses.delete();
  end

  function automatic void writes_report();
    int open;
    open = 0;
    for (int engine = 0; engine < 8; engine++) begin
      open += watches[engine].size();
    end
    if (lanes == 1) begin
      note($sformatf("%0d uncontended quads watched, %0d with every covered sample written; samples written at t+6 %0d, t+7 %0d, t+8 %0d, t+9 %0d, discarded or unresolved %0d",
                     quads_watched, quads_written, samples_at[6], samples_at[7], samples_at[8], samples_at[9],
                     samples_dropped + open));
    end else begin
      note($sformatf("%0d uncontended quads watched, %0d with every covered sample written; samples written at t+6 %0d, t+7 %0d, discarded or unresolved %0d",
                     quads_watched, quads_written, samples_at[6], samples_at[7], samples_dropped + open));
    end
    for (int edges = 0; edges < 16; edges++) begin
      if (edges < WRITE_FIRST_EDGE && samples_at[edges] != 0) begin
        note($sformatf("%0d samples written at t+%0d", samples_at[edges], edges));
      end
    end
    if (quads_covered > 0 && quads_written == 0) begin
      fail($sformatf("%0d covered quads taken, none uncontended with its samples written, so the write edge went unchecked",
                     quads_covered));
    end
  endfunction

  // RESET WATCH
  // rst_n passes a two-flop synchronizer, so the port may still take a beat
  // at the first two edges after it falls; from the third edge, and until the
  // third edge after it rises, no port may take one.
  int   low_edges;
  int   high_edges;
  logic core_in_reset;
  logic was_in_reset;
  logic beat_lost;
  int   first_after_release;   // cycles from rst_n rising to the next beat taken

  function automatic void watch_reset();
    if (rst_n === 1'b0) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      first_after_release = -1;
    end else begin
      high_edges = high_edges + 1;
      if (high_edges > 2) begin
        low_edges = 0;
      end
    end
    core_in_reset = (low_edges >= 3) || (low_edges > 0 && high_edges > 0 && high_edges <= 2);
    beat_lost = (low_edges > 0);
    if (rst_n === 1'b0) begin
      reads_open = 1'b0;
      writes_reset(1'b0);
    end
    if (was_in_reset && !core_in_reset) begin
      reads_restart();
      writes_reset(1'b1);
    end
    was_in_reset = core_in_reset;
  endfunction

  // RASTERIZER FEEDER
  int      cycle;
  int      feed_index;
  int      feed_request;
  int      feed_served;
  int      gap_left;
  logic    presenting;
  logic    random_beats;
  logic    measure;
  int      measured_samples;
  int      first_taken;
  int      last_taken;
  real     first_taken_ns;
  real     last_taken_ns;
  int      taken_count;
  int      lost_count;
  int      last_taken_cycle;

  function automatic logic [175:0] random_slot(int tile_end_share);
    logic [191:0] bits;
    logic [175:0] quad;
    bits = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    quad = bits[175:0];
    quad[175] = ($urandom_range(0, 9) != 0);
    quad[174] = ($urandom_range(0, 999) < tile_end_share);
    return quad;
  endfunction

  function automatic void feed_edge();
    logic taken;
    taken = (rast_valid === 1'b1) && (rast_ready === 1'b1);

    if (rast_ready === 1'b1 && core_in_reset) begin
      fail("rast_ready high while the core is in reset");
    end

    if (taken) begin
      last_taken_cycle = cycle;
      if (first_after_release < 0 && !beat_lost) begin
        first_after_release = high_edges;
      end
      if (!beat_lost) begin
        reads_fed(rast_data);
        for (int slot = 0; slot < 2; slot++) begin
          if (rast_data[176*slot + 175]) begin
            slot_taken(rast_data[176*slot +: 176]);
          end
        end
      end
      if (beat_lost) begin
        lost_count++;
      end else if (random_beats) begin
        taken_count++;
      end else begin
        taken_count++;
        if (measure) begin
          if (first_taken < 0) begin
            first_taken = cycle;
            first_taken_ns = $realtime;
          end
          last_taken = cycle;
          last_taken_ns = $realtime;
          measured_samples += covered_samples(rast_data);
        end
        feed_index++;
        presenting = 1'b0;
      end
    end

    if (random_beats) begin
      rast_valid <= ($urandom_range(0, 3) != 0);
      if (taken || rast_valid !== 1'b1) begin
        rast_data <= {random_slot(15), random_slot(15)};
      end
    end else begin
      if (feed_request != feed_served && !presenting) begin
        if (beats[feed_index][383:376] == KIND_BEAT) begin
          gap_left = int'(beats[feed_index][375:368]);
          presenting = 1'b1;
        end else begin
          if (beats[feed_index][383:376] == KIND_PAUSE) begin
            feed_index++;
          end
          feed_served = feed_request;
        end
      end
      if (presenting && gap_left > 0) begin
        gap_left--;
        rast_valid <= 1'b0;
      end else if (presenting) begin
        rast_valid <= 1'b1;
        rast_data <= beats[feed_index][351:0];
      end else begin
        rast_valid <= 1'b0;
      end
    end
  endfunction

  task automatic start_case(string name);
    load_beats(name);
    load_rows(name);
    feed_index = 0;
    presenting = 1'b0;
  endtask

  // feeds the beats up to the next pause
  task automatic feed_phase(int limit_cycles);
    int start;
    @(negedge clk);
    feed_request++;
    start = cycle;
    while (feed_request != feed_served) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("feeding stalled at beat %0d", feed_index));
        feed_served = feed_request;
        presenting = 1'b0;
      end
    end
  endtask

  // SHADER LAUNCH CHECKER
  logic check_rows;
  int   ready_share;       // percent of cycles with shd_ready high
  int   first_valid_cycle;
  logic watch_first_valid;

  logic         held_valid;
  logic [282:0] held_beat;
  logic         judge;       // outputs are judged once a core reset has acted

  function automatic void drain_edge();
    logic [282:0] beat;
    beat = {shd_last, shd_engine, shd_tile_x, shd_tile_y, shd_sample, shd_data};
    if (shd_valid === 1'b1 && core_in_reset) begin
      fail("shd_valid high while the core is in reset");
    end

    // a sample on offer stays, unchanged, until it is taken
    if (judge && held_valid && !core_in_reset && !beat_lost) begin
      if (shd_valid !== 1'b1 || beat !== held_beat) begin
        fail("shd_valid or its sample changed before shd_ready");
      end
    end
    held_valid = (shd_valid === 1'b1) && (shd_ready !== 1'b1);
    held_beat = beat;
    if (watch_first_valid && shd_valid === 1'b1) begin
      first_valid_cycle = cycle;
      watch_first_valid = 1'b0;
    end
    if (judge && !core_in_reset && shd_valid === 1'b1 && shd_ready === 1'b1 && shd_last === 1'b1
        && !$isunknown(shd_engine)) begin
      tile_drained(int'(shd_engine));
    end
    if (judge && shd_valid === 1'b1 && shd_ready === 1'b1) begin
      drained++;
      if (check_rows) begin
        check_row();
      end
    end
    lone_edge();
    shd_ready <= ($urandom_range(0, 99) < ready_share);
  endfunction

  // LONE TILE DRAIN
  // With shd_ready held high and no other engine draining, the 256 samples
  // of a tile are taken at shd_* on 256 consecutive edges, because each merge
  // node keeps its grant on the input it served last. While lone_watch is
  // set every tile drained must be such a tile.
  localparam int TILE_SAMPLES = 256;

  logic lone_watch;
  int   lone_engine;         // engine of the tile under way, or -1
  int   lone_first;          // edge that took its sample 0
  logic lone_shared;         // another engine's sample or shd_ready low since then
  int   lone_checked;
  int   lone_expected;

  function automatic void lone_edge();
    int engine;
    int edges;
    if (!lone_watch || !judge || core_in_reset) begin
      lone_engine = -1;
      return;
    end
    if (lone_engine >= 0 && shd_ready !== 1'b1) begin
      lone_shared = 1'b1;
    end
    if (shd_valid !== 1'b1 || shd_ready !== 1'b1 || $isunknown({shd_engine, shd_sample})) begin
      return;
    end
    engine = int'(shd_engine);
    if (shd_sample == 8'd0) begin
      lone_engine = engine;
      lone_first = cycle;
      lone_shared = 1'b0;
    end else if (engine != lone_engine) begin
      lone_shared = 1'b1;
    end
    if (engine == lone_engine && shd_last === 1'b1) begin
      edges = cycle - lone_first + 1;
      if (lone_shared) begin
        fail($sformatf("engine %0d tile %0d,%0d shared shd_* with another engine or shd_ready low where a lone tile drains",
                       engine, shd_tile_x, shd_tile_y));
      end else if (edges != TILE_SAMPLES) begin
        fail($sformatf("engine %0d lone tile %0d,%0d: its %0d samples were taken at shd_* over %0d edges, expected %0d consecutive edges",
                       engine, shd_tile_x, shd_tile_y, TILE_SAMPLES, edges, TILE_SAMPLES));
      end
      lone_checked++;
      lone_engine = -1;
    end
  endfunction

  // closes a window of lone tiles, which must have drained every tile it fed
  function automatic void lone_close(string place);
    lone_watch = 1'b0;
    note($sformatf("%0d lone tiles drained on consecutive edges %s", lone_checked, place));
    if (lone_checked != lone_expected) begin
      fail($sformatf("%0d lone tiles checked %s, expected %0d", lone_checked, place, lone_expected));
    end
    lone_checked = 0;
    lone_expected = 0;
  endfunction

  // One process samples the rasterizer and shader ports, so the cycle count
  // and the reset window are the same for both at every edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    watch_reset();
    feed_edge();
    drain_edge();
  end

  function automatic void check_row();
    int engine;
    int index;
    logic [ROW_WIDTH-1:0] expected;
    engine = int'(shd_engine);
    if ($isunknown(shd_engine)) begin
      fail("shd_engine unknown with shd_valid");
      return;
    end
    if (engine_seen[engine] >= engine_total[engine]) begin
      unexpected++;
      fail($sformatf("unexpected sample from engine %0d: tile %0d,%0d sample %0d", engine, shd_tile_x, shd_tile_y, shd_sample));
      return;
    end
    index = engine_list[engine][engine_seen[engine]];
    engine_seen[engine]++;
    expected = rows[index];
    if (shd_tile_x !== expected[279:272] || shd_tile_y !== expected[271:264] || shd_sample !== expected[263:256] || shd_last !== expected[283]) begin
      fail($sformatf("engine %0d tag: got tile %0d,%0d sample %0d last %0b, expected tile %0d,%0d sample %0d last %0b",
                     engine, shd_tile_x, shd_tile_y, shd_sample, shd_last,
                     expected[279:272], expected[271:264], expected[263:256], expected[283]));
    end
    if (shd_data !== expected[255:0]) begin
      fail($sformatf("engine %0d sample %0d row: got %064h expected %064h", engine, expected[263:256], shd_data, expected[255:0]));
    end
  endfunction

  task automatic wait_drained(int phase, int limit_cycles);
    int start;
    start = cycle;
    while (drained < phase_total[phase]) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("drain stalled: %0d of %0d samples", drained, phase_total[phase]));
        return;
      end
    end
    repeat (20) @(negedge clk);
    if (drained != phase_total[phase]) begin
      fail($sformatf("drained %0d samples, expected %0d", drained, phase_total[phase]));
    end
    reads_check($sformatf("by the drain of phase %0d", phase));
  endtask

  // L2 BUSES
  // Each column must repeat its input exactly four cycles later, valid
  // and data, whatever the core does.
  int           l2_mode;     // 0 idle, 1 random, 2 single beats
  int           l2_known;
  logic         west_valid_history [0:4];
  logic         east_valid_history [0:4];
  logic [271:0] west_data_history [0:4];
  logic [271:0] east_data_history [0:4];
  int           l2_beats;
  logic         l2_single;

  function automatic logic [271:0] random_bus();
    logic [271:0] value;
    for (int word = 0; word < 9; word++) begin
      value[32*word +: 32] = $urandom();
    end
    return value;
  endfunction

  always @(posedge clk) begin
    for (int stage = 4; stage > 0; stage--) begin
      west_valid_history[stage] = west_valid_history[stage-1];
      east_valid_history[stage] = east_valid_history[stage-1];
      west_data_history[stage] = west_data_history[stage-1];
      east_data_history[stage] = east_data_history[stage-1];
    end
    west_valid_history[0] = l2w_in_valid;
    east_valid_history[0] = l2e_in_valid;
    west_data_history[0] = l2w_in_data;
    east_data_history[0] = l2e_in_data;
    if (l2_known < 8) begin
      l2_known++;
    end else begin
      if (l2w_out_valid !== west_valid_history[4]) begin
        fail($sformatf("l2w_out_valid %b, input four cycles earlier %b", l2w_out_valid, west_valid_history[4]));
      end else if (west_valid_history[4] && l2w_out_data !== west_data_history[4]) begin
        fail("l2w_out_data differs from the input four cycles earlier");
      end
      if (l2e_out_valid !== east_valid_history[4]) begin
        fail($sformatf("l2e_out_valid %b, input four cycles earlier %b", l2e_out_valid, east_valid_history[4]));
      end else if (east_valid_history[4] && l2e_out_data !== east_data_history[4]) begin
        fail("l2e_out_data differs from the input four cycles earlier");
      end
      if (l2w_out_valid === 1'b1) begin
        l2_beats++;
      end
    end

    l2w_in_data <= random_bus();
    l2e_in_data <= random_bus();
    if (l2_mode == 1) begin
      l2w_in_valid <= ($urandom_range(0, 3) != 0);
      l2e_in_valid <= ($urandom_range(0, 3) != 0);
    end else if (l2_mode == 2) begin
      l2w_in_valid <= l2_single;
      l2e_in_valid <= l2_single;
      l2_single = 1'b0;
    end else begin
      l2w_in_valid <= 1'b0;
      l2e_in_valid <= 1'b0;
    end
  end

  // one beat on each column, then idle
  task automatic l2_single_beat();
    int beats_before;
    l2_mode = 2;
    repeat (6) @(negedge clk);
    beats_before = l2_beats;
    l2_single = 1'b1;
    repeat (12) @(negedge clk);
    if (l2_beats != beats_before + 1) begin
      fail($sformatf("one L2 beat in gave %0d beats out", l2_beats - beats_before));
    end
  endtask

  // RING
  logic [15:0] ring_received [$];
  logic        ring_listen;

  logic ring_reset_seen;

  always @(posedge ring_clk) begin
    if (ring_reset_seen && ring_out_valid === 1'b1) begin
      fail("ring_out_valid high in the cycle after a ring reset edge");
    end
    ring_reset_seen = (ring_rst_n === 1'b0);
    if (ring_listen && ring_out_valid === 1'b1) begin
      ring_received.push_back(ring_out_data);
    end
  end

  function automatic logic [15:0] ring_header(logic [1:0] command, int hop, logic [7:0] address);
    return {command, 4'(hop), 2'b00, address};
  endfunction

  // Ring inputs change at the falling edge, away from the sampling edge
  task automatic ring_send(logic [15:0] header, logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic ring_collect(logic [15:0] header, output logic [15:0] data);
    int waited;
    waited = 0;
    while (ring_received.size() < 2 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_received.size() < 2) begin
      fail($sformatf("ring access %04h did not return", header));
      data = 16'hxxxx;
      ring_received.delete();
      return;
    end
    begin
      logic [15:0] header_back;
      logic [15:0] expected_header;
      header_back = ring_received.pop_front();
      data = ring_received.pop_front();
      expected_header = {2'b11, 4'd0, 2'b00, header[7:0]};
      if (header[13:10] > 4'd8) begin
        expected_header = {header[15:14], header[13:10] - 4'd9, 2'b00, header[7:0]};
      end
      if (header_back !== expected_header) begin
        fail($sformatf("ring header %04h came back as %04h, expected %04h", header, header_back, expected_header));
      end
    end
  endtask

  task automatic ring_write(int hop, logic [7:0] address, logic [15:0] data);
    logic [15:0] header;
    logic [15:0] back;
    header = ring_header(2'b01, hop, address);
    ring_send(header, data);
    ring_collect(header, back);
    if (back !== data) begin
      fail($sformatf("ring write data %04h came back as %04h", data, back));
    end
  endtask

  task automatic ring_read(int hop, logic [7:0] address, output logic [15:0] data);
    logic [15:0] header;
    header = ring_header(2'b10, hop, address);
    ring_send(header, 16'hA5A5);
    ring_collect(header, data);
  endtask

  function automatic int engine_hop(int engine);
    return (engine < 4) ? engine + 1 : 12 - engine;
  endfunction

  task automatic check_identifier();
    logic [15:0] value;
    ring_read(0, 8'h00, value);
    if (value !== IDENTIFIER) begin
      fail($sformatf("ring read of the identifier gave %04h", value));
    end
  endtask

  // a hop past the last node comes back unanswered, and unassigned
  // addresses read as zero
  task automatic check_ring_map();
    logic [15:0] value;
    ring_read(9, 8'h00, value);
    if (value !== 16'hA5A5) begin
      fail($sformatf("read past the last node returned data %04h", value));
    end
    ring_read(0, 8'h01, value);
    if (value !== 16'h0000) begin
      fail($sformatf("top address 01 reads %04h", value));
    end
    ring_read(engine_hop(6), 8'h10, value);
    if (value !== 16'h0000) begin
      fail($sformatf("engine 6 address 10 reads %04h", value));
    end
  endtask

  // polls SNAPSHOT until it reads idle
  task automatic snapshot_done(int engine);
    logic [15:0] busy;
    int          polls;
    polls = 0;
    busy = 16'h0001;
    while (busy[0] !== 1'b0 && polls < 20) begin
      ring_read(engine_hop(engine), 8'h01, busy);
      polls++;
    end
    if (busy[0] !== 1'b0) begin
      fail($sformatf("engine %0d snapshot stays busy", engine));
    end
  endtask

  // snapshot, then read the three counters of one engine
  task automatic read_counters(int engine, output logic [95:0] value);
    logic [15:0] word;
    ring_write(engine_hop(engine), 8'h01, 16'h0001);
    snapshot_done(engine);
    for (int address = 2; address < 8; address++) begin
      ring_read(engine_hop(engine), 8'(address), word);
      value[16*(address-2) +: 16] = word;
    end
  endtask

  // model counts are {merges, discard_covered, discard_opaque}
  task automatic check_counters(int engine, logic [95:0] expected);
    logic [95:0] value;
    read_counters(engine, value);
    if (value !== expected) begin
      fail($sformatf("engine %0d counters: opaque %0d covered %0d merge %0d, expected %0d %0d %0d", engine,
                     value[31:0], value[63:32], value[95:64], expected[31:0], expected[63:32], expected[95:64]));
    end else begin
      note($sformatf("engine %0d counters opaque %0d covered %0d merge %0d", engine, value[31:0], value[63:32], value[95:64]));
    end
  endtask

  task automatic set_config(int engine, logic [15:0] value);
    logic [15:0] back;
    ring_write(engine_hop(engine), 8'h00, value);
    ring_read(engine_hop(engine), 8'h00, back);
    if (back !== value) begin
      fail($sformatf("engine %0d CONFIG reads %04h after writing %04h", engine, back, value));
    end
  endtask

  // TAP
  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tap_tms = tms_value;
    tap_tdi = tdi_value;
    @(posedge tck);
    tdo_value = tap_tdo;
    if (tap_tdo_en === 1'bx) begin
      fail("tap_tdo_en unknown");
    end
  endtask

  task automatic tap_shift_ir(logic [3:0] instruction);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, instruction[bit_index], captured[bit_index]);
    end
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction capture shifted out %b", captured));
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_dr(int length, logic [519:0] data_in, output logic [519:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
      if (tap_tdo_en !== 1'b1) begin
        fail("tap_tdo_en low while shifting");
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode();
    logic [519:0] value;
    tap_shift_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h", value[31:0]));
    end
  endtask

  // BYPASS and every unassigned code delay TDI by one bit
  task automatic check_bypass(logic [3:0] instruction);
    logic [519:0] value;
    tap_shift_ir(instruction);
    tap_shift_dr(9, {511'd0, 9'h0B5}, value);
    if (value[8:0] !== {8'hB5, 1'b0}) begin
      fail($sformatf("instruction %b shifted out %03h", instruction, value[8:0]));
    end
  endtask

  task automatic tap_power_reset();
    logic unused;
    for (int step = 0; step < 5; step++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // RESETS
  task automatic core_reset(int cycles);
    #($urandom_range(0, 1000) * period_ns / 1000.0);
    rst_n = 1'b0;
    #(cycles * period_ns + 0.05);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset_stopped();
    tck_enable = 1'b0;
    wait (tck == 1'b0);
    #25.0;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    if (tap_tdo_en !== 1'b0) begin
      fail($sformatf("tap_tdo_en %b with trst_n low and TCK stopped", tap_tdo_en));
    end
    trst_n = 1'b1;
    #13.0;
    tck_enable = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(13.3 * period_ns);
    rst_n = 1'b1;
    judge = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_listen = 1'b1;
  endtask

  // MEASURED FEED
  task automatic measured_case(string name);
    real rate;
    start_case(name);
    measure = 1'b1;
    measured_samples = 0;
    first_taken = -1;
    feed_phase(20000);
    measure = 1'b0;
    rate = real'(measured_samples) / real'(last_taken - first_taken + 1);
    if (lanes == 1) begin
      note($sformatf("%s sustained %0.3f samples per cycle with one lane, not judged", name, rate));
    end else begin
      $display("FIGURE samples_per_cycle %0.3f", rate);
    end
    $display("FIGURE feed_start_ns %0.1f", first_taken_ns);
    $display("FIGURE feed_end_ns %0.1f", last_taken_ns);
    note($sformatf("%0d samples in %0d cycles", measured_samples, last_taken - first_taken + 1));
    if (rate < 8.0 && lanes != 1) begin
      fail($sformatf("%s sustained %0.3f samples per cycle, below 8.0", name, rate));
    end
    feed_phase(2000);
    wait_drained(1, 20000);
  endtask

  // TESTS
  task automatic test_workload();
    l2_mode = 1;
    ready_share = 80;
    for (int engine = 0; engine < 8; engine++) begin
      set_config(engine, 16'h0002);
    end
    repeat (20) @(negedge clk);
    measured_case("workload");
    for (int engine = 0; engine < 8; engine++) begin
      check_counters(engine, counts[engine]);
    end
    check_identifier();
    check_ring_map();
    note($sformatf("%0d L2 beats passed", l2_beats));
  endtask

  task automatic test_throughput(string name, int first, int second, int third, int fourth);
    int engines [4];
    engines = '{first, second, third, fourth};
    l2_mode = 1;
    foreach (engines[index]) begin
      set_config(engines[index], 16'h0002);
    end
    repeat (20) @(negedge clk);
    measured_case(name);
    foreach (engines[index]) begin
      check_counters(engines[index], counts[engines[index]]);
    end
  endtask

  // READY RULE
  // No queue pops during the clear sweep after reset, so three uncovered
  // quads in each of the sixteen slot queues keep rast_ready high, and one
  // more slot leaves no room for the beat not yet seen.
  localparam int READY_BEATS = 25;
  localparam int READY_LOW_CYCLES = 20;

  task automatic ready_rule();
    int taken_before;
    int low_cycles;
    load_beats("ready_rule");
    feed_index = 0;
    presenting = 1'b0;
    taken_before = taken_count;
    low_cycles = 0;
    fork
      feed_phase(200);
      while (low_cycles < READY_LOW_CYCLES) begin
        @(negedge clk);
        if (taken_count - taken_before < READY_BEATS) begin
          if (rast_ready !== 1'b1) begin
            fail($sformatf("rast_ready low with %0d beats queued, three or fewer in every slot queue", taken_count - taken_before));
          end
        end else begin
          if (rast_ready !== 1'b0) begin
            fail($sformatf("rast_ready high %0d cycles after the fourth slot for one slot queue", low_cycles));
          end
          low_cycles++;
        end
      end
    join
    if (high_edges >= SWEEP_CYCLES) begin
      fail($sformatf("ready rule check ended %0d cycles after reset, past the clear sweep", high_edges));
    end
  endtask

  task automatic test_distance();
    int lone;
    int with_quad;
    int quad_extra;
    ready_rule();
    l2_single_beat();
    set_config(3, 16'h0002);
    set_config(7, 16'h0002);
    repeat (20) @(negedge clk);
    start_case("distance");
    lone_watch = 1'b1;
    feed_phase(5000);
    wait_drained(0, 5000);
    check_counters(3, counts[3]);
    check_counters(7, counts[7]);

    // lone tile end
    repeat (50) @(negedge clk);
    watch_first_valid = 1'b1;
    feed_phase(100);
    wait_drained(1, 2000);
    lone = first_valid_cycle - last_taken_cycle;
    note($sformatf("lone tile end: first shd_valid %0d cycles after its beat", lone));
    if (lone > LONE_LATENCY_MAX) begin
      fail($sformatf("lone tile end drains after %0d cycles, bound %0d", lone, LONE_LATENCY_MAX));
    end

    // uncontended quad, tile end in the same beat
    repeat (50) @(negedge clk);
    watch_first_valid = 1'b1;
    feed_phase(100);
    wait_drained(2, 2000);
    with_quad = first_valid_cycle - last_taken_cycle;
    note($sformatf("quad and tile end: first shd_valid %0d cycles after their beat", with_quad));
    // one lane writes the fourth sample of a full quad two edges later
    quad_extra = (lanes == 1) ? QUAD_LATENCY_EXTRA + 2 : QUAD_LATENCY_EXTRA;
    if (with_quad > lone + quad_extra) begin
      fail($sformatf("quad then tile end drains after %0d cycles, bound %0d", with_quad, lone + quad_extra));
    end
    lone_expected = phase_total[2] / TILE_SAMPLES;
    lone_close("in the distance case");
    l2_single_beat();
    check_identifier();

    // full-range layer lists and discarded rows on the bypass
    set_config(0, 16'h0002);
    set_config(5, 16'h0002);
    repeat (20) @(negedge clk);
    start_case("layers");
    feed_phase(5000);
    feed_phase(2000);
    wait_drained(1, 5000);
    feed_phase(5000);
    feed_phase(2000);
    wait_drained(3, 5000);
    check_counters(5, counts[5]);
    snapshot_hold(0, counts[0]);
    snapshot_window();
  endtask

  // The three counters as the ring side reads them, without a new snapshot
  task automatic read_snapshot(int engine, output logic [95:0] value);
    logic [15:0] word;
    for (int address = 2; address < 8; address++) begin
      ring_read(engine_hop(engine), 8'(address), word);
      value[16*(address-2) +: 16] = word;
    end
  endtask

  // SNAPSHOT HOLD
  // With clk stopped a snapshot cannot complete, so SNAPSHOT must read busy
  // and the counters must read as the snapshot before it. A ring reset
  // first makes the ring side's copy differ from the clk side's last one.
  task automatic snapshot_hold(int engine, logic [95:0] expected);
    logic [95:0] value;
    logic [95:0] previous;
    logic [15:0] busy;
    int          polls;
    check_counters(engine, expected);
    read_counters(engine, value);
    if (value !== expected) begin
      fail($sformatf("engine %0d second snapshot reads %024h, expected %024h", engine, value, expected));
    end

    ring_listen = 1'b0;
    ring_reset(RING_RESET_CYCLES);
    repeat (20) @(posedge ring_clk);
    ring_received.delete();
    ring_listen = 1'b1;
    polls = 0;
    busy = 16'h0001;
    while (busy[0] !== 1'b0 && polls < 20) begin
      ring_read(engine_hop(engine), 8'h01, busy);
      polls++;
    end
    read_snapshot(engine, previous);
    note($sformatf("engine %0d snapshot after ring reset %024h", engine, previous));

    clk_enable = 1'b0;
    ring_write(engine_hop(engine), 8'h01, 16'h0001);
    ring_read(engine_hop(engine), 8'h01, busy);
    if (busy !== 16'h0001) begin
      fail($sformatf("SNAPSHOT reads %04h with the snapshot under way", busy));
    end
    read_snapshot(engine, value);
    if (value !== previous) begin
      fail($sformatf("engine %0d counters read %024h during a snapshot, previous snapshot %024h", engine, value, previous));
    end
    ring_read(engine_hop(engine), 8'h01, busy);
    if (busy !== 16'h0001) begin
      fail($sformatf("SNAPSHOT reads %04h with clk stopped", busy));
    end
    clk_enable = 1'b1;

    polls = 0;
    while (busy[0] !== 1'b0 && polls < 20) begin
      ring_read(engine_hop(engine), 8'h01, busy);
      polls++;
    end
    if (busy[0] !== 1'b0) begin
      fail($sformatf("engine %0d snapshot stays busy after clk restarts", engine));
    end
    read_snapshot(engine, value);
    if (value !== expected) begin
      fail($sformatf("engine %0d snapshot after clk restarts reads %024h, expected %024h", engine, value, expected));
    end
  endtask

  // SNAPSHOT WINDOW
  // The counters are copied at the third or fourth clk edge after the
  // engine's node takes the SNAPSHOT data word, so fragments taken from the
  // first clk edge after that ring edge must not show in the snapshot.
  localparam int WINDOW_SETTLE_CYCLES = 100;

  task automatic window_round(int engine, logic [95:0] expected);
    logic [95:0] value;
    fork
      ring_write(engine_hop(engine), 8'h01, 16'h0001);
      begin
        // the top node takes the data word at the first rising edge after
        // the second falling one, and each node after it one edge later
        @(negedge ring_clk);
        @(negedge ring_clk);
        repeat (engine_hop(engine) + 1) @(posedge ring_clk);
        feed_phase(200);
      end
    join
    snapshot_done(engine);
    read_snapshot(engine, value);
    if (value !== expected) begin
      fail($sformatf("engine %0d snapshot with fragments after its request: opaque %0d covered %0d merge %0d, expected %0d %0d %0d",
                     engine, value[31:0], value[63:32], value[95:64], expected[31:0], expected[63:32], expected[95:64]));
    end
    repeat (WINDOW_SETTLE_CYCLES) @(negedge clk);
  endtask

  // Two rounds an engine with an odd number of snapshots between them, so
  // one round moves the request toggle to 1 and the other back to 0.
  task automatic snapshot_window();
    logic [95:0] opening;
    logic [95:0] middle;
    logic [95:0] closing;
    for (int engine = 0; engine < 8; engine++) begin
      set_config(engine, 16'h0002);
    end
    start_case("snapshot_window");
    feed_phase(2000);
    repeat (WINDOW_SETTLE_CYCLES) @(negedge clk);
    for (int engine = 0; engine < 8; engine++) begin
      read_counters(engine, opening);
      window_round(engine, opening);
      read_counters(engine, middle);

      // one more snapshot to reverse the toggle
      ring_write(engine_hop(engine), 8'h01, 16'h0001);
      snapshot_done(engine);
      window_round(engine, middle);
      read_counters(engine, closing);
      for (int counter = 0; counter < 3; counter++) begin
        if (closing[32*counter +: 32] - opening[32*counter +: 32] !== counts[engine][32*counter +: 32]) begin
          fail($sformatf("engine %0d counter %0d rose by %0d over the snapshot window rounds, expected %0d", engine, counter,
                         closing[32*counter +: 32] - opening[32*counter +: 32], counts[engine][32*counter +: 32]));
        end
      end
    end
    feed_phase(2000);
    wait_drained(2 * 8 + 1, 5000);
  endtask

  task automatic test_resets_alone();
    logic [15:0] value;
    logic        unused;
    int          reset_engines [4];
    reset_engines = '{0, 2, 5, 7};
    l2_mode = 1;
    ready_share = 70;
    start_case("alone_a");

    fork
      feed_phase(20000);
      begin
        // ring reset with an access in flight, and one in its first cycle
        repeat (200) @(negedge clk);
        check_identifier();
        ring_send(ring_header(2'b10, 0, 8'h00), 16'h0000);
        ring_listen = 1'b0;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_received.delete();
        ring_listen = 1'b1;
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = ring_header(2'b10, 0, 8'h00);
        @(negedge ring_clk);
        ring_in_data = 16'h0000;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_collect(ring_header(2'b10, 0, 8'h00), value);
        if (value !== IDENTIFIER) begin
          fail($sformatf("ring read in the first cycle after ring reset gave %04h", value));
        end
        ring_read(engine_hop(7), 8'h00, value);
        if (value !== 16'h0000) begin
          fail($sformatf("engine 7 CONFIG after ring reset reads %04h", value));
        end
      end
      begin
        // TAP reset with TCK stopped in Shift-DR of BYPASS
        tap_power_reset();
        check_idcode();
        tap_shift_ir(4'b1111);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b1, unused);
        tap_reset_stopped();
        tap_step(1'b0, 1'b0, unused);
        check_idcode();
      end
    join
    feed_phase(2000);
    wait_drained(1, 20000);

    // core reset in mid-traffic; the beat waiting on the pins is the first
    // one that the new case expects to be taken
    ready_share = 100;
    foreach (reset_engines[index]) begin
      set_config(reset_engines[index], 16'h0002);
    end
    start_case("alone_b");
    check_rows = 1'b0;
    fork
      feed_phase(20000);
      begin
        repeat (400) @(negedge clk);
        fork
          core_reset(RESET_CYCLES);
          begin
            wait (core_in_reset == 1'b1);
            @(negedge clk);
            start_case("alone_c");
            check_rows = 1'b1;
            feed_request++;
          end
        join
        note($sformatf("%0d beats lost to the core reset", lost_count));
        check_identifier();
      end
    join
    feed_phase(2000);
    note($sformatf("first beat after the core reset taken %0d cycles after rst_n rose", first_after_release));
    wait_drained(1, 20000);
    foreach (reset_engines[index]) begin
      check_counters(reset_engines[index], counts[reset_engines[index]]);
    end
    l2_single_beat();
  endtask

  logic random_active;

  task automatic random_traffic(int cycles);
    check_rows = 1'b0;
    random_beats = 1'b1;
    random_active = 1'b1;
    l2_mode = 1;
    ready_share = 60;
    fork
      begin
        repeat (cycles) @(negedge clk);
        random_active = 1'b0;
      end
      while (random_active) begin
        if ($urandom_range(0, 1) == 0) begin
          ring_send(ring_header(2'b01, $urandom_range(1, 8), 8'($urandom_range(0, 1))), 16'($urandom_range(0, 3)));
        end else begin
          ring_send(ring_header(2'b10, $urandom_range(0, 9), 8'($urandom_range(0, 7))), 16'h0000);
        end
      end
      while (random_active) begin
        logic unused;
        tap_step(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), unused);
      end
    join
    random_beats = 1'b0;
  endtask

  task automatic resets_together();
    int   offset;
    logic unused;
    offset = $urandom_range(0, 4000);
    #(offset / 1000.0);
    ring_listen = 1'b0;
    fork
      core_reset(RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
      begin
        tck_enable = 1'b0;
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        tck_enable = 1'b1;
      end
    join
    wait (ring_in_valid == 1'b0);
    ring_received.delete();
    ring_listen = 1'b1;
    check_rows = 1'b1;
    ready_share = 100;
    judge = 1'b1;
    wait (core_in_reset == 1'b0);
  endtask

  task automatic check_after_reset();
    logic [15:0] value;
    logic        unused;
    check_identifier();
    tap_step(1'b0, 1'b0, unused);
    check_idcode();
    for (int engine = 0; engine < 8; engine++) begin
      ring_read(engine_hop(engine), 8'h00, value);
      if (value !== 16'h0000) begin
        fail($sformatf("engine %0d CONFIG reads %04h after reset", engine, value));
      end
    end
    start_case("all_engines");
    feed_phase(20000);
    feed_phase(2000);
    wait_drained(1, 20000);
  endtask

  task automatic test_resets_together();
    // power-up state, then every reset at its minimum length
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    ring_listen = 1'b0;
    repeat (30) @(negedge clk);
    resets_together();
    check_after_reset();
    for (int round = 0; round < 3; round++) begin
      random_traffic(3000);
      resets_together();
      check_after_reset();
    end
  endtask

  // A reset in every clk cycle of the CONFIG or snapshot crossing, of each
  // domain alone and of both, after two writes of the same value. The
  // engine's behaviour and the ring's read-back must then agree.
  int running_opaque;

  task automatic probe(int domain, real delay_ns, logic snapshot);
    logic [15:0] value;
    logic [95:0] counters;
    logic        core;
    logic        ring;
    core = (domain != 1);
    ring = (domain != 0);
    ring_write(engine_hop(5), 8'h00, 16'h0000);
    repeat (20) @(negedge clk);
    ring_write(engine_hop(5), 8'h00, 16'h0003);
    fork
      ring_send(ring_header(2'b01, engine_hop(5), 8'(snapshot)), 16'h0003);
      begin
        @(posedge ring_clk);
        #(delay_ns);
        fork
          if (core) core_reset(RESET_CYCLES);
          if (ring) begin
            ring_listen = 1'b0;
            ring_reset(RING_RESET_CYCLES);
          end
        join
      end
    join
    if (ring) begin
      repeat (20) @(posedge ring_clk);
      ring_received.delete();
      ring_listen = 1'b1;
    end else begin
      ring_collect(ring_header(2'b01, engine_hop(5), 8'(snapshot)), value);
    end
    if (core) begin
      running_opaque = 0;
    end
    wait (core_in_reset == 1'b0);
    ring_read(engine_hop(5), 8'h00, value);
    if (value !== 16'h0000 && value !== 16'h0003) begin
      fail($sformatf("CONFIG reads %04h", value));
    end
    start_case(value[0] ? "probe_le1" : "probe_le0");
    feed_phase(3000);
    wait_drained(0, 3000);
    lone_expected += phase_total[0] / TILE_SAMPLES;
    if (value[1]) begin
      running_opaque += int'(counts[5][31:0]);
    end
    read_counters(5, counters);
    if (int'(counters[31:0]) != running_opaque) begin
      fail($sformatf("domain %0d delay %0.3f snapshot %0b: discard_opaque %0d, expected %0d with CONFIG %04h",
                     domain, delay_ns, snapshot, counters[31:0], running_opaque, value));
    end
  endtask

  // A core reset in each clk cycle around the MBIST start crossing may
  // cancel the start, but leaves the engine working and able to test again
  task automatic bist_probe(int step);
    logic [519:0] unused;
    logic [519:0] status;
    tap_shift_ir(4'b0100);
    fork
      tap_shift_dr(8, {512'd0, 8'h01}, unused);
      begin
        // the start toggle moves at the thirteenth rising TCK edge
        repeat (12) @(posedge tck);
        #(40.0 + (step - 3) * period_ns);
        core_reset(RESET_CYCLES);
      end
    join
    // the start may survive the reset and run after it
    wait (core_in_reset == 1'b0);
    reads_open = 1'b0;
    engine_hold(8'h01, SWEEP_HOLD_CYCLES + BIST_HOLD_CYCLES);
    set_config(0, 16'h0002);
    start_case("probe_w0");
    feed_phase(6000);
    wait_drained(0, 6000);
    lone_expected += phase_total[0] / TILE_SAMPLES;
    check_counters(0, counts[0]);

    tap_shift_dr(8, {512'd0, 8'h01}, unused);
    reads_bist(8'h01);
    engine_hold(8'h01, BIST_HOLD_CYCLES);
    #4000.0;
    tap_shift_ir(4'b0101);
    tap_shift_dr(72, '0, status);
    if (status[7:0] !== 8'h01 || status[71:8] !== 64'd0) begin
      fail($sformatf("reset %0d cycles into the MBIST start: then MBIST done %b result %016h",
                     step - 3, status[7:0], status[71:8]));
    end
  endtask

  task automatic test_reset_transfer();
    running_opaque = 0;
    lone_watch = 1'b1;
    for (int domain = 0; domain < 3; domain++) begin
      for (int step = 0; step < 18; step++) begin
        probe(domain, 34.0 + step * period_ns, 1'b0);
      end
    end
    for (int domain = 0; domain < 3; domain++) begin
      for (int step = 0; step < 20; step++) begin
        probe(domain, 40.0 + step * period_ns, 1'b1);
      end
    end
    tap_power_reset();
    for (int step = 0; step < 9; step++) begin
      bist_probe(step);
    end
    lone_close("in the reset probes");
  endtask

  // MBIST
  localparam int MARCH_CYCLES = 6 * 128;   // six March C- elements over 128 rows
  localparam int QUEUE_BEATS = 4;          // paired beats that fill a stalled engine's queue
  localparam logic [7:0] RERUN_MASK = 8'h05;  // engines with stuck bits in the fault run

  // Engines in done_before have finished a run, so the read soon after the
  // start also covers their results, up to the last of them.
  task automatic mbist(logic [7:0] mask, logic [7:0] done_before, output logic [519:0] status);
    logic [519:0] unused;
    int polls;
    int length;
    tap_shift_ir(4'b0100);
    tap_shift_dr(8, {512'd0, mask}, unused);
    reads_bist(mask);
    engine_hold(mask, BIST_HOLD_CYCLES);

    // A run takes longer than the instruction shift and the capture, so no
    // started engine is done yet and its 64 bits read 0.
    length = 8;
    for (int engine = 0; engine < 8; engine++) begin
      if (mask[engine] && done_before[engine]) begin
        length = 8 + 64 * (engine + 1);
      end
    end
    tap_shift_ir(4'b0101);
    tap_shift_dr(length, '0, status);
    if ((status[7:0] & mask) !== 8'h00) begin
      fail($sformatf("MBIST done bits %b soon after a start with mask %b", status[7:0], mask));
    end
    for (int engine = 0; engine < 8; engine++) begin
      if (mask[engine] && status[8 + 64*engine +: 64] !== 64'd0) begin
        fail($sformatf("engine %0d MBIST result %016h soon after a start, expected 0 until done", engine,
                       status[8 + 64*engine +: 64]));
      end
    end
    #5000.0;
    polls = 0;
    status = '0;
    while ((status[7:0] & mask) !== mask && polls < 4) begin
      tap_shift_dr(520, '0, status);
      polls++;
    end
  endtask

  function automatic int digit_after(string text, string key);
    for (int index = 0; index + key.len() < text.len(); index++) begin
      if (text.substr(index, index + key.len() - 1) == key) begin
        return int'(text.getc(index + key.len())) - 48;
      end
    end
    return -1;
  endfunction

  // FAULTS
  // engine, macro and the text after the first colon of a fault argument
  task automatic fault_place(string text, output int engine, output int macro, output string rest);
    int column;
    int row;
    int separator;
    column = (digit_after(text, "u_engine_e") >= 0) ? 4 : 0;
    row = (column == 4) ? digit_after(text, "u_engine_e") : digit_after(text, "u_engine_w");
    engine = (row < 0) ? -1 : column + row;
    macro = 4 * digit_after(text, "u_bank") + digit_after(text, "u_word");
    separator = 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text.getc(index) == ":" && separator == 0) begin
        separator = index;
      end
    end
    rest = text.substr(separator + 1, text.len() - 1);
    if (engine < 0 || macro < 0 || separator == 0) begin
      fail($sformatf("cannot read fault %s", text));
    end
  endtask

  int stuck_total;
  int stuck_engine [3];
  int stuck_macro [3];
  int stuck_address [3];
  int stuck_bit [3];
  int stuck_value [3];
  int couple_engine;
  int couple_macro;
  int couple_aggressor;
  int couple_victim;
  int couple_bit;

  task automatic read_faults();
    string names [3];
    string text;
    string rest;
    names = '{"sram_fault=%s", "sram_fault2=%s", "sram_fault3=%s"};
    stuck_total = 0;
    foreach (names[index]) begin
      if ($value$plusargs(names[index], text)) begin
        fault_place(text, stuck_engine[stuck_total], stuck_macro[stuck_total], rest);
        void'($sscanf(rest, "%h:%d:%d", stuck_address[stuck_total], stuck_bit[stuck_total], stuck_value[stuck_total]));
        note($sformatf("bit %0d stuck at %0d in engine %0d macro %0d at %02h", stuck_bit[stuck_total],
                       stuck_value[stuck_total], stuck_engine[stuck_total], stuck_macro[stuck_total], stuck_address[stuck_total]));
        stuck_total++;
      end
    end
    couple_engine = -1;
    couple_macro = -1;
    if ($value$plusargs("sram_couple=%s", text)) begin
      fault_place(text, couple_engine, couple_macro, rest);
      void'($sscanf(rest, "%h:%h:%d", couple_aggressor, couple_victim, couple_bit));
      note($sformatf("a 1 written to bit %0d at %02h sets it at %02h in engine %0d macro %0d", couple_bit,
                     couple_aggressor, couple_victim, couple_engine, couple_macro));
    end
  endtask

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  // Returns the first failing address, or -1.
  function automatic int march_first_fail(int engine, int macro);
    logic [63:0] memory [128];
    logic [63:0] word;
    int          address;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 128; step++) begin
        address = (element == 3 || element == 4) ? 127 - step : step;
        if (element != 0) begin
          word = memory[address];
          for (int fault = 0; fault < stuck_total; fault++) begin
            if (stuck_engine[fault] == engine && stuck_macro[fault] == macro && stuck_address[fault] == address) begin
              word[stuck_bit[fault]] = 1'(stuck_value[fault]);
            end
          end
          if (word !== {64{element == 2 || element == 4}}) begin
            return address;
          end
        end
        if (element != 5) begin
          memory[address] = {64{element == 1 || element == 3}};
          if (couple_engine == engine && couple_macro == macro && couple_aggressor == address && (element == 1 || element == 3)) begin
            memory[couple_victim][couple_bit] = 1'b1;
          end
        end
      end
    end
    return -1;
  endfunction

  // an engine's 64 MBIST_STATUS bits after a run
  function automatic logic [63:0] march_result(int engine);
    logic [63:0] result;
    result = '0;
    for (int macro = 0; macro < 8; macro++) begin
      int address;
      address = march_first_fail(engine, macro);
      if (address >= 0) begin
        result[macro] = 1'b1;
        result[8 + 7*macro +: 7] = 7'(address);
      end
    end
    return result;
  endfunction

  // ENGINE BIST ALONE
  // Each engine alone runs BIST while five paired beats for it wait. Its
  // queue takes exactly four, and it takes quads again only after the six
  // March elements and the clear sweep.
  task automatic bist_alone(int engine);
    logic [519:0] unused;
    realtime      update_time;
    int           start_cycle;
    int           taken_before;
    int           waited;
    tap_shift_dr(8, {512'd0, 8'(1 << engine)}, unused);
    reads_bist(8'(1 << engine));
    engine_hold(8'(1 << engine), BIST_HOLD_CYCLES);
    // Update-DR came at most one TCK period before the return
    update_time = $realtime - 40.0;
    start_cycle = cycle - int'(($realtime - update_time) / period_ns) - 1;

    // quads that reach the engine ahead of its start would hold the start back
    repeat (40) @(negedge clk);
    taken_before = taken_count;
    fork
      feed_phase(5000);
      begin
        waited = 0;
        while (taken_count - taken_before < QUEUE_BEATS && waited < 40) begin
          @(negedge clk);
          waited++;
        end
        if (taken_count - taken_before < QUEUE_BEATS) begin
          fail($sformatf("engine %0d in BIST: %0d beats taken, expected %0d", engine, taken_count - taken_before, QUEUE_BEATS));
        end
        repeat (20) @(negedge clk);
        if (taken_count - taken_before != QUEUE_BEATS) begin
          fail($sformatf("engine %0d in BIST: %0d beats taken, expected %0d", engine, taken_count - taken_before, QUEUE_BEATS));
        end
        waited = 0;
        while (rast_ready !== 1'b1 && waited < 5000) begin
          @(negedge clk);
          waited++;
        end
        note($sformatf("engine %0d takes quads %0d cycles after its BIST start", engine, cycle - start_cycle));
        if (cycle - start_cycle < MARCH_CYCLES + SWEEP_CYCLES) begin
          fail($sformatf("engine %0d takes quads %0d cycles after its BIST start, below %0d", engine,
                         cycle - start_cycle, MARCH_CYCLES + SWEEP_CYCLES));
        end
      end
    join
  endtask

  task automatic test_mbist();
    logic [519:0] status;
    logic [519:0] unused;
    read_faults();

    tap_power_reset();
    check_idcode();
    check_bypass(4'b1111);
    check_bypass(4'b0010);

    // nothing is done before the first run
    tap_shift_ir(4'b0101);
    tap_shift_dr(520, '0, status);
    if (status !== '0) begin
      fail($sformatf("MBIST status before any run: done %b, results not zero: %0b", status[7:0], |status[519:8]));
    end

    if (stuck_total == 0 && couple_engine < 0) begin
      // one engine at a time, with its queue filled meanwhile
      start_case("bist_queue");
      tap_shift_ir(4'b0100);
      for (int engine = 0; engine < 8; engine++) begin
        bist_alone(engine);
      end
      feed_phase(2000);
      wait_drained(8, 20000);

      // a core reset in mid-run drops the run
      tap_shift_ir(4'b0100);
      tap_shift_dr(8, {512'd0, 8'hFF}, unused);
      repeat (300) @(negedge clk);
      core_reset(RESET_CYCLES);
      wait (core_in_reset == 1'b0);
      tap_shift_ir(4'b0101);
      tap_shift_dr(520, '0, status);
      if (status !== '0) begin
        fail($sformatf("MBIST status after a core reset in mid-run: done %b, results not zero: %0b", status[7:0], |status[519:8]));
      end
    end

    mbist(8'hFF, 8'h00, status);
    if (status[7:0] !== 8'hFF) begin
      fail($sformatf("MBIST done bits %b", status[7:0]));
    end
    for (int engine = 0; engine < 8; engine++) begin
      logic [63:0] result;
      logic [63:0] expected;
      result = status[8 + 64*engine +: 64];
      expected = march_result(engine);
      if (result !== expected) begin
        fail($sformatf("engine %0d MBIST result %016h, expected %016h", engine, result, expected));
      end else begin
        note($sformatf("engine %0d MBIST result %016h", engine, result));
      end
    end

    // second start without a core reset between
    mbist(RERUN_MASK, 8'hFF, status);
    if (status[7:0] !== 8'hFF) begin
      fail($sformatf("MBIST done bits %b after a second run of %b without a core reset", status[7:0], RERUN_MASK));
    end
    status_check(status, 8'hFF, "after a second run without a core reset");
    check_identifier();

    // traffic after the clear sweep; a faulty engine may store a wrong bit
    if (stuck_total == 0 && couple_engine < 0) begin
      start_case("all_engines");
      feed_phase(20000);
      feed_phase(2000);
      wait_drained(1, 20000);
    end
  endtask

  // MBIST STATUS THROUGH A CORE RESET
  // A core reset is timed so that the engine clears within the two TCK
  // periods before an MBIST_STATUS capture, while the done synchronizer still
  // shows the finished run. Every engine must read done 1 with that run's
  // results, or done 0 with 0.
  localparam real TCK_PERIOD_NS = 40.006;
  localparam int  RUN_WAIT_CYCLES = 1100;   // a run and its clear sweep, with margin

  int clears_last_period;                   // engine clear between the two TCK edges before the capture
  int clears_period_before;                 // one TCK period earlier

  function automatic void status_check(logic [519:0] status, logic [7:0] mask, string place);
    if ($isunknown(status[7:0]) || (status[7:0] & ~mask) != 8'h00) begin
      fail($sformatf("MBIST done bits %b %s, started %b", status[7:0], place, mask));
    end
    for (int engine = 0; engine < 8; engine++) begin
      logic [63:0] result;
      logic [63:0] expected;
      result = status[8 + 64*engine +: 64];
      expected = (status[engine] === 1'b1) ? march_result(engine) : 64'd0;
      if (result !== expected) begin
        fail($sformatf("engine %0d MBIST done %b with result %016h %s, expected %016h", engine, status[engine],
                       result, place, expected));
      end
    end
  endfunction

  task automatic capture_in_reset(logic [7:0] mask, real lead_ns);
    logic [519:0] unused;
    logic [519:0] status;
    realtime      fall_time;
    realtime      clear_time;
    realtime      capture_time;
    real          clear_lead_ns;
    string        place;

    // a finished run, MBIST_STATUS selected and the TAP in Run-Test/Idle
    tap_shift_ir(4'b0100);
    tap_shift_dr(8, {512'd0, mask}, unused);
    reads_bist(mask);
    engine_hold(mask, BIST_HOLD_CYCLES);
    repeat (RUN_WAIT_CYCLES) @(negedge clk);
    tap_shift_ir(4'b0101);

    // Capture-DR acts at the third rising TCK edge of the scan. The engines
    // clear at the fourth clk edge after rst_n falls, and core_reset lets
    // rst_n fall up to one clk period after it is called.
    @(posedge tck);
    fork
      tap_shift_dr(520, '0, status);
      begin
        #(3 * TCK_PERIOD_NS - lead_ns - period_ns / 2.0);
        core_reset(RESET_CYCLES + $urandom_range(0, 3));
      end
      begin
        @(negedge rst_n);
        fall_time = $realtime;
        repeat (4) @(posedge clk);
        clear_time = $realtime;
      end
      begin
        repeat (3) @(posedge tck);
        capture_time = $realtime;
      end
    join

    clear_lead_ns = capture_time - clear_time;
    if (clear_lead_ns > 0.0 && clear_lead_ns < TCK_PERIOD_NS) begin
      clears_last_period++;
    end else if (clear_lead_ns > TCK_PERIOD_NS && clear_lead_ns < 2 * TCK_PERIOD_NS) begin
      clears_period_before++;
    end
    place = $sformatf("with rst_n falling %0.3f ns and the engines clearing %0.3f ns before Capture-DR",
                      capture_time - fall_time, clear_lead_ns);
    note($sformatf("MBIST done %b %s", status[7:0], place));
    status_check(status, mask, place);
    wait (core_in_reset == 1'b0);
  endtask

  task automatic test_mbist_reset_capture();
    logic [519:0] status;
    logic [7:0]   mask;
    real          leads [9];
    read_faults();
    if (stuck_total == 0) begin
      fail("mbist_reset_capture needs a stuck bit (+sram_fault)");
      return;
    end
    mask = 8'h00;
    for (int fault = 0; fault < stuck_total; fault++) begin
      mask |= 8'(1 << stuck_engine[fault]);
    end
    tap_power_reset();

    // whole read after a run
    mbist(mask, 8'h00, status);
    if (status[7:0] !== mask) begin
      fail($sformatf("MBIST done bits %b after a run with mask %b", status[7:0], mask));
    end
    status_check(status, mask, "after a run");

    // rst_n fall swept over the two TCK periods before the capture
    leads = '{2.0, 12.0, 22.0, 34.0, 46.0, 58.0, 70.0, 82.0, 96.0};
    clears_last_period = 0;
    clears_period_before = 0;
    foreach (leads[index]) begin
      capture_in_reset(mask, leads[index]);
    end
    if (clears_last_period == 0 || clears_period_before == 0) begin
      fail($sformatf("%0d engine clears in the last TCK period before Capture-DR and %0d in the one before, expected at least one in each",
                     clears_last_period, clears_period_before));
    end
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog at %0.1f us", limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // MAIN
  string test;

  initial begin
    errors = 0;
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    first_after_release = 0;
    core_in_reset = 1'b0;
    was_in_reset = 1'b0;
    beat_lost = 1'b0;
    reads_open = 1'b0;
    reads_checked = 0;
    macros_placed = 1'b0;
    for (int engine = 0; engine < 8; engine++) begin
      watches[engine].delete();
      engine_free[engine] = 0;
      tile_ends_open[engine] = 0;
      slots_waiting[engine] = 0;
    end
    for (int edges = 0; edges < 16; edges++) begin
      samples_at[edges] = 0;
    end
    quads_covered = 0;
    quads_watched = 0;
    quads_written = 0;
    samples_dropped = 0;
    sram_access::watching = 1'b1;
    feed_index = 0;
    feed_request = 0;
    feed_served = 0;
    gap_left = 0;
    presenting = 1'b0;
    random_beats = 1'b0;
    measure = 1'b0;
    taken_count = 0;
    lost_count = 0;
    last_taken_cycle = 0;
    drained = 0;
    unexpected = 0;
    check_rows = 1'b1;
    ready_share = 100;
    watch_first_valid = 1'b0;
    first_valid_cycle = 0;
    lone_watch = 1'b0;
    lone_engine = -1;
    lone_checked = 0;
    lone_expected = 0;
    judge = 1'b0;
    held_valid = 1'b0;
    l2_mode = 0;
    l2_known = 0;
    l2_beats = 0;
    l2_single = 1'b0;
    ring_listen = 1'b0;
    ring_reset_seen = 1'b0;
    tck_enable = 1'b1;
    rast_valid = 1'b0;
    rast_data = '0;
    shd_ready = 1'b1;
    l2w_in_valid = 1'b0;
    l2e_in_valid = 1'b0;
    l2w_in_data = '0;
    l2e_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    row_total = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_total[phase] = 0;
    end

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    note($sformatf("test %s, clk period %0.3f ns", test, period_ns));
    lanes = 2;
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes == 1) begin
      note("engines with one lane");
    end else if (lanes != 2) begin
      fail($sformatf("+lanes=%0d, expected 1 or 2", lanes));
    end

    if (test == "resets_together") begin
      test_resets_together();
    end else begin
      power_up();
      case (test)
        "workload":       test_workload();
        "round_robin":    test_throughput("round_robin", 0, 1, 2, 3);
        "paired_beats":   test_throughput("paired_beats", 4, 5, 6, 7);
        "row_runs":       test_throughput("row_runs", 1, 6, 3, 4);
        "slot_runs":      test_throughput("slot_runs", 2, 5, 0, 7);
        "distance":       test_distance();
        "resets_alone":   test_resets_alone();
        "reset_transfer": test_reset_transfer();
        "mbist":          test_mbist();
        "mbist_reset_capture": test_mbist_reset_capture();
        default:          fail($sformatf("unknown test %s", test));
      endcase
    end

    repeat (20) @(negedge clk);
    reads_check("by the end of the test");
    note($sformatf("macro reads equal the needed reads in each of %0d windows", reads_checked));
    writes_report();
    if (unexpected != 0) begin
      fail($sformatf("%0d unexpected samples", unexpected));
    end
    note($sformatf("%0d cycles, %0d beats taken, %0d samples drained", cycle, taken_count, drained));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
