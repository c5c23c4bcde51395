// Registered two-input merge node of the drain tree, round-robin per sample.
module dve_drain_merge #(
  parameter int WIDTH = 281,
  parameter bit REGISTERED_READY = 1'b1  // 0: no skid, readies through gates
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             first_valid,
  output logic             first_ready,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  output logic             second_ready,
  input  logic [WIDTH-1:0] second_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH:0]   out_data      // input data, then 1 for the second input
);

  // GRANT
  // The grant is a register, so the data select is a flop output. It moves
  // to the other input once the granted one is served or idle.
  logic grant_second;
  logic next_grant_second;
  logic take_first;
  logic take_second;
  logic take;

  assign take_first = first_valid && first_ready;
  assign take_second = second_valid && second_ready;
  assign take = take_first || take_second;

  always_comb begin
    if (grant_second) begin
      next_grant_second = !(first_valid && (take_second || !second_valid));
    end else begin
      next_grant_second = second_valid && (take_first || !first_valid);
    end
  end

  // INPUT SELECT
  // Both data selects are written as one-hot AND-OR terms, so each bit maps
  // to a single complex gate.
  logic             select_first;
  logic             select_second;
  logic [WIDTH:0]   in_data;

  assign select_first = !grant_second;
  assign select_second = grant_second;
  assign in_data = ({(WIDTH + 1){select_first}} & {first_data, 1'b0}) | ({(WIDTH + 1){select_second}} & {second_data, 1'b1});

  // OUTPUT REGISTERS
  logic           pop;
  logic           main_valid;
  logic           main_load;
  logic           next_main_valid;
  logic           main_clock;
  logic [WIDTH:0] main_data;

  assign pop = main_valid && out_ready;

  if (REGISTERED_READY) begin : g_skid
    // A skid entry catches the sample taken while the output stalls, so both
    // readies are registers and no ready path runs through this node.
    logic           skid_valid;
    logic           skid_load;
    logic           next_skid_valid;
    logic           skid_clock;
    logic [WIDTH:0] skid_data;
    logic           from_skid;
    logic           from_first;
    logic           from_second;

    assign main_load = (pop || !main_valid) && (skid_valid || take);
    assign skid_load = take && main_valid && !pop;
    assign next_main_valid = (pop || !main_valid) ? (skid_valid || take) : 1'b1;
    assign next_skid_valid = main_valid && !pop && (skid_valid || take);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        skid_valid <= 1'b0;
        first_ready <= 1'b0;
        second_ready <= 1'b0;
      end else begin
        skid_valid <= next_skid_valid;
        first_ready <= !next_skid_valid && !next_grant_second;
        second_ready <= !next_skid_valid && next_grant_second;
      end
    end

    dve_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_data <= in_data;
    end

    assign from_skid = skid_valid;
    assign from_first = !skid_valid && select_first;
    assign from_second = !skid_valid && select_second;

    always_ff @(posedge main_clock) begin
      main_data <= ({(WIDTH + 1){from_skid}} & skid_data) | ({(WIDTH + 1){from_first}} & {first_data, 1'b0}) | ({(WIDTH + 1){from_second}} & {second_data, 1'b1});
    end
  end else begin : g_direct
    // The readies follow out_ready through two gates, so the senders must
    // take a ready that is not a register.
    logic room;

    assign room = !main_valid || pop;
    assign first_ready = room && select_first;
    assign second_ready = room && select_second;
    assign main_load = take;
    assign next_main_valid = take || (main_valid && !pop);

    always_ff @(posedge main_clock) begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      grant_second <= 1'b0;
    end else begin
      main_valid <= next_main_valid;
      grant_second <= next_grant_second;
    end
  end

  dve_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clock)
  );

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
