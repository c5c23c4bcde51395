// Quad input register with a two-entry skid, split into samples per lane.
module eng_quad_in #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              accept_block,
  input  logic              quad_valid,
  output logic              quad_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // The engine field was used by the top to steer the quad.
  input  logic [175:0]      quad_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]  issue_valid,
  output logic [7:0]        issue_address [LANES],
  output logic [52:0]       issue_fragment [LANES],
  output logic              tile_end_valid,
  output logic [7:0]        tile_x,
  output logic [7:0]        tile_y,
  input  logic              tile_done,
  output logic              empty
);

  localparam int ENTRY_WIDTH = 172;

  // ENTRY
  // {tile_x, tile_y, tile_end, quad_x, quad_y, translucent, prim_id, samples}
  logic [ENTRY_WIDTH-1:0] incoming;
  logic                   take;

  assign incoming = {quad_data[170:163], quad_data[162:155], quad_data[174], quad_data[154:152], quad_data[151:149], quad_data[148], quad_data[147:0]};

  // An invalid slot is dropped at the port.
  assign take = quad_valid && quad_ready && quad_data[175];

  // HEAD FIELDS
  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_tile_end;
  logic [2:0]             head_quad_x;
  logic [2:0]             head_quad_y;
  logic                   head_translucent;
  logic [19:0]            head_prim;
  logic [31:0]            head_sample [4];

  assign tile_x = head[171:164];
  assign tile_y = head[163:156];
  assign head_tile_end = head[155];
  assign head_quad_x = head[154:152];
  assign head_quad_y = head[151:149];
  assign head_translucent = head[148];
  assign head_prim = head[147:128];

  for (genvar sample = 0; sample < 4; sample++) begin : g_head_sample
    assign head_sample[sample] = head[32 * sample +: 32];
  end

  // SAMPLE SELECT
  function automatic logic [3:0] lane_mask(int lane);
    for (int sample = 0; sample < 4; sample++) begin
      lane_mask[sample] = sample % LANES == lane;
    end
  endfunction

  // Lane l takes the covered samples s with s mod LANES = l, lowest first.
  logic [1:0] entry_count;
  logic       head_valid;
  logic [3:0] remaining;
  logic [3:0] picked;
  logic       lanes_last;
  logic       pop;

  assign head_valid = entry_count != 2'd0;

  always_comb begin
    picked = '0;
    lanes_last = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic found;
      found = 1'b0;
      for (int sample = 0; sample < 4; sample++) begin
        if (sample % LANES == lane && remaining[sample]) begin
          if (found) begin
            lanes_last = 1'b0;
          end
          picked[sample] = !found;
          found = 1'b1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    logic [1:0]  sample_number;
    logic [31:0] sample_word;

    always_comb begin
      sample_number = 2'(lane);
      for (int sample = 3; sample >= 0; sample--) begin
        if (sample % LANES == lane && remaining[sample]) begin
          sample_number = 2'(sample);
        end
      end
    end

    assign sample_word = head_sample[sample_number];
    assign issue_valid[lane] = head_valid && !head_tile_end && |(picked & lane_mask(lane));
    assign issue_address[lane] = {sample_number[0], head_quad_y, sample_number[1], head_quad_x};
    assign issue_fragment[lane] = {head_translucent, head_prim, sample_word};
  end

  // A quad leaves the head once every lane has issued its last sample, a
  // tile end once its drain has written back.
  assign pop = head_valid && (head_tile_end ? tile_done : lanes_last);
  assign tile_end_valid = head_valid && head_tile_end;

  // ENTRY QUEUE
  // Head plus two skid entries, shifted toward the head on a pop.
  logic [ENTRY_WIDTH-1:0] skid_first;
  logic [ENTRY_WIDTH-1:0] skid_second;
  logic [1:0]             next_count;
  logic                   head_load;
  logic                   first_load;
  logic                   second_load;
  logic                   head_clock;
  logic                   first_clock;
  logic                   second_clock;

  always_comb begin
    next_count = entry_count;
    if (pop && !take) begin
      next_count = entry_count - 2'd1;
    end
    if (take && !pop) begin
      next_count = entry_count + 2'd1;
    end
  end

  assign head_load = pop ? (entry_count >= 2'd2 || take) : (entry_count == 2'd0 && take);
  assign first_load = pop ? (entry_count == 2'd3 || (entry_count == 2'd2 && take)) : (entry_count == 2'd1 && take);
  assign second_load = take && (pop ? entry_count == 2'd3 : entry_count == 2'd2);

  dve_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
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

  always_ff @(posedge head_clock) begin
    head <= (pop && entry_count >= 2'd2) ? skid_first : incoming;
  end

  always_ff @(posedge first_clock) begin
    skid_first <= (pop && entry_count == 2'd3) ? skid_second : incoming;
  end

  always_ff @(posedge second_clock) begin
    skid_second <= incoming;
  end

  // REMAINING SAMPLES
  logic [3:0] head_covered;
  logic [3:0] skid_covered;
  logic [3:0] incoming_covered;

  for (genvar sample = 0; sample < 4; sample++) begin : g_covered
    assign skid_covered[sample] = skid_first[32 * sample +: 8] != 8'd0;
    assign incoming_covered[sample] = incoming[32 * sample +: 8] != 8'd0;
  end

  assign head_covered = (pop && entry_count >= 2'd2) ? skid_covered : incoming_covered;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_count <= 2'd0;
      remaining <= 4'd0;
      quad_ready <= 1'b0;
    end else begin
      entry_count <= next_count;
      remaining <= head_load ? head_covered : remaining & ~picked;
      quad_ready <= !accept_block && next_count != 2'd3;
    end
  end

  assign empty = !head_valid;

endmodule
