// Quad queue in front of one engine, one sub-queue per input slot read in arrival order.
module dve_quad_queue #(
  parameter int WIDTH = 156,
  parameter int DEPTH = 4  // entries per slot, a power of two
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       slot0_write,
  input  logic [WIDTH-1:0]           slot0_data,
  input  logic                       slot1_write,
  input  logic [WIDTH-1:0]           slot1_data,
  output logic                       quad_valid,
  input  logic                       quad_ready,
  output logic [WIDTH-1:0]           quad_data,
  output logic [1:0]                 slot_pop,
  output logic [$clog2(DEPTH+1)-1:0] slot0_entries,
  output logic [$clog2(DEPTH+1)-1:0] slot1_entries
);

  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int POINTER = $clog2(DEPTH);
  localparam int ORDER_DEPTH = 2 * DEPTH;
  localparam int ORDER_POINTER = $clog2(ORDER_DEPTH);

  // HEAD SLOT
  logic head_slot;  // sub-queue of the oldest quad
  logic pop;

  assign pop = quad_valid && quad_ready;
  assign slot_pop[0] = pop && !head_slot;
  assign slot_pop[1] = pop && head_slot;

  // OCCUPANCY
  logic [1:0]       slot_write;
  logic [COUNT-1:0] slot_entries [2];
  logic [COUNT-1:0] next_slot_entries [2];

  assign slot_write = {slot1_write, slot0_write};
  assign slot0_entries = slot_entries[0];
  assign slot1_entries = slot_entries[1];

  for (genvar slot = 0; slot < 2; slot++) begin : g_count
    assign next_slot_entries[slot] = slot_entries[slot] - COUNT'(slot_pop[slot]) + COUNT'(slot_write[slot]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_entries[slot] <= '0;
      end else begin
        slot_entries[slot] <= next_slot_entries[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= (next_slot_entries[0] != '0) || (next_slot_entries[1] != '0);
    end
  end

  // ORDER
  // One bit per stored quad names its sub-queue. Slot 0 of a beat is
  // written ahead of slot 1, so a lone slot 1 write takes the first place.
  logic [ORDER_DEPTH-1:0]   order;
  logic [ORDER_DEPTH-1:0]   next_order;
  logic [ORDER_POINTER-1:0] order_write_pointer;
  logic [ORDER_POINTER-1:0] order_second_pointer;
  logic [ORDER_DEPTH-1:0]   order_read_select;
  logic [ORDER_DEPTH-1:0]   next_order_read_select;
  logic                     next_head_slot;
  logic                     first_write;
  logic                     two_writes;

  assign first_write = slot0_write || slot1_write;
  assign two_writes = slot0_write && slot1_write;
  assign order_second_pointer = order_write_pointer + ORDER_POINTER'(1);

  always_comb begin
    next_order = order;
    if (first_write) begin
      next_order[order_write_pointer] = !slot0_write;
    end
    if (two_writes) begin
      next_order[order_second_pointer] = 1'b1;
    end
  end

  assign next_order_read_select = pop ? {order_read_select[ORDER_DEPTH-2:0], order_read_select[ORDER_DEPTH-1]} : order_read_select;
  assign next_head_slot = |(next_order & next_order_read_select);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order <= '0;
      order_write_pointer <= '0;
      order_read_select <= ORDER_DEPTH'(1);
      head_slot <= 1'b0;
    end else begin
      order <= next_order;
      order_write_pointer <= order_write_pointer + ORDER_POINTER'(slot0_write) + ORDER_POINTER'(slot1_write);
      order_read_select <= next_order_read_select;
      head_slot <= next_head_slot;
    end
  end

  // READ SELECT
  // The select over all entries is a register that already holds the head
  // slot, so the read mux is a flat AND-OR with no decode in front of it.
  logic [DEPTH-1:0]   slot_read_select [2];
  logic [DEPTH-1:0]   next_slot_read_select [2];
  logic [2*DEPTH-1:0] read_select;

  for (genvar slot = 0; slot < 2; slot++) begin : g_read_pointer
    assign next_slot_read_select[slot] = slot_pop[slot] ? {slot_read_select[slot][DEPTH-2:0], slot_read_select[slot][DEPTH-1]} : slot_read_select[slot];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        slot_read_select[slot] <= DEPTH'(1);
      end else begin
        slot_read_select[slot] <= next_slot_read_select[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_select <= (2 * DEPTH)'(1);
    end else begin
      read_select[DEPTH-1:0] <= next_slot_read_select[0] & {DEPTH{!next_head_slot}};
      read_select[2*DEPTH-1:DEPTH] <= next_slot_read_select[1] & {DEPTH{next_head_slot}};
    end
  end

  // ENTRIES
  // Each sub-queue loads only from its own slot, so an entry needs no data
  // select and a held entry no feedback mux.
  logic [WIDTH-1:0] slot_data [2];
  logic [WIDTH-1:0] read_terms [2*DEPTH];

  assign slot_data[0] = slot0_data;
  assign slot_data[1] = slot1_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [POINTER-1:0] write_pointer;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
      end else if (slot_write[slot]) begin
        write_pointer <= write_pointer + POINTER'(1);
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic             load;
      logic             entry_clock;
      logic [WIDTH-1:0] value;

      assign load = slot_write[slot] && (write_pointer == POINTER'(entry));

      dve_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        value <= slot_data[slot];
      end

      assign read_terms[DEPTH*slot + entry] = {WIDTH{read_select[DEPTH*slot + entry]}} & value;
    end
  end

  // READ
  always_comb begin
    quad_data = '0;
    for (int entry = 0; entry < 2 * DEPTH; entry++) begin
      quad_data = quad_data | read_terms[entry];
    end
  end

endmodule
