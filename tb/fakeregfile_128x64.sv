// Simulation model of the 128x64 1R1W register-file macro with its real ports.

// READS AND WRITES
// Every instance counts its read edges here under its plain hierarchical
// name, so the bench can compare them with the reads that it fed without a
// path into the design, which a flattened netlist would not keep. While the
// bench watches, each write edge also queues its instance and address until
// the bench takes them.
package sram_access;
  localparam int MACROS = 64;

  string       names [0:MACROS-1];
  int unsigned counts [0:MACROS-1];
  int          total = 0;
  logic        watching = 1'b0;
  int          write_slots [$];
  int          write_addresses [$];

  function automatic int enroll(string name);
    if (total >= MACROS) begin
      return -1;
    end
    names[total] = name;
    counts[total] = 0;
    total++;
    return total - 1;
  endfunction

  function automatic void count(int slot);
    if (slot >= 0) begin
      counts[slot]++;
    end
  endfunction

  function automatic void wrote(int slot, int address);
    if (slot >= 0 && watching) begin
      write_slots.push_back(slot);
      write_addresses.push_back(address);
    end
  endfunction
endpackage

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

  import sram_access::enroll;
  import sram_access::count;
  import sram_access::wrote;

  logic [63:0] memory [0:127];
  int          slot;

  // FAULT INJECTION
  // +sram_fault=PATH:ADDRESS:BIT:VALUE makes one bit of the instance whose
  // hierarchical name ends in PATH read as VALUE at ADDRESS (hex address).
  // +sram_fault2 and +sram_fault3 add more stuck bits in the same format.
  // +sram_couple=PATH:AGGRESSOR:VICTIM:BIT (hex addresses) sets the bit at
  // VICTIM whenever a write stores 1 in the same bit at AGGRESSOR.
  string fault_arg;
  string fault_path;
  string my_path;
  logic  fault_enable;
  int    fault_address;
  int    fault_bit;
  int    fault_value;
  int    separator;
  logic  fault2_enable;
  int    fault2_address;
  int    fault2_bit;
  int    fault2_value;
  logic  fault3_enable;
  int    fault3_address;
  int    fault3_bit;
  int    fault3_value;
  logic  couple_enable;
  int    couple_aggressor;
  int    couple_victim;
  int    couple_bit;

  // Names are compared without escapes and without the u_ that starts each
  // level, because a flattened netlist writes this instance as
  // \u_u_bank0.u_word0.u_macro where the RTL has u_bank0.u_word0.u_macro.
  function automatic string plain(string name);
    string result;
    bit    level_start;
    int    index;
    result = "";
    level_start = 1'b1;
    index = 0;
    while (index < name.len()) begin
      if (name[index] == "\\" || name[index] == " ") begin
        index++;
      end else if (level_start && index + 1 < name.len() && name[index] == "u" && name[index + 1] == "_") begin
        index += 2;
      end else begin
        result = {result, name.substr(index, index)};
        level_start = (name[index] == ".");
        index++;
      end
    end
    return result;
  endfunction

  // the text after PATH: when PATH ends this instance's name, else ""
  function automatic string matched(string argument);
    int split;
    string path;
    split = -1;
    for (int index = 0; index < argument.len(); index++) begin
      if (argument[index] == ":" && split < 0) begin
        split = index;
      end
    end
    if (split <= 0) begin
      return "";
    end
    path = plain(argument.substr(0, split - 1));
    if (my_path.len() < path.len()) begin
      return "";
    end
    if (my_path.substr(my_path.len() - path.len(), my_path.len() - 1) != path) begin
      return "";
    end
    return argument.substr(split + 1, argument.len() - 1);
  endfunction

  initial begin
    fault_enable = 1'b0;
    my_path = plain($sformatf("%m"));
    slot = enroll(my_path);
    if ($value$plusargs("sram_fault=%s", fault_arg)) begin
      separator = -1;
      for (int index = 0; index < fault_arg.len(); index++) begin
        if (fault_arg[index] == ":" && separator < 0) begin
          separator = index;
        end
      end
      if (separator > 0) begin
        fault_path = plain(fault_arg.substr(0, separator - 1));
        void'($sscanf(fault_arg.substr(separator + 1, fault_arg.len() - 1), "%h:%d:%d", fault_address, fault_bit, fault_value));
        if (my_path.len() >= fault_path.len()) begin
          if (my_path.substr(my_path.len() - fault_path.len(), my_path.len() - 1) == fault_path) begin
            fault_enable = 1'b1;
          end
        end
      end
    end
    fault2_enable = 1'b0;
    fault3_enable = 1'b0;
    couple_enable = 1'b0;
    if ($value$plusargs("sram_fault2=%s", fault_arg) && matched(fault_arg) != "") begin
      void'($sscanf(matched(fault_arg), "%h:%d:%d", fault2_address, fault2_bit, fault2_value));
      fault2_enable = 1'b1;
    end
    if ($value$plusargs("sram_fault3=%s", fault_arg) && matched(fault_arg) != "") begin
      void'($sscanf(matched(fault_arg), "%h:%d:%d", fault3_address, fault3_bit, fault3_value));
      fault3_enable = 1'b1;
    end
    if ($value$plusargs("sram_couple=%s", fault_arg) && matched(fault_arg) != "") begin
      void'($sscanf(matched(fault_arg), "%h:%h:%d", couple_aggressor, couple_victim, couple_bit));
      couple_enable = 1'b1;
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
    if (fault2_enable && raddr_in == fault2_address[6:0]) begin
      read_word[fault2_bit] = fault2_value[0];
    end
    if (fault3_enable && raddr_in == fault3_address[6:0]) begin
      read_word[fault3_bit] = fault3_value[0];
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      count(slot);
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
      wrote(slot, int'(waddr_in));
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (couple_enable && waddr_in == couple_aggressor[6:0] && wmask_in[couple_bit] && wdata_in[couple_bit]) begin
        memory[couple_victim[6:0]][couple_bit] <= 1'b1;
      end
    end
  end

endmodule
