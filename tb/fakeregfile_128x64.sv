// Simulation model of the 128x64 1R1W register-file macro with its real ports.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // FAULT INJECTION
  // +sram_fault=PATH:ADDRESS:BIT:VALUE makes one bit of the instance whose
  // hierarchical name ends in PATH read as VALUE at ADDRESS (hex address).
  string fault_arg;
  string fault_path;
  string my_path;
  logic  fault_enable;
  int    fault_address;
  int    fault_bit;
  int    fault_value;
  int    separator;

  initial begin
    fault_enable = 1'b0;
    my_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_arg)) begin
      separator = -1;
      for (int index = 0; index < fault_arg.len(); index++) begin
        if (fault_arg[index] == ":" && separator < 0) begin
          separator = index;
        end
      end
      if (separator > 0) begin
        fault_path = fault_arg.substr(0, separator - 1);
        void'($sscanf(fault_arg.substr(separator + 1, fault_arg.len() - 1), "%h:%d:%d", fault_address, fault_bit, fault_value));
        if (my_path.len() >= fault_path.len()) begin
          if (my_path.substr(my_path.len() - fault_path.len(), my_path.len() - 1) == fault_path) begin
            fault_enable = 1'b1;
          end
        end
      end
    end
  end

  // READ PORT
  // A read of the row written at the same edge returns an unpredictable
  // word, because the macro does not define read during write.
  logic [63:0] read_word;

  always_comb begin
    read_word = memory[raddr_in];
    if (fault_enable && raddr_in == fault_address[6:0]) begin
      read_word[fault_bit] = fault_value[0];
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && waddr_in == raddr_in) begin
        rdata_out <= {$urandom(), $urandom()};
      end else begin
        rdata_out <= read_word;
      end
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
