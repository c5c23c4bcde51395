// Eight-entry quad queue in front of one engine, two writes and one read a cycle.
module dve_quad_queue #(
  parameter int WIDTH = 156
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             slot0_write,
  input  logic [WIDTH-1:0] slot0_data,
  input  logic             slot1_write,
  input  logic [WIDTH-1:0] slot1_data,
  output logic             quad_valid,
  input  logic             quad_ready,
  output logic [WIDTH-1:0] quad_data,
  output logic [3:0]       entries
);

  localparam int DEPTH = 8;

  // OCCUPANCY
  logic       pop;
  logic [3:0] next_entries;

  assign pop = quad_valid && quad_ready;
  assign next_entries = entries - {3'd0, pop} + {3'd0, slot0_write} + {3'd0, slot1_write};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entries <= 4'd0;
      quad_valid <= 1'b0;
    end else begin
      entries <= next_entries;
      quad_valid <= (next_entries != 4'd0);
    end
  end

  // POINTERS
  // The read pointer is one-hot, so the read mux is a flat AND-OR
  logic [2:0]       write_pointer;
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 3'd0;
      read_select <= DEPTH'(1);
    end else begin
      write_pointer <= write_pointer + {2'd0, slot0_write} + {2'd0, slot1_write};
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // BANK WRITE DATA
  // Even and odd entries alternate, so two writes in one cycle always land in
  // different banks and each bank needs one select, not one per entry.
  logic             two_writes;
  logic             any_write;
  logic [2:0]       second_pointer;
  logic [WIDTH-1:0] bank_data [2];

  assign two_writes = slot0_write && slot1_write;
  assign any_write = slot0_write || slot1_write;
  assign second_pointer = write_pointer + 3'd1;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic take_slot0;

    assign take_slot0 = slot0_write && (write_pointer[0] == 1'(bank));
    assign bank_data[bank] = take_slot0 ? slot0_data : slot1_data;
  end

  // ENTRIES
  logic [WIDTH-1:0] read_terms [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    assign load = (any_write && write_pointer == 3'(entry)) || (two_writes && second_pointer == 3'(entry));

    // Gated per entry, so a held entry needs no feedback mux
    dve_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= bank_data[entry % 2];
    end

    assign read_terms[entry] = {WIDTH{read_select[entry]}} & value;
  end

  // READ
  always_comb begin
    quad_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      quad_data = quad_data | read_terms[entry];
    end
  end

endmodule
