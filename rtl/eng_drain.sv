// Tile drain with write-back of empty rows, and the clear sweep.
module eng_drain (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         clear_start,
  output logic         clear_active,
  input  logic         tile_end_valid,
  input  logic [7:0]   tile_x,
  input  logic [7:0]   tile_y,
  input  logic         lanes_idle,
  output logic         tile_done,
  output logic         busy,
  output logic [1:0]   read_enable,
  output logic [6:0]   read_address,
  input  logic [255:0] read_data_bank0,
  input  logic [255:0] read_data_bank1,
  output logic [1:0]   write_enable,
  output logic [6:0]   write_address,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [7:0]   drain_tile_x,
  output logic [7:0]   drain_tile_y,
  output logic [7:0]   drain_sample,
  output logic         drain_last
);

  localparam int ENTRY_WIDTH = 281;

  // CLEAR SWEEP
  // Runs from reset and after BIST, writing the empty row to both banks.
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_active <= 1'b1;
      clear_address <= 7'd0;
    end else begin
      if (clear_start) begin
        clear_active <= 1'b1;
      end else if (clear_address == 7'd127) begin
        clear_active <= 1'b0;
      end
      if (clear_active) begin
        clear_address <= clear_address + 7'd1;
      end
    end
  end

  // READ ISSUE
  // A read lands in the output queue one edge after the macro captures it.
  // Reads stop while the queue, counting the read in flight, could not take
  // one more, so no sample is lost under back-pressure.
  logic [1:0] entry_count;
  logic       drain_active;
  logic [7:0] sample_counter;
  logic       landing;
  logic       landing_last;
  logic [7:0] landing_sample;
  logic       room;
  logic       start;
  logic       read_issue;

  assign room = ({1'b0, entry_count} + 3'(landing)) <= 3'd2;
  assign start = tile_end_valid && lanes_idle && !drain_active && !landing;
  assign read_issue = room && (drain_active || start);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_active <= 1'b0;
      sample_counter <= 8'd0;
      landing <= 1'b0;
      landing_last <= 1'b0;
    end else begin
      if (read_issue) begin
        drain_active <= sample_counter != 8'd255;
        sample_counter <= sample_counter + 8'd1;
      end
      landing <= read_issue;
      landing_last <= read_issue && (sample_counter == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    landing_sample <= sample_counter;
  end

  assign read_enable = {read_issue && sample_counter[0], read_issue && !sample_counter[0]};
  assign read_address = sample_counter[7:1];

  // WRITE BACK
  // The empty row goes back one cycle after its read. The tile end leaves
  // the input register at the last write, so no quad reads a row before it.
  assign write_enable = {clear_active || (landing && landing_sample[0]), clear_active || (landing && !landing_sample[0])};
  assign write_address = clear_active ? clear_address : landing_sample[7:1];
  assign tile_done = landing_last;
  assign busy = drain_active || landing || clear_active;

  // OUTPUT QUEUE
  // Output register plus two skid entries, shifted toward the output.
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [255:0]           landing_row;
  logic [ENTRY_WIDTH-1:0] main_entry;
  logic [ENTRY_WIDTH-1:0] skid_first;
  logic [ENTRY_WIDTH-1:0] skid_second;
  logic                   pop;
  logic [1:0]             next_count;
  logic                   main_load;
  logic                   first_load;
  logic                   second_load;
  logic                   main_clock;
  logic                   first_clock;
  logic                   second_clock;

  assign landing_row = landing_sample[0] ? read_data_bank1 : read_data_bank0;
  assign incoming = {tile_x, tile_y, landing_sample, landing_last, landing_row};
  assign pop = drain_valid && drain_ready;

  always_comb begin
    next_count = entry_count;
    if (pop && !landing) begin
      next_count = entry_count - 2'd1;
    end
    if (landing && !pop) begin
      next_count = entry_count + 2'd1;
    end
  end

  assign main_load = pop ? (entry_count >= 2'd2 || landing) : (entry_count == 2'd0 && landing);
  assign first_load = pop ? (entry_count == 2'd3 || (entry_count == 2'd2 && landing)) : (entry_count == 2'd1 && landing);
  assign second_load = landing && (pop ? entry_count == 2'd3 : entry_count == 2'd2);

  dve_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clock)
  );

  dve_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  dve_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  always_ff @(posedge main_clock) begin
    main_entry <= (pop && entry_count >= 2'd2) ? skid_first : incoming;
  end

  always_ff @(posedge first_clock) begin
    skid_first <= (pop && entry_count == 2'd3) ? skid_second : incoming;
  end

  always_ff @(posedge second_clock) begin
    skid_second <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_count <= 2'd0;
      drain_valid <= 1'b0;
    end else begin
      entry_count <= next_count;
      drain_valid <= next_count != 2'd0;
    end
  end

  assign drain_tile_x = main_entry[280:273];
  assign drain_tile_y = main_entry[272:265];
  assign drain_sample = main_entry[264:257];
  assign drain_last = main_entry[256];
  assign drain_data = main_entry[255:0];

endmodule
