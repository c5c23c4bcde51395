// IEEE 1149.1 test access port with the memory BIST registers.
module dve_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_enable,
  output logic [7:0]   mbist_mask,          // held, read in clk after the start toggle
  output logic         mbist_start_toggle,
  input  logic [7:0]   mbist_done,          // synchronized to tck
  input  logic [511:0] mbist_result         // held data, qualified by mbist_done
);

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D7E_0001;

  // STATE MACHINE
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Every unassigned code selects the bypass register
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_bypass;

  assign select_idcode = (instruction == IDCODE);
  assign select_control = (instruction == MBIST_CTRL);
  assign select_status = (instruction == MBIST_STATUS);
  assign select_bypass = !select_idcode && !select_control && !select_status;

  // BYPASS AND IDCODE
  logic        bypass_bit;
  logic [31:0] idcode_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_bypass) begin
      bypass_bit <= 1'b0;
    end else if (state == SHIFT_DR && select_bypass) begin
      bypass_bit <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_idcode) begin
      idcode_shift <= IDCODE_VALUE;
    end else if (state == SHIFT_DR && select_idcode) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  // MBIST CONTROL
  logic [7:0] control_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_control) begin
      control_shift <= mbist_mask;
    end else if (state == SHIFT_DR && select_control) begin
      control_shift <= {tdi, control_shift[7:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_mask <= 8'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_mask <= 8'd0;
    end else if (state == UPDATE_DR && select_control) begin
      mbist_mask <= control_shift;
    end
  end

  // The mask changes at the same edge as the toggle, and only trst_n can
  // clear it while the toggle crosses, which dve_bist_control allows for
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_control && control_shift != 8'd0) begin
      mbist_start_toggle <= !mbist_start_toggle;
    end
  end

  // MBIST STATUS
  logic         status_enable;
  logic         status_clock;
  logic [519:0] status_capture;
  logic [519:0] status_shift;

  assign status_enable = select_status && (state == CAPTURE_DR || state == SHIFT_DR);

  // Off the scan chains, so the test enable is tied low
  dve_clock_gate u_status_gate (
    .clk       (tck),
    .enable    (status_enable),
    .scan_en   (1'b0),
    .gated_clk (status_clock)
  );

  assign status_capture[7:0] = mbist_done;

  for (genvar i = 0; i < 8; i++) begin : g_status
    assign status_capture[8 + 64*i +: 64] = mbist_done[i] ? mbist_result[64*i +: 64] : 64'd0;
  end

  always_ff @(posedge status_clock) begin
    if (state == CAPTURE_DR) begin
      status_shift <= status_capture;
    end else begin
      status_shift <= {tdi, status_shift[519:1]};
    end
  end

  // TEST DATA OUTPUT
  logic data_out;

  always_comb begin
    if (state == SHIFT_IR) begin
      data_out = instruction_shift[0];
    end else if (state != SHIFT_DR) begin
      data_out = 1'b0;
    end else if (select_idcode) begin
      data_out = idcode_shift[0];
    end else if (select_control) begin
      data_out = control_shift[0];
    end else if (select_status) begin
      data_out = status_shift[0];
    end else begin
      data_out = bypass_bit;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo <= data_out;
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
