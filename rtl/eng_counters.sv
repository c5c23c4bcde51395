// Discard and merge counters of one engine, copied out on a ring snapshot request.
module eng_counters #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             counters_enable,
  input  logic [LANES-1:0] count_discard_opaque,
  input  logic [LANES-1:0] count_discard_covered,
  input  logic [LANES-1:0] count_merge,
  input  logic             snapshot_request_toggle,
  output logic             snapshot_ack_toggle,
  output logic [95:0]      snapshot_data
);

  localparam int INCREMENT_WIDTH = $clog2(LANES + 1);

  // LANE PULSES
  logic [LANES-1:0] opaque_pulse;
  logic [LANES-1:0] covered_pulse;
  logic [LANES-1:0] merge_pulse;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      opaque_pulse <= '0;
      covered_pulse <= '0;
      merge_pulse <= '0;
    end else begin
      opaque_pulse <= count_discard_opaque & {LANES{counters_enable}};
      covered_pulse <= count_discard_covered & {LANES{counters_enable}};
      merge_pulse <= count_merge & {LANES{counters_enable}};
    end
  end

  // PULSE COUNTS
  logic [INCREMENT_WIDTH-1:0] opaque_increment;
  logic [INCREMENT_WIDTH-1:0] covered_increment;
  logic [INCREMENT_WIDTH-1:0] merge_increment;

  always_comb begin
    opaque_increment = '0;
    covered_increment = '0;
    merge_increment = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      opaque_increment = opaque_increment + INCREMENT_WIDTH'(opaque_pulse[lane]);
      covered_increment = covered_increment + INCREMENT_WIDTH'(covered_pulse[lane]);
      merge_increment = merge_increment + INCREMENT_WIDTH'(merge_pulse[lane]);
    end
  end

  // COUNTERS
  logic [31:0] discard_opaque;
  logic [31:0] discard_covered;
  logic [31:0] merges;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      discard_opaque <= '0;
      discard_covered <= '0;
      merges <= '0;
    end else begin
      discard_opaque <= discard_opaque + 32'(opaque_increment);
      discard_covered <= discard_covered + 32'(covered_increment);
      merges <= merges + 32'(merge_increment);
    end
  end

  // SNAPSHOT REQUEST
  logic request_sync;
  logic snapshot_edge;

  dve_sync u_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request_toggle),
    .data_out (request_sync)
  );

  assign snapshot_edge = request_sync ^ snapshot_ack_toggle;

  // The acknowledge toggles on every request edge by following the
  // synchronized request. It has no core reset, so a core reset can neither
  // fake an acknowledge nor swallow a request from the ring.
  always_ff @(posedge clk) begin
    snapshot_ack_toggle <= request_sync;
  end

  // SNAPSHOT DATA
  // Loaded at the same edge as the acknowledge toggle and held until the next
  // request edge. The ring sends that edge only after it has copied this word,
  // so the word is stable from the toggle until the ring side's capture.
  always_ff @(posedge clk) begin
    if (snapshot_edge) begin
      snapshot_data <= {merges, discard_covered, discard_opaque};
    end
  end

endmodule
