// One sample lane: read issue, bypass, row update and write back.
module eng_lane (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         less_equal,
  input  logic         issue_valid,
  input  logic [7:0]   issue_address,      // bank, then row
  input  logic [52:0]  issue_fragment,     // translucent, prim, depth, coverage
  output logic         read_enable,
  output logic [7:0]   read_address,
  output logic         read_bank,
  input  logic [255:0] read_data,
  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         count_discard_opaque,
  output logic         count_discard_covered,
  output logic         count_merge,
  output logic         busy
);

  // READ ISSUE
  // The address goes straight to the macros, which capture it at E3.
  assign read_enable = issue_valid;
  assign read_address = issue_address;

  // E3 FRAGMENT
  logic        read_valid;
  logic [7:0]  read_stage_address;
  logic [52:0] read_fragment;
  logic        forward_update;
  logic        forward_result;
  logic        forward_write;

  // E4 ROW
  logic         row_valid;
  logic [7:0]   row_address;
  logic [52:0]  row_fragment;
  logic [255:0] row;

  // E5 RESULT
  logic         result_valid;
  logic         result_write;
  logic [7:0]   result_address;
  logic [255:0] result_row;

  // E6 WRITTEN ROW
  logic [255:0] written_row;

  // HAZARD COMPARE
  // A row is in flight from its read until one cycle after its write. The
  // newest copy wins, so the compares run in age order and are registered
  // with the fragment to keep them off the read data path.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  logic read_clock;

  dve_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_stage_address <= issue_address;
    read_fragment <= issue_fragment;
    forward_update <= read_valid && (read_stage_address == issue_address);
    forward_result <= row_valid && (row_address == issue_address);
    forward_write <= result_valid && (result_address == issue_address);
  end

  assign read_bank = read_stage_address[7];

  // UPDATE
  logic [255:0] update_row;
  logic         update_discard_opaque;
  logic         update_discard_covered;
  logic         update_merge;

  eng_update u_update (
    .less_equal           (less_equal),
    .row_in               (row),
    .fragment_depth       (row_fragment[31:8]),
    .fragment_prim        (row_fragment[51:32]),
    .fragment_coverage    (row_fragment[7:0]),
    .fragment_translucent (row_fragment[52]),
    .row_out              (update_row),
    .discard_opaque       (update_discard_opaque),
    .discard_covered      (update_discard_covered),
    .merge                (update_merge)
  );

  // ROW REGISTER
  // The update output is the late input of the bypass mux, so the other
  // three sources are selected first.
  logic [255:0] stored_row;
  logic [255:0] next_row;
  logic         row_clock;

  always_comb begin
    if (forward_result) begin
      stored_row = result_row;
    end else if (forward_write) begin
      stored_row = written_row;
    end else begin
      stored_row = read_data;
    end
  end

  assign next_row = forward_update ? update_row : stored_row;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_valid;
    end
  end

  dve_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_address <= read_stage_address;
    row_fragment <= read_fragment;
    row <= next_row;
  end

  // RESULT REGISTER
  logic result_clock;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
      count_discard_opaque <= 1'b0;
      count_discard_covered <= 1'b0;
      count_merge <= 1'b0;
    end else begin
      result_valid <= row_valid;
      count_discard_opaque <= row_valid && update_discard_opaque;
      count_discard_covered <= row_valid && update_discard_covered;
      count_merge <= row_valid && update_merge;
    end
  end

  dve_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_address <= row_address;
    result_row <= update_row;
    result_write <= !(update_discard_opaque || update_discard_covered);
  end

  // A discarded fragment leaves the row as it was, so it is not written.
  assign write_enable = result_valid && result_write;
  assign write_address = result_address;
  assign write_data = result_row;

  // WRITTEN ROW
  logic written_clock;

  dve_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (written_clock)
  );

  // Only the row is kept, because its address was compared while it was
  // still in the result register.
  always_ff @(posedge written_clock) begin
    written_row <= result_row;
  end

  assign busy = read_valid || row_valid || result_valid;

endmodule
