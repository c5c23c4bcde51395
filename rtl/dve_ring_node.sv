// Top node of the configuration ring, holding the block identifier.
module dve_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  localparam logic [1:0]  CMD_WRITE = 2'b01;
  localparam logic [1:0]  CMD_READ = 2'b10;
  localparam logic [1:0]  CMD_DONE = 2'b11;
  localparam logic [15:0] IDENTIFIER = 16'hD7E0;

  // HEADER FIELDS
  logic [1:0] command;
  logic [3:0] hop;
  logic [7:0] address;
  logic       request;

  assign command = ring_in_data[15:14];
  assign hop = ring_in_data[13:10];
  assign address = ring_in_data[7:0];
  assign request = (command == CMD_WRITE) || (command == CMD_READ);

  // PACKET STATE
  logic expect_data;     // next valid word is a data word
  logic target_read;     // that data word answers our read
  logic read_identifier;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data <= 1'b0;
      target_read <= 1'b0;
    end else if (ring_in_valid) begin
      expect_data <= !expect_data;
      target_read <= !expect_data && request && (hop == 4'd0) && (command == CMD_READ);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !expect_data) begin
      read_identifier <= (address == 8'h00);
    end
  end

  // OUTPUT STAGE
  logic [15:0] next_data;

  always_comb begin
    next_data = ring_in_data;
    if (expect_data) begin
      if (target_read) begin
        next_data = read_identifier ? IDENTIFIER : 16'h0000;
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
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= next_data;
  end

endmodule
