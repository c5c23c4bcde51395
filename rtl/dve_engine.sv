// Visibility engine for one 16x16-sample tile.
module dve_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [175:0] quad_data,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [7:0]   drain_tile_x,
  output logic [7:0]   drain_tile_y,
  output logic [7:0]   drain_sample,
  output logic         drain_last,
  input  logic         l2_in_valid,
  input  logic [271:0] l2_in_data,
  output logic         l2_out_valid,
  output logic [271:0] l2_out_data,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,
  output logic [55:0]  bist_fail_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis.
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = 4'd0;

  // CORE RESET
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // L2 STAGE
  eng_l2_stage u_l2_stage (
    .clk          (clk),
    .scan_en      (scan_en),
    .l2_in_valid  (l2_in_valid),
    .l2_in_data   (l2_in_data),
    .l2_out_valid (l2_out_valid),
    .l2_out_data  (l2_out_data)
  );

  // RING AND COUNTERS
  logic              depth_less_equal;
  logic              counters_enable;
  logic              snapshot_request_toggle;
  logic              snapshot_ack_toggle;
  logic [95:0]       snapshot_data;
  logic [LANES-1:0]  count_discard_opaque;
  logic [LANES-1:0]  count_discard_covered;
  logic [LANES-1:0]  count_merge;

  eng_ring_node u_ring_node (
    .ring_clk                (ring_clk),
    .ring_rst_n              (ring_rst_n),
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .depth_less_equal        (depth_less_equal),
    .counters_enable         (counters_enable),
    .snapshot_request_toggle (snapshot_request_toggle),
    .snapshot_ack_toggle     (snapshot_ack_toggle),
    .snapshot_data           (snapshot_data)
  );

  eng_counters #(
    .LANES (LANES)
  ) u_counters (
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .counters_enable         (counters_enable),
    .count_discard_opaque    (count_discard_opaque),
    .count_discard_covered   (count_discard_covered),
    .count_merge             (count_merge),
    .snapshot_request_toggle (snapshot_request_toggle),
    .snapshot_ack_toggle     (snapshot_ack_toggle),
    .snapshot_data           (snapshot_data)
  );

  // BIST HANDOFF
  // A start waits until the engine holds no quad, no lane is busy and no
  // drain or clear runs. Quads stay refused from the request until the
  // clear sweep after BIST has ended.
  logic bist_start_input;
  logic bist_pending;
  logic bist_go;
  logic bist_active;
  logic bist_active_delay;
  logic engine_idle;
  logic accept_block;
  logic clear_start;
  logic clear_active;
  logic quad_in_ready;
  logic quad_in_empty;
  logic lanes_idle;
  logic drain_busy;

  assign engine_idle = quad_in_empty && !quad_in_ready && lanes_idle && !drain_busy && !bist_go && !bist_active && !bist_active_delay;
  assign accept_block = bist_start_input || bist_pending || bist_go || bist_active || bist_active_delay || clear_active;
  assign clear_start = bist_active_delay && !bist_active;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_start_input <= 1'b0;
      bist_pending <= 1'b0;
      bist_go <= 1'b0;
      bist_active_delay <= 1'b0;
    end else begin
      bist_start_input <= bist_start;
      bist_pending <= (bist_pending || bist_start_input) && !(bist_pending && engine_idle);
      bist_go <= bist_pending && engine_idle;
      bist_active_delay <= bist_active;
    end
  end

  // QUAD INPUT
  logic [LANES-1:0] issue_valid;
  logic [7:0]       issue_address [LANES];
  logic [52:0]      issue_fragment [LANES];
  logic             tile_end_valid;
  logic [7:0]       tile_x;
  logic [7:0]       tile_y;
  logic             tile_done;

  eng_quad_in #(
    .LANES (LANES)
  ) u_quad_in (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .accept_block   (accept_block),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_in_ready),
    .quad_data      (quad_data),
    .issue_valid    (issue_valid),
    .issue_address  (issue_address),
    .issue_fragment (issue_fragment),
    .tile_end_valid (tile_end_valid),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .tile_done      (tile_done),
    .empty          (quad_in_empty)
  );

  // The reset register forces the ready low at the edge where the logic
  // behind it enters reset.
  assign quad_ready = quad_in_ready && core_rst_n;

  // LANES
  logic [LANES-1:0] lane_read_enable;
  logic [7:0]       lane_read_address [LANES];
  logic [LANES-1:0] lane_read_bank;
  logic [255:0]     lane_read_data [LANES];
  logic [LANES-1:0] lane_write_enable;
  logic [7:0]       lane_write_address [LANES];
  logic [255:0]     lane_write_data [LANES];
  logic [LANES-1:0] lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    eng_lane u_lane (
      .clk                   (clk),
      .core_rst_n            (core_rst_n),
      .scan_en               (scan_en),
      .less_equal            (depth_less_equal),
      .issue_valid           (issue_valid[lane]),
      .issue_address         (issue_address[lane]),
      .issue_fragment        (issue_fragment[lane]),
      .read_enable           (lane_read_enable[lane]),
      .read_address          (lane_read_address[lane]),
      .read_bank             (lane_read_bank[lane]),
      .read_data             (lane_read_data[lane]),
      .write_enable          (lane_write_enable[lane]),
      .write_address         (lane_write_address[lane]),
      .write_data            (lane_write_data[lane]),
      .count_discard_opaque  (count_discard_opaque[lane]),
      .count_discard_covered (count_discard_covered[lane]),
      .count_merge           (count_merge[lane]),
      .busy                  (lane_busy[lane])
    );
  end

  assign lanes_idle = !(|lane_busy);

  // LANE TO BANK
  logic [1:0]   bank_read_enable;
  logic [6:0]   bank_read_address [2];
  logic [1:0]   bank_write_enable;
  logic [6:0]   bank_write_address [2];
  logic [255:0] bank_write_data [2];
  logic [255:0] bank_read_data [2];

  if (LANES == 2) begin : g_two_lanes
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign bank_read_enable[bank] = lane_read_enable[bank];
      assign bank_read_address[bank] = lane_read_address[bank][6:0];
      assign bank_write_enable[bank] = lane_write_enable[bank];
      assign bank_write_address[bank] = lane_write_address[bank][6:0];
      assign bank_write_data[bank] = lane_write_data[bank];
      assign lane_read_data[bank] = bank_read_data[bank];
    end
    /* verilator lint_off UNUSEDSIGNAL */
    // Each lane owns one bank, so the bank bits are constant.
    logic [LANES-1:0] unused_bank;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_bank = lane_read_bank;
  end else begin : g_one_lane
    // The single lane alternates banks by the sample's x[0].
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      assign bank_read_enable[bank] = lane_read_enable[0] && (lane_read_address[0][7] == 1'(bank));
      assign bank_read_address[bank] = lane_read_address[0][6:0];
      assign bank_write_enable[bank] = lane_write_enable[0] && (lane_write_address[0][7] == 1'(bank));
      assign bank_write_address[bank] = lane_write_address[0][6:0];
      assign bank_write_data[bank] = lane_write_data[0];
    end
    assign lane_read_data[0] = lane_read_bank[0] ? bank_read_data[1] : bank_read_data[0];
  end

  // DRAIN AND CLEAR
  logic [1:0]   drain_read_enable;
  logic [6:0]   drain_read_address;
  logic [1:0]   drain_write_enable;
  logic [6:0]   drain_write_address;
  logic         drain_output_valid;

  eng_drain u_drain (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .clear_start     (clear_start),
    .clear_active    (clear_active),
    .tile_end_valid  (tile_end_valid),
    .tile_x          (tile_x),
    .tile_y          (tile_y),
    .lanes_idle      (lanes_idle),
    .tile_done       (tile_done),
    .busy            (drain_busy),
    .read_enable     (drain_read_enable),
    .read_address    (drain_read_address),
    .read_data_bank0 (bank_read_data[0]),
    .read_data_bank1 (bank_read_data[1]),
    .write_enable    (drain_write_enable),
    .write_address   (drain_write_address),
    .drain_valid     (drain_output_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .drain_tile_x    (drain_tile_x),
    .drain_tile_y    (drain_tile_y),
    .drain_sample    (drain_sample),
    .drain_last      (drain_last)
  );

  assign drain_valid = drain_output_valid && core_rst_n;

  // MEMORY BIST
  logic         bist_read_enable;
  logic [6:0]   bist_read_address;
  logic         bist_write_enable;
  logic [6:0]   bist_write_address;
  logic [63:0]  bist_write_data;

  eng_mbist u_mbist (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .bist_start         (bist_go),
    .bist_active        (bist_active),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     ({bank_read_data[1], bank_read_data[0]}),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_addr     (bist_fail_addr)
  );

  // ROW BANKS
  eng_row_bank u_bank0 (
    .clk                 (clk),
    .lane_read_enable    (bank_read_enable[0]),
    .lane_read_address   (bank_read_address[0]),
    .lane_write_enable   (bank_write_enable[0]),
    .lane_write_address  (bank_write_address[0]),
    .lane_write_data     (bank_write_data[0]),
    .drain_read_enable   (drain_read_enable[0]),
    .drain_read_address  (drain_read_address),
    .drain_write_enable  (drain_write_enable[0]),
    .drain_write_address (drain_write_address),
    .bist_active         (bist_active),
    .bist_read_enable    (bist_read_enable),
    .bist_read_address   (bist_read_address),
    .bist_write_enable   (bist_write_enable),
    .bist_write_address  (bist_write_address),
    .bist_write_data     (bist_write_data),
    .read_data           (bank_read_data[0])
  );

  eng_row_bank u_bank1 (
    .clk                 (clk),
    .lane_read_enable    (bank_read_enable[1]),
    .lane_read_address   (bank_read_address[1]),
    .lane_write_enable   (bank_write_enable[1]),
    .lane_write_address  (bank_write_address[1]),
    .lane_write_data     (bank_write_data[1]),
    .drain_read_enable   (drain_read_enable[1]),
    .drain_read_address  (drain_read_address),
    .drain_write_enable  (drain_write_enable[1]),
    .drain_write_address (drain_write_address),
    .bist_active         (bist_active),
    .bist_read_enable    (bist_read_enable),
    .bist_read_address   (bist_read_address),
    .bist_write_enable   (bist_write_enable),
    .bist_write_address  (bist_write_address),
    .bist_write_data     (bist_write_data),
    .read_data           (bank_read_data[1])
  );

endmodule
