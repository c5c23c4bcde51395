// One engine's register stage on the L2 read-return bus.
module eng_l2_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         l2_in_valid,
  input  logic [271:0] l2_in_data,
  output logic         l2_out_valid,
  output logic [271:0] l2_out_data
);

  // VALID
  // Clocked every cycle and never reset, so a beat takes exactly one cycle
  // per engine, also through a core reset.
  always_ff @(posedge clk) begin
    l2_out_valid <= l2_in_valid;
  end

  // DATA
  logic data_clk;

  dve_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (l2_in_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    l2_out_data <= l2_in_data;
  end

endmodule
