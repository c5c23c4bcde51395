// Single-cycle update of one sample row by one fragment.
module eng_update (
  input  logic         less_equal,
  input  logic [255:0] row_in,
  input  logic [23:0]  fragment_depth,
  input  logic [19:0]  fragment_prim,
  input  logic [7:0]   fragment_coverage,
  input  logic         fragment_translucent,
  output logic [255:0] row_out,
  output logic         discard_opaque,
  output logic         discard_covered,
  output logic         merge
);

  // ROW FIELDS
  logic [2:0]  layer_count;
  logic        opaque_valid;
  logic [23:0] opaque_depth;
  logic [19:0] opaque_prim;
  logic [51:0] layer [4];
  logic [23:0] layer_depth [4];
  logic [7:0]  layer_coverage [4];

  assign layer_count = row_in[255:253];
  assign opaque_valid = row_in[252];
  assign opaque_depth = row_in[251:228];
  assign opaque_prim = row_in[227:208];

  for (genvar index = 0; index < 4; index++) begin : g_layer
    assign layer[index] = row_in[207 - 52 * index -: 52];
    assign layer_depth[index] = layer[index][51:28];
    assign layer_coverage[index] = layer[index][7:0];
  end

  // DEPTH COMPARE
  // The fragment is behind a stored depth when it is not in front of it. The
  // appended bit turns both compare modes into one greater-than.
  logic       behind_opaque;
  logic [3:0] ahead;

  assign behind_opaque = {fragment_depth, !less_equal} > {opaque_depth, 1'b0};

  for (genvar index = 0; index < 4; index++) begin : g_ahead
    assign ahead[index] = (layer_count > 3'(index)) && ({fragment_depth, !less_equal} > {layer_depth[index], 1'b0});
  end

  // COVERAGE PREFIX SUMS
  // Each prefix is its own adder, so the four checks run side by side with
  // the depth compare. Layers are sorted, so ahead is a prefix mask.
  logic [8:0] sum_two;
  logic [9:0] sum_three;
  logic [9:0] sum_four;
  logic [3:0] full;

  assign sum_two = {1'b0, layer_coverage[0]} + {1'b0, layer_coverage[1]};
  assign sum_three = {2'b00, layer_coverage[0]} + ({2'b00, layer_coverage[1]} + {2'b00, layer_coverage[2]});
  assign sum_four = ({2'b00, layer_coverage[0]} + {2'b00, layer_coverage[1]}) + ({2'b00, layer_coverage[2]} + {2'b00, layer_coverage[3]});
  assign full[0] = layer_coverage[0] == 8'd255;
  assign full[1] = sum_two >= 9'd255;
  assign full[2] = sum_three >= 10'd255;
  assign full[3] = sum_four >= 10'd255;

  // DECISION
  logic covered;
  logic discard;
  logic opaque_replace;
  logic insert;

  assign covered = |(ahead & full);
  assign discard = (opaque_valid && behind_opaque) || covered;
  assign opaque_replace = !discard && !fragment_translucent && (fragment_coverage == 8'd255);
  assign insert = !discard && !opaque_replace;

  assign discard_opaque = opaque_valid && behind_opaque;
  assign discard_covered = !(opaque_valid && behind_opaque) && covered;
  assign merge = insert && layer_count[2];

  // LAYER COUNT
  logic [2:0] front_count;
  logic [2:0] count_out;

  always_comb begin
    if (ahead[3]) begin
      front_count = 3'd4;
    end else if (ahead[2]) begin
      front_count = 3'd3;
    end else if (ahead[1]) begin
      front_count = 3'd2;
    end else if (ahead[0]) begin
      front_count = 3'd1;
    end else begin
      front_count = 3'd0;
    end
  end

  always_comb begin
    if (opaque_replace) begin
      count_out = front_count;
    end else if (insert && !layer_count[2]) begin
      count_out = layer_count + 3'd1;
    end else begin
      count_out = layer_count;
    end
  end

  // MERGED COVERAGE
  // With five layers the rear two merge. The fragment is one of them unless
  // it went in ahead of layer 2.
  logic [8:0] rear_with_fragment;
  logic [8:0] rear_layers;
  logic [7:0] merged_coverage;

  assign rear_with_fragment = {1'b0, layer_coverage[3]} + {1'b0, fragment_coverage};
  assign rear_layers = {1'b0, layer_coverage[2]} + {1'b0, layer_coverage[3]};

  always_comb begin
    if (ahead[2]) begin
      merged_coverage = rear_with_fragment[8] ? 8'd255 : rear_with_fragment[7:0];
    end else begin
      merged_coverage = rear_layers[8] ? 8'd255 : rear_layers[7:0];
    end
  end

  // LIST SHIFT
  logic [51:0] fragment_layer;
  logic [51:0] layer_out [4];

  assign fragment_layer = {fragment_depth, fragment_prim, fragment_coverage};

  for (genvar index = 0; index < 4; index++) begin : g_shift
    logic        previous_ahead;
    logic [51:0] previous_layer;
    logic [51:0] inserted;

    if (index == 0) begin : g_front
      assign previous_ahead = 1'b1;
      assign previous_layer = fragment_layer;
    end else begin : g_rear
      assign previous_ahead = ahead[index - 1];
      assign previous_layer = layer[index - 1];
    end

    always_comb begin
      if (ahead[index]) begin
        inserted = layer[index];
      end else if (previous_ahead) begin
        inserted = fragment_layer;
      end else begin
        inserted = previous_layer;
      end
    end

    always_comb begin
      if (discard || (opaque_replace && ahead[index])) begin
        layer_out[index] = layer[index];
      end else if (opaque_replace) begin
        layer_out[index] = '0;
      end else if (index == 3 && layer_count[2]) begin
        layer_out[index] = {inserted[51:8], merged_coverage};
      end else begin
        layer_out[index] = inserted;
      end
    end
  end

  // OPAQUE ENTRY
  logic        opaque_valid_out;
  logic [23:0] opaque_depth_out;
  logic [19:0] opaque_prim_out;

  assign opaque_valid_out = opaque_valid || opaque_replace;
  assign opaque_depth_out = opaque_replace ? fragment_depth : opaque_depth;
  assign opaque_prim_out = opaque_replace ? fragment_prim : opaque_prim;

  assign row_out = {count_out, opaque_valid_out, opaque_depth_out, opaque_prim_out, layer_out[0], layer_out[1], layer_out[2], layer_out[3]};

endmodule
