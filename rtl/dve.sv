// Deferred visibility engine top: input spine, quad queues, drain tree, ring and test access.
module dve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [351:0] rast_data,
  output logic         shd_valid,
  input  logic         shd_ready,
  output logic [255:0] shd_data,
  output logic [2:0]   shd_engine,
  output logic [7:0]   shd_tile_x,
  output logic [7:0]   shd_tile_y,
  output logic [7:0]   shd_sample,
  output logic         shd_last,
  input  logic         l2w_in_valid,
  input  logic [271:0] l2w_in_data,
  output logic         l2w_out_valid,
  output logic [271:0] l2w_out_data,
  input  logic         l2e_in_valid,
  input  logic [271:0] l2e_in_data,
  output logic         l2e_out_valid,
  output logic [271:0] l2e_out_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [44:0]  scan_in,
  output logic [44:0]  scan_out
);

  localparam int ENGINES = 8;
  localparam int SLOT = 176;
  localparam int STORED = 156;
  localparam int SLOT_QUEUE_DEPTH = 4;
  localparam int UNSEEN_SLOT = 1;
  localparam int SLOT_COUNT = $clog2(SLOT_QUEUE_DEPTH + 1);

  // CORE RESET
  logic core_rst_n;

  dve_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // INPUT REGISTER
  logic               ready_register;
  logic               beat_taken;
  logic               input_valid;
  logic               input_clock;
  logic [2*SLOT-1:0]  input_data;

  assign rast_ready = ready_register && core_rst_n;
  assign beat_taken = rast_valid && rast_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= beat_taken;
    end
  end

  dve_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (beat_taken),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= rast_data;
  end

  // SLOT STEERING
  // A tile end carries no samples, so its tile coordinates travel in the
  // sample 0 bits and the engine reads them from both places.
  logic [1:0]        slot_valid;
  logic [2:0]        slot_engine [2];
  logic [STORED-1:0] slot_stored [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [SLOT-1:0] fields;

    assign fields = input_data[SLOT*slot +: SLOT];
    assign slot_valid[slot] = input_valid && fields[175];
    assign slot_engine[slot] = fields[173:171];
    assign slot_stored[slot][155] = fields[174];
    assign slot_stored[slot][154:16] = fields[154:16];
    assign slot_stored[slot][15:0] = fields[174] ? fields[170:155] : fields[15:0];
  end

  // QUAD QUEUES
  logic [ENGINES-1:0]         quad_valid;
  logic [ENGINES-1:0]         quad_ready;
  logic [SLOT-1:0]            quad_data [ENGINES];
  logic [1:0]                 slot_write [ENGINES];
  logic [1:0]                 slot_pop [ENGINES];
  logic [1:0][SLOT_COUNT-1:0] slot_entries [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_queue
    logic [STORED-1:0] head;

    assign slot_write[engine][0] = slot_valid[0] && (slot_engine[0] == 3'(engine));
    assign slot_write[engine][1] = slot_valid[1] && (slot_engine[1] == 3'(engine));

    dve_quad_queue #(
      .WIDTH (STORED),
      .DEPTH (SLOT_QUEUE_DEPTH)
    ) u_queue (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .slot0_write   (slot_write[engine][0]),
      .slot0_data    (slot_stored[0]),
      .slot1_write   (slot_write[engine][1]),
      .slot1_data    (slot_stored[1]),
      .quad_valid    (quad_valid[engine]),
      .quad_ready    (quad_ready[engine]),
      .quad_data     (head),
      .slot_pop      (slot_pop[engine]),
      .slot0_entries (slot_entries[engine][0]),
      .slot1_entries (slot_entries[engine][1])
    );

    assign quad_data[engine] = {1'b1, head[155], 3'(engine), head[15:0], head[154:0]};
  end

  // RASTERIZER READY
  // Each sub-queue keeps room for its slot of the beat on the pins and for
  // one more slot not yet seen, because the ready is a register.
  logic [2*ENGINES-1:0] slot_room;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_room
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic [SLOT_COUNT-1:0] committed;
      logic                  pin_slot;
      logic                  fits_none;
      logic                  fits_one;

      assign committed = slot_entries[engine][slot] - SLOT_COUNT'(slot_pop[engine][slot]) + SLOT_COUNT'(slot_write[engine][slot]);
      assign pin_slot = beat_taken && rast_data[SLOT*slot + 175] && (rast_data[SLOT*slot + 171 +: 3] == 3'(engine));
      assign fits_none = committed <= SLOT_COUNT'(SLOT_QUEUE_DEPTH - UNSEEN_SLOT);
      assign fits_one = committed <= SLOT_COUNT'(SLOT_QUEUE_DEPTH - UNSEEN_SLOT - 1);
      assign slot_room[2*engine + slot] = pin_slot ? fits_one : fits_none;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= &slot_room;
    end
  end

  // ENGINE LINKS
  logic [ENGINES-1:0] drain_valid;
  logic [ENGINES-1:0] drain_ready;
  logic [255:0]       drain_data [ENGINES];
  logic [7:0]         drain_tile_x [ENGINES];
  logic [7:0]         drain_tile_y [ENGINES];
  logic [7:0]         drain_sample [ENGINES];
  logic [ENGINES-1:0] drain_last;
  logic [4:0]         l2w_valid;
  logic [271:0]       l2w_data [5];
  logic [4:0]         l2e_valid;
  logic [271:0]       l2e_data [5];
  logic [8:0]         ring_valid;
  logic [15:0]        ring_data [9];
  logic [ENGINES-1:0] bist_start;
  logic [ENGINES-1:0] bist_done;
  logic [7:0]         bist_fail [ENGINES];
  logic [55:0]        bist_fail_addr [ENGINES];

  // L2 COLUMNS
  assign l2w_valid[0] = l2w_in_valid;
  assign l2w_data[0] = l2w_in_data;
  assign l2w_out_valid = l2w_valid[4];
  assign l2w_out_data = l2w_data[4];
  assign l2e_valid[0] = l2e_in_valid;
  assign l2e_data[0] = l2e_in_data;
  assign l2e_out_valid = l2e_valid[4];
  assign l2e_out_data = l2e_data[4];

  // RING
  // The top node comes first, then w0 to w3 and e3 to e0
  dve_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0])
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data = ring_data[8];

  // SCAN
  // Chains are stitched after synthesis, so the top's own chains are tied off
  assign scan_out[44:32] = 13'd0;

  // ENGINES
  dve_engine u_engine_w0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[0]),
    .quad_ready     (quad_ready[0]),
    .quad_data      (quad_data[0]),
    .drain_valid    (drain_valid[0]),
    .drain_ready    (drain_ready[0]),
    .drain_data     (drain_data[0]),
    .drain_tile_x   (drain_tile_x[0]),
    .drain_tile_y   (drain_tile_y[0]),
    .drain_sample   (drain_sample[0]),
    .drain_last     (drain_last[0]),
    .l2_in_valid    (l2w_valid[0]),
    .l2_in_data     (l2w_data[0]),
    .l2_out_valid   (l2w_valid[1]),
    .l2_out_data    (l2w_data[1]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .bist_start     (bist_start[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  dve_engine u_engine_w1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[1]),
    .quad_ready     (quad_ready[1]),
    .quad_data      (quad_data[1]),
    .drain_valid    (drain_valid[1]),
    .drain_ready    (drain_ready[1]),
    .drain_data     (drain_data[1]),
    .drain_tile_x   (drain_tile_x[1]),
    .drain_tile_y   (drain_tile_y[1]),
    .drain_sample   (drain_sample[1]),
    .drain_last     (drain_last[1]),
    .l2_in_valid    (l2w_valid[1]),
    .l2_in_data     (l2w_data[1]),
    .l2_out_valid   (l2w_valid[2]),
    .l2_out_data    (l2w_data[2]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .bist_start     (bist_start[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  dve_engine u_engine_w2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[2]),
    .quad_ready     (quad_ready[2]),
    .quad_data      (quad_data[2]),
    .drain_valid    (drain_valid[2]),
    .drain_ready    (drain_ready[2]),
    .drain_data     (drain_data[2]),
    .drain_tile_x   (drain_tile_x[2]),
    .drain_tile_y   (drain_tile_y[2]),
    .drain_sample   (drain_sample[2]),
    .drain_last     (drain_last[2]),
    .l2_in_valid    (l2w_valid[2]),
    .l2_in_data     (l2w_data[2]),
    .l2_out_valid   (l2w_valid[3]),
    .l2_out_data    (l2w_data[3]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .bist_start     (bist_start[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .bist_fail_addr (bist_fail_addr[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  dve_engine u_engine_w3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[3]),
    .quad_ready     (quad_ready[3]),
    .quad_data      (quad_data[3]),
    .drain_valid    (drain_valid[3]),
    .drain_ready    (drain_ready[3]),
    .drain_data     (drain_data[3]),
    .drain_tile_x   (drain_tile_x[3]),
    .drain_tile_y   (drain_tile_y[3]),
    .drain_sample   (drain_sample[3]),
    .drain_last     (drain_last[3]),
    .l2_in_valid    (l2w_valid[3]),
    .l2_in_data     (l2w_data[3]),
    .l2_out_valid   (l2w_valid[4]),
    .l2_out_data    (l2w_data[4]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .bist_start     (bist_start[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .bist_fail_addr (bist_fail_addr[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  dve_engine u_engine_e0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[4]),
    .quad_ready     (quad_ready[4]),
    .quad_data      (quad_data[4]),
    .drain_valid    (drain_valid[4]),
    .drain_ready    (drain_ready[4]),
    .drain_data     (drain_data[4]),
    .drain_tile_x   (drain_tile_x[4]),
    .drain_tile_y   (drain_tile_y[4]),
    .drain_sample   (drain_sample[4]),
    .drain_last     (drain_last[4]),
    .l2_in_valid    (l2e_valid[0]),
    .l2_in_data     (l2e_data[0]),
    .l2_out_valid   (l2e_valid[1]),
    .l2_out_data    (l2e_data[1]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .bist_start     (bist_start[4]),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[4]),
    .bist_fail_addr (bist_fail_addr[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  dve_engine u_engine_e1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[5]),
    .quad_ready     (quad_ready[5]),
    .quad_data      (quad_data[5]),
    .drain_valid    (drain_valid[5]),
    .drain_ready    (drain_ready[5]),
    .drain_data     (drain_data[5]),
    .drain_tile_x   (drain_tile_x[5]),
    .drain_tile_y   (drain_tile_y[5]),
    .drain_sample   (drain_sample[5]),
    .drain_last     (drain_last[5]),
    .l2_in_valid    (l2e_valid[1]),
    .l2_in_data     (l2e_data[1]),
    .l2_out_valid   (l2e_valid[2]),
    .l2_out_data    (l2e_data[2]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .bist_start     (bist_start[5]),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[5]),
    .bist_fail_addr (bist_fail_addr[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  dve_engine u_engine_e2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[6]),
    .quad_ready     (quad_ready[6]),
    .quad_data      (quad_data[6]),
    .drain_valid    (drain_valid[6]),
    .drain_ready    (drain_ready[6]),
    .drain_data     (drain_data[6]),
    .drain_tile_x   (drain_tile_x[6]),
    .drain_tile_y   (drain_tile_y[6]),
    .drain_sample   (drain_sample[6]),
    .drain_last     (drain_last[6]),
    .l2_in_valid    (l2e_valid[2]),
    .l2_in_data     (l2e_data[2]),
    .l2_out_valid   (l2e_valid[3]),
    .l2_out_data    (l2e_data[3]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .bist_start     (bist_start[6]),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[6]),
    .bist_fail_addr (bist_fail_addr[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  dve_engine u_engine_e3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid[7]),
    .quad_ready     (quad_ready[7]),
    .quad_data      (quad_data[7]),
    .drain_valid    (drain_valid[7]),
    .drain_ready    (drain_ready[7]),
    .drain_data     (drain_data[7]),
    .drain_tile_x   (drain_tile_x[7]),
    .drain_tile_y   (drain_tile_y[7]),
    .drain_sample   (drain_sample[7]),
    .drain_last     (drain_last[7]),
    .l2_in_valid    (l2e_valid[3]),
    .l2_in_data     (l2e_data[3]),
    .l2_out_valid   (l2e_valid[4]),
    .l2_out_data    (l2e_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .bist_start     (bist_start[7]),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[7]),
    .bist_fail_addr (bist_fail_addr[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // DRAIN TREE
  // Each level appends the input it served, so the final word ends in
  // {east, row bit 0, row bit 1} and names the engine.
  localparam int PAYLOAD = 281;

  logic [PAYLOAD-1:0] drain_payload [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_payload
    assign drain_payload[engine] = {drain_data[engine], drain_tile_x[engine], drain_tile_y[engine], drain_sample[engine], drain_last[engine]};
  end

  logic [3:0]         row_valid;
  logic [3:0]         row_ready;
  logic [PAYLOAD:0]   row_data [4];

  // The row nodes feed registered readies of the next level, so they need
  // no skid; their readies reach the engines through two gates.
  for (genvar row = 0; row < 4; row++) begin : g_drain_row
    dve_drain_merge #(
      .WIDTH            (PAYLOAD),
      .REGISTERED_READY (1'b0)
    ) u_merge (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .first_valid  (drain_valid[row]),
      .first_ready  (drain_ready[row]),
      .first_data   (drain_payload[row]),
      .second_valid (drain_valid[4 + row]),
      .second_ready (drain_ready[4 + row]),
      .second_data  (drain_payload[4 + row]),
      .out_valid    (row_valid[row]),
      .out_ready    (row_ready[row]),
      .out_data     (row_data[row])
    );
  end

  logic [1:0]         half_valid;
  logic [1:0]         half_ready;
  logic [PAYLOAD+1:0] half_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_drain_half
    dve_drain_merge #(
      .WIDTH (PAYLOAD + 1)
    ) u_merge (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .first_valid  (row_valid[2*half]),
      .first_ready  (row_ready[2*half]),
      .first_data   (row_data[2*half]),
      .second_valid (row_valid[2*half + 1]),
      .second_ready (row_ready[2*half + 1]),
      .second_data  (row_data[2*half + 1]),
      .out_valid    (half_valid[half]),
      .out_ready    (half_ready[half]),
      .out_data     (half_data[half])
    );
  end

  logic               final_valid;
  logic [PAYLOAD+2:0] final_data;

  // The final node has no skid either, so shd_ready reaches the half nodes'
  // skid logic through two gates within its port budget.
  dve_drain_merge #(
    .WIDTH            (PAYLOAD + 2),
    .REGISTERED_READY (1'b0)
  ) u_drain_final (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .first_valid  (half_valid[0]),
    .first_ready  (half_ready[0]),
    .first_data   (half_data[0]),
    .second_valid (half_valid[1]),
    .second_ready (half_ready[1]),
    .second_data  (half_data[1]),
    .out_valid    (final_valid),
    .out_ready    (shd_ready),
    .out_data     (final_data)
  );

  // SHADER LAUNCH
  assign shd_valid = final_valid && core_rst_n;
  assign shd_data = final_data[283:28];
  assign shd_tile_x = final_data[27:20];
  assign shd_tile_y = final_data[19:12];
  assign shd_sample = final_data[11:4];
  assign shd_last = final_data[3] && shd_valid;
  assign shd_engine = {final_data[2], final_data[0], final_data[1]};

  // MEMORY BIST
  logic [7:0]   mbist_mask;
  logic         mbist_start_toggle;
  logic [7:0]   mbist_done;
  logic [511:0] mbist_result;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_result
    assign mbist_result[64*engine +: 64] = {bist_fail_addr[engine], bist_fail[engine]};
  end

  dve_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tap_tms),
    .tdi                (tap_tdi),
    .tdo                (tap_tdo),
    .tdo_enable         (tap_tdo_en),
    .mbist_mask         (mbist_mask),
    .mbist_start_toggle (mbist_start_toggle),
    .mbist_done         (mbist_done),
    .mbist_result       (mbist_result)
  );

  dve_bist_control u_bist_control (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .tck                (tck),
    .mbist_mask         (mbist_mask),
    .mbist_start_toggle (mbist_start_toggle),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .mbist_done         (mbist_done)
  );

endmodule
