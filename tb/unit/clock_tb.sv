// Core clock multiplexer switching between FULL and HALF, and SHIFT.
`timescale 1ps/1fs
module clock_tb;

  localparam real PLL_A_HALF = 853.333 / 2.0;
  localparam real PLL_B_HALF = 1280.0 / 2.0;
  localparam real SCAN_HALF = 5000.0;
  localparam real TOLERANCE = 0.01;
  localparam real SETTLE = 10000.0;
  localparam real MIN_SELECT_HOLD = 8.0 * 1280.0;

  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rate_sel = 1'b0;
  logic core_clk;

  rca_clock dut (
    .pll_a     (pll_a),
    .pll_b     (pll_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rate_sel  (rate_sel),
    .core_clk  (core_clk)
  );

  // SOURCES
  initial begin
    #($urandom_range(1000));
    forever #(PLL_A_HALF) pll_a = ~pll_a;
  end

  initial begin
    #($urandom_range(1000));
    forever #(PLL_B_HALF) pll_b = ~pll_b;
  end

  initial begin
    #($urandom_range(1000));
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // PULSE MONITOR
  int      errors = 0;
  int      pulses = 0;
  realtime last_edge = 0;
  realtime shortest = 1.0e9;
  realtime last_rise = 0;
  realtime period = 0;
  bit      started = 1'b0;

  always @(core_clk) begin
    if (started && test_mode == 1'b0) begin
      if ($realtime - last_edge < shortest) begin
        shortest = $realtime - last_edge;
      end
      if ($realtime - last_edge < PLL_A_HALF - TOLERANCE) begin
        errors++;
        $display("ERROR %0t: core_clk %s pulse of %0.3f ps", $realtime, core_clk ? "low" : "high",
                 $realtime - last_edge);
      end
      pulses++;
    end
    if (core_clk === 1'b1) begin
      period = $realtime - last_rise;
      last_rise = $realtime;
    end
    last_edge = $realtime;
  end

  // Expect a run of core_clk periods from one source
  task automatic expect_period(input real expected, input string name);
    repeat (3) @(posedge core_clk);
    repeat (8) begin
      @(posedge core_clk);
      if (period < expected - TOLERANCE || period > expected + TOLERANCE) begin
        errors++;
        $display("ERROR %0t: %s period %0.3f ps, expected %0.3f", $realtime, name, period, expected);
      end
    end
  endtask

  // The new source must run within SETTLE of a select change
  task automatic switch_to(input logic select, input real expected, input string name);
    rate_sel = select;
    #(SETTLE);
    expect_period(expected, name);
  endtask

  // SEQUENCE
  int seed;
  int switches = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // The enable flops start in any state and take no reset
    #20000;
    started = 1'b1;
    expect_period(2.0 * PLL_A_HALF, "FULL");

    repeat (20) begin
      #($urandom_range(40000));
      switch_to(1'b1, 2.0 * PLL_B_HALF, "HALF");
      #($urandom_range(40000));
      switch_to(1'b0, 2.0 * PLL_A_HALF, "FULL");
      switches += 2;
    end

    // Quick toggles at the shortest select hold of eight pll_b cycles, so a
    // change often lands before core_clk has moved to the last source
    repeat (40) begin
      rate_sel = ~rate_sel;
      #(MIN_SELECT_HOLD + $urandom_range(4000));
    end
    switch_to(1'b0, 2.0 * PLL_A_HALF, "FULL");

    // SHIFT: scan_clk on the root, gates open on scan_en. test_mode is static,
    // so pulses are not judged across its changes.
    started = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20000;
    expect_period(2.0 * SCAN_HALF, "SHIFT");
    test_mode = 1'b0;
    scan_en = 1'b0;
    #20000;
    started = 1'b1;
    expect_period(2.0 * PLL_A_HALF, "FULL after SHIFT");

    $display("switches %0d, pulses %0d, shortest pulse %0.3f ps", switches, pulses, shortest);
    if (errors == 0) begin
      $display("CLOCK TEST PASS");
    end else begin
      $display("CLOCK TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
