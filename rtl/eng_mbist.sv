// March C- memory test over the eight row macros of one engine.
module eng_mbist (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         bist_start,
  output logic         bist_active,
  output logic         bist_read_enable,
  output logic [6:0]   bist_read_address,
  output logic         bist_write_enable,
  output logic [6:0]   bist_write_address,
  output logic [63:0]  bist_write_data,
  input  logic [511:0] bist_read_data,
  output logic         bist_done,
  output logic [7:0]   bist_fail,
  output logic [55:0]  bist_fail_addr
);

  // MARCH ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       gap;             // idle cycle between elements
  logic [2:0] element;
  logic [6:0] address;
  logic       element_down;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       element_end;
  logic       issue;

  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_reads = (element != 3'd0);
  assign element_writes = (element != LAST_ELEMENT);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign element_end = element_down ? (address == 7'd0) : (address == 7'd127);
  assign issue = running && !gap;

  // SEQUENCER
  // The gap cycle keeps the last write of one element off the edge where the
  // next element reads the same row, because 2 ends on row 127 and 3 starts there.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      gap <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
    end else if (bist_start && !bist_active) begin
      running <= 1'b1;
      gap <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
    end else if (running) begin
      if (gap) begin
        gap <= 1'b0;
        address <= element_down ? 7'd127 : 7'd0;
      end else if (element_end) begin
        if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end else begin
          gap <= 1'b1;
          element <= element + 3'd1;
        end
      end else if (element_down) begin
        address <= address - 7'd1;
      end else begin
        address <= address + 7'd1;
      end
    end
  end

  // READ ISSUE
  logic       issue_valid;
  logic       issue_writes;
  logic       issue_write_value;
  logic       issue_read_value;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_read_enable <= 1'b0;
      issue_valid <= 1'b0;
      issue_writes <= 1'b0;
    end else begin
      bist_read_enable <= issue && element_reads;
      issue_valid <= issue;
      issue_writes <= issue && element_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_read_address <= 7'd0;
      issue_write_value <= 1'b0;
      issue_read_value <= 1'b0;
    end else if (issue) begin
      bist_read_address <= address;
      issue_write_value <= write_value;
      issue_read_value <= read_value;
    end
  end

  // WRITE ISSUE
  // Each row is written one cycle after its read was launched, so the read
  // and the write of one row never meet at the same macro edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_write_enable <= 1'b0;
      bist_write_address <= 7'd0;
      bist_write_data <= 64'd0;
    end else begin
      bist_write_enable <= issue_writes;
      if (issue_valid) begin
        bist_write_address <= bist_read_address;
        bist_write_data <= {64{issue_write_value}};
      end
    end
  end

  // COMPARE PIPELINE
  logic       compare_valid;
  logic       compare_value;
  logic [6:0] compare_address;
  logic       check_valid;
  logic [6:0] check_address;
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      compare_valid <= 1'b0;
      compare_value <= 1'b0;
      compare_address <= 7'd0;
      check_valid <= 1'b0;
      check_address <= 7'd0;
      mismatch <= 8'd0;
    end else begin
      compare_valid <= bist_read_enable;
      compare_value <= issue_read_value;
      compare_address <= bist_read_address;
      check_valid <= compare_valid;
      check_address <= compare_address;
      for (int macro = 0; macro < 8; macro++) begin
        if (compare_value) begin
          mismatch[macro] <= compare_valid && !(&bist_read_data[64*macro +: 64]);
        end else begin
          mismatch[macro] <= compare_valid && (|bist_read_data[64*macro +: 64]);
        end
      end
    end
  end

  // FIRST FAILURE
  logic [7:0]  fail;
  logic [55:0] fail_address;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fail <= 8'd0;
      fail_address <= 56'd0;
    end else if (bist_start && !bist_active) begin
      fail <= 8'd0;
      fail_address <= 56'd0;
    end else if (check_valid) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (mismatch[macro] && !fail[macro]) begin
          fail[macro] <= 1'b1;
          fail_address[7*macro +: 7] <= check_address;
        end
      end
    end
  end

  // COMPLETION
  // The results change only at the edge that sets bist_done. A start or a
  // core reset clears bist_done and leaves the results as they are, so the
  // TAP, which reads them only while its synchronized copy of bist_done is
  // high, never pairs a done bit with results that are changing or cleared.
  // The results have no reset: until the first completion they are unknown,
  // and the TAP reads 0 for them because bist_done is low.
  logic finishing;
  logic pipeline_busy;

  assign pipeline_busy = issue_valid || bist_read_enable || bist_write_enable || compare_valid || check_valid;
  assign finishing = bist_active && !running && !pipeline_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_active <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_start && !bist_active) begin
      bist_active <= 1'b1;
      bist_done <= 1'b0;
    end else if (finishing) begin
      bist_active <= 1'b0;
      bist_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && finishing) begin
      bist_fail <= fail;
      bist_fail_addr <= fail_address;
    end
  end

endmodule
