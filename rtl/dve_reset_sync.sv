// Core reset for the clk domain, synchronized on assertion and release.
module dve_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic synchronized_rst_n;

  dve_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (synchronized_rst_n)
  );

  // Scan control needs the pin to reach every reset directly
  assign core_rst_n = test_mode ? rst_n : synchronized_rst_n;

endmodule
