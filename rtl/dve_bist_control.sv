// Memory BIST start and done crossings between tck and clk.
module dve_bist_control (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       tck,
  input  logic [7:0] mbist_mask,          // tck domain, held
  input  logic       mbist_start_toggle,  // tck domain
  output logic [7:0] bist_start,          // one-cycle pulse per engine
  input  logic [7:0] bist_done,           // clk domain, per engine
  output logic [7:0] mbist_done           // synchronized to tck
);

  // START, TCK TO CLK
  logic start_toggle_synchronized;
  logic start_toggle_seen;
  logic start_edge;

  dve_sync u_start_sync (
    .clk      (clk),
    .data_in  (mbist_start_toggle),
    .data_out (start_toggle_synchronized)
  );

  // A toggle that lands during a core reset is absorbed without a start
  always_ff @(posedge clk) begin
    start_toggle_seen <= start_toggle_synchronized;
  end

  assign start_edge = start_toggle_synchronized ^ start_toggle_seen;

  // The mask is held from the Update-DR that moves the toggle, but trst_n
  // clears it asynchronously, as the TAP's control registers must be, and
  // can do so while the toggle crosses. The mask is therefore sampled into
  // start_sampled and reaches the engines one edge later through bist_start,
  // so a sample taken as the mask clears settles before any engine reads it.
  logic [7:0] start_sampled;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_sampled <= 8'd0;
      bist_start <= 8'd0;
    end else begin
      start_sampled <= start_edge ? mbist_mask : 8'd0;
      bist_start <= start_sampled;
    end
  end

  // DONE, CLK TO TCK
  for (genvar i = 0; i < 8; i++) begin : g_done
    dve_sync u_done_sync (
      .clk      (tck),
      .data_in  (bist_done[i]),
      .data_out (mbist_done[i])
    );
  end

endmodule
