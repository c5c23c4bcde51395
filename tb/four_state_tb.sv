`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 1.122;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real TAP_RESET_NS = 10.0;     // minimum trst_n low time
  localparam int RESET_CYCLES = 8;         // minimum rst_n low time in clk cycles
  localparam int RING_RESET_CYCLES = 2;    // minimum ring_rst_n low time in ring_clk cycles
  localparam int CLEAR_CYCLES_MAX = 160;   // core release to every engine ready
  localparam int RUN_CYCLES = 400;         // core release to end of run
  localparam int SCAN_WIDTH = 45;          // at least the top's scan width

  // PORTS
  logic                  clk;
  logic                  rst_n;
  logic                  rast_valid;
  logic                  rast_ready;
  logic [351:0]          rast_data;
  logic                  shd_valid;
  logic                  shd_ready;
  logic [255:0]          shd_data;
  logic [2:0]            shd_engine;
  logic [7:0]            shd_tile_x;
  logic [7:0]            shd_tile_y;
  logic [7:0]            shd_sample;
  logic                  shd_last;
  logic                  l2w_in_valid;
  logic [271:0]          l2w_in_data;
  logic                  l2w_out_valid;
  logic [271:0]          l2w_out_data;
  logic                  l2e_in_valid;
  logic [271:0]          l2e_in_data;
  logic                  l2e_out_valid;
  logic [271:0]          l2e_out_data;
  logic                  ring_clk;
  logic                  ring_rst_n;
  logic                  ring_in_valid;
  logic [15:0]           ring_in_data;
  logic                  ring_out_valid;
  logic [15:0]           ring_out_data;
  logic                  tck;
  logic                  trst_n;
  logic                  tap_tms;
  logic                  tap_tdi;
  logic                  tap_tdo;
  logic                  tap_tdo_en;
  logic                  test_mode;
  logic                  scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire  [SCAN_WIDTH-1:0] scan_out;

  dve dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_data      (rast_data),
    .shd_valid      (shd_valid),
    .shd_ready      (shd_ready),
    .shd_data       (shd_data),
    .shd_engine     (shd_engine),
    .shd_tile_x     (shd_tile_x),
    .shd_tile_y     (shd_tile_y),
    .shd_sample     (shd_sample),
    .shd_last       (shd_last),
    .l2w_in_valid   (l2w_in_valid),
    .l2w_in_data    (l2w_in_data),
    .l2w_out_valid  (l2w_out_valid),
    .l2w_out_data   (l2w_out_data),
    .l2e_in_valid   (l2e_in_valid),
    .l2e_in_data    (l2e_in_data),
    .l2e_out_valid  (l2e_out_valid),
    .l2e_out_data   (l2e_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_tdo_en     (tap_tdo_en),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  int unsigned seed;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // TCK stays at one level for the whole run, random unless +tck_level is given
  int tck_level;

  initial begin
    #0;
    tck = 1'($urandom());
    if ($value$plusargs("tck_level=%d", tck_level)) begin
      tck = 1'(tck_level);
    end
  end

  // RESETS AND INPUTS
  logic tap_reset_done;
  logic core_reset_done;
  logic ring_reset_done;
  logic inputs_driven;

  initial begin
    tap_reset_done = 1'b0;
    core_reset_done = 1'b0;
    ring_reset_done = 1'b0;
    inputs_driven = 1'b0;
    {rst_n, rast_valid, rast_data, shd_ready} = 'x;
    {l2w_in_valid, l2w_in_data, l2e_in_valid, l2e_in_data} = 'x;
    {ring_rst_n, ring_in_valid, ring_in_data} = 'x;
    {trst_n, tap_tms, tap_tdi, test_mode, scan_en, scan_in} = 'x;

    // a few cycles with every input unknown
    repeat (3) @(negedge clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = {SCAN_WIDTH{1'b0}};
    tap_tms = 1'($urandom());
    tap_tdi = 1'($urandom());
    trst_n = 1'b0;
    rst_n = 1'b0;
    inputs_driven = 1'b1;
    fork
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        tap_reset_done = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_reset_done = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_reset_done = 1'b1;
      end
    join
  end

  // Valids are random while the port's reset is asserted and idle after it.
  // The L2 column has no reset, so its valids are idle from the first
  // asserted reset on and only its data stays unknown.
  always @(negedge clk) begin
    if (inputs_driven) begin
      rast_valid <= core_reset_done ? 1'b0 : 1'($urandom());
      shd_ready <= 1'($urandom());
      l2w_in_valid <= 1'b0;
      l2e_in_valid <= 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (inputs_driven) begin
      ring_in_valid <= ring_reset_done ? 1'b0 : 1'($urandom());
    end
  end

  // CHECKS
  int   errors;
  int   cycles;
  int   ready_cycle [8];
  logic all_ready;

  string reported [$];

  // each unknown output is printed once, at its first failing sample
  task automatic expect_known(input string name, input logic value);
    logic seen;
    if ($isunknown(value)) begin
      errors++;
      seen = 1'b0;
      foreach (reported[index]) begin
        if (reported[index] == name) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        reported.push_back(name);
        $display("FOUR STATE ERROR %0t: %s is %b after reset", $realtime, name, value);
      end
    end
  endtask

  // TAP outputs while TCK is still, from the trst_n pulse on
  always @(negedge clk) begin
    if (tap_reset_done) begin
      expect_known("tap_tdo_en", tap_tdo_en);
      if (tap_tdo_en !== 1'b0) begin
        expect_known("tap_tdo", tap_tdo);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_done) begin
      expect_known("ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    errors = 0;
    all_ready = 1'b0;
    for (int engine = 0; engine < 8; engine++) begin
      ready_cycle[engine] = -1;
    end
    wait (core_reset_done && ring_reset_done && tap_reset_done);
    @(negedge clk);

    for (cycles = 0; cycles < RUN_CYCLES; cycles++) begin
      expect_known("rast_ready", rast_ready);
      expect_known("shd_valid", shd_valid);
      expect_known("shd_last", shd_last);
      expect_known("l2w_out_valid", l2w_out_valid);
      expect_known("l2e_out_valid", l2e_out_valid);

      // NO BIST
      if (dut.bist_start !== 8'd0) begin
        errors++;
        $display("FOUR STATE ERROR %0t: bist_start is %b", $realtime, dut.bist_start);
      end
      if (dut.bist_done !== 8'd0) begin
        errors++;
        $display("FOUR STATE ERROR %0t: bist_done is %b", $realtime, dut.bist_done);
      end

      // CLEAR SWEEP
      // Each engine's ready must rise once the sweep ends and stay high,
      // because nothing is sent and a BIST run would drop it.
      for (int engine = 0; engine < 8; engine++) begin
        if (ready_cycle[engine] < 0 && dut.quad_ready[engine] === 1'b1) begin
          ready_cycle[engine] = cycles;
        end else if (ready_cycle[engine] >= 0 && dut.quad_ready[engine] !== 1'b1) begin
          errors++;
          $display("FOUR STATE ERROR %0t: engine %0d ready fell to %b", $realtime, engine, dut.quad_ready[engine]);
          ready_cycle[engine] = -2;
        end
      end
      @(negedge clk);
    end

    for (int engine = 0; engine < 8; engine++) begin
      if (ready_cycle[engine] < 0 || ready_cycle[engine] > CLEAR_CYCLES_MAX) begin
        errors++;
        $display("FOUR STATE ERROR engine %0d ready after %0d cycles (limit %0d)", engine, ready_cycle[engine], CLEAR_CYCLES_MAX);
      end
    end
    if (rast_ready !== 1'b1) begin
      errors++;
      $display("FOUR STATE ERROR rast_ready is %b at the end", rast_ready);
    end

    $display("FOUR STATE engine ready %0d cycles after rst_n release, rast_ready %b, tap_tdo_en %b, tck held at %b", ready_cycle[0], rast_ready, tap_tdo_en, tck);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule
