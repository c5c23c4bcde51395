// One bank of 256-bit sample rows in four macros, shared by lane, drain and BIST.
module eng_row_bank (
  input  logic         clk,
  input  logic         lane_read_enable,
  input  logic [6:0]   lane_read_address,
  input  logic         lane_write_enable,
  input  logic [6:0]   lane_write_address,
  input  logic [255:0] lane_write_data,
  input  logic         drain_read_enable,
  input  logic [6:0]   drain_read_address,
  input  logic         drain_write_enable,
  input  logic [6:0]   drain_write_address,
  input  logic         bist_active,
  input  logic         bist_read_enable,
  input  logic [6:0]   bist_read_address,
  input  logic         bist_write_enable,
  input  logic [6:0]   bist_write_address,
  input  logic [63:0]  bist_write_data,
  output logic [255:0] read_data
);

  // PORT SELECT
  // The lanes are empty while the drain or the clear sweep runs, and both
  // are idle while BIST runs, so a port is chosen by its enable alone.
  logic         read_enable;
  logic [6:0]   read_address;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [255:0] write_data;

  always_comb begin
    if (bist_active) begin
      read_enable = bist_read_enable;
      read_address = bist_read_address;
      write_enable = bist_write_enable;
      write_address = bist_write_address;
      write_data = {4{bist_write_data}};
    end else begin
      read_enable = lane_read_enable || drain_read_enable;
      read_address = drain_read_enable ? drain_read_address : lane_read_address;
      write_enable = lane_write_enable || drain_write_enable;
      write_address = drain_write_enable ? drain_write_address : lane_write_address;
      write_data = drain_write_enable ? '0 : lane_write_data;
    end
  end

  // MACROS
  sram_128x64 u_word0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  sram_128x64 u_word1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  sram_128x64 u_word2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128])
  );

  sram_128x64 u_word3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192])
  );

endmodule
