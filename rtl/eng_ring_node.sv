// Engine node of the configuration ring, with its configuration and counter snapshot registers.
module eng_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        depth_less_equal,
  output logic        counters_enable,
  output logic        snapshot_request_toggle,
  input  logic        snapshot_ack_toggle,
  input  logic [95:0] snapshot_data
);

  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ = 2'b10;
  localparam logic [1:0] CMD_DONE = 2'b11;

  // HEADER FIELDS
  logic [1:0] command;
  logic [3:0] hop;
  logic [7:0] address;
  logic       request;
  logic       addressed;

  assign command = ring_in_data[15:14];
  assign hop = ring_in_data[13:10];
  assign address = ring_in_data[7:0];
  assign request = (command == CMD_WRITE) || (command == CMD_READ);
  assign addressed = request && (hop == 4'd0);

  // PACKET STATE
  logic       expect_data;       // next valid word is a data word
  logic       target_read;
  logic       target_write;
  logic [7:0] target_address;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      target_read <= 1'b0;
      target_write <= 1'b0;
    end else if (ring_in_valid) begin
      expect_data <= !expect_data;
      target_read <= !expect_data && addressed && (command == CMD_READ);
      target_write <= !expect_data && addressed && (command == CMD_WRITE);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      target_address <= 8'd0;
    end else if (ring_in_valid && !expect_data) begin
      target_address <= address;
    end
  end

  logic data_word;
  logic write_config;
  logic write_snapshot;

  assign data_word = ring_in_valid && expect_data;
  assign write_config = data_word && target_write && (target_address == 8'h00);
  assign write_snapshot = data_word && target_write && (target_address == 8'h01);

  // CONFIGURATION, RING SIDE
  logic [1:0] configuration;
  logic       config_toggle;
  logic       ring_reset_seen;
  logic       resend_request;    // clk side asks for the configuration again
  logic       config_stale;

  dve_sync u_resend_sync (
    .clk      (ring_clk),
    .data_in  (config_stale),
    .data_out (resend_request)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
    end else begin
      ring_reset_seen <= 1'b0;
    end
  end

  // The toggle is sent again in the first cycle after a ring reset and in
  // every cycle while the clk side is stale. Each send carries the same held
  // word, so extra sends are harmless.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      configuration <= 2'b00;
      config_toggle <= 1'b0;
    end else begin
      if (write_config) begin
        configuration <= ring_in_data[1:0];
      end
      if (write_config || ring_reset_seen || resend_request) begin
        config_toggle <= !config_toggle;
      end
    end
  end

  // CONFIGURATION, CLK SIDE
  logic toggle_synchronized;
  logic toggle_seen;
  logic config_edge;

  dve_sync u_config_sync (
    .clk      (clk),
    .data_in  (config_toggle),
    .data_out (toggle_synchronized)
  );

  // Follows the toggle through a core reset, so the reset makes no edge
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_synchronized;
  end

  assign config_edge = toggle_synchronized ^ toggle_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      depth_less_equal <= 1'b0;
      counters_enable <= 1'b0;
      config_stale <= 1'b1;
    end else if (config_edge) begin
      depth_less_equal <= configuration[0];
      counters_enable <= configuration[1];
      config_stale <= 1'b0;
    end
  end

  // SNAPSHOT
  logic        ack_synchronized;
  logic        snapshot_busy;
  logic        busy_seen;
  logic [95:0] snapshot;

  dve_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (snapshot_ack_toggle),
    .data_out (ack_synchronized)
  );

  assign snapshot_busy = snapshot_request_toggle ^ ack_synchronized;

  // A write while busy is dropped; the snapshot under way completes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request_toggle <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= snapshot_busy;
      if (write_snapshot && !snapshot_busy) begin
        snapshot_request_toggle <= !snapshot_request_toggle;
      end
    end
  end

  // The counters word is held by the clk side from its acknowledge until the
  // next request, so it is stable here once the acknowledge has been seen.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot <= 96'd0;
    end else if (busy_seen && !snapshot_busy) begin
      snapshot <= snapshot_data;
    end
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    case (target_address)
      8'h00:   read_value = {14'd0, configuration};
      8'h01:   read_value = {15'd0, snapshot_busy};
      8'h02:   read_value = snapshot[15:0];
      8'h03:   read_value = snapshot[31:16];
      8'h04:   read_value = snapshot[47:32];
      8'h05:   read_value = snapshot[63:48];
      8'h06:   read_value = snapshot[79:64];
      8'h07:   read_value = snapshot[95:80];
      default: read_value = 16'd0;
    endcase
  end

  // OUTPUT STAGE
  logic [15:0] next_data;

  always_comb begin
    next_data = ring_in_data;
    if (expect_data) begin
      if (target_read) begin
        next_data = read_value;
      end
    end else if (request) begin
      if (hop == 4'd0) begin
        next_data = {CMD_DONE, 4'd0, ring_in_data[9:0]};
      end else begin
        next_data = {command, hop - 4'd1, ring_in_data[9:0]};
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= next_data;
    end
  end

endmodule
