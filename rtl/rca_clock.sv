// Glitch-free core clock multiplexer of pll_a, pll_b and scan_clk.
module rca_clock (
  input  logic pll_a,
  input  logic pll_b,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rate_sel,
  output logic core_clk
);

  logic sync_clk_a;
  logic sync_clk_b;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic test_mode_n;

  // SYNCHRONIZER CLOCKS
  // The enable flops shift on scan_clk in test mode, off the core path.
  rca_clock_mux u_sync_clk_a (
    .clk0    (pll_a),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (sync_clk_a)
  );

  rca_clock_mux u_sync_clk_b (
    .clk0    (pll_b),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (sync_clk_b)
  );

  // CROSS-COUPLED ENABLES
  // A source is enabled only once the other side's enable is seen low. The
  // select zeroes the deselected side's first stage, so the pair settles from
  // any state without a reset and core_clk runs through every core reset.
  assign request_a = ~rate_sel & ~enable_b;
  assign request_b = rate_sel & ~enable_a;

  rca_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_a (
    .clk      (sync_clk_a),
    .data_in  (request_a),
    .data_out (enable_a)
  );

  rca_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_b (
    .clk      (sync_clk_b),
    .data_in  (request_b),
    .data_out (enable_b)
  );

  // SOURCE GATES
  rca_clock_gate u_gate_a (
    .clk         (pll_a),
    .enable      (enable_a),
    .test_enable (scan_en),
    .gated_clk   (gated_a)
  );

  rca_clock_gate u_gate_b (
    .clk         (pll_b),
    .enable      (enable_b),
    .test_enable (scan_en),
    .gated_clk   (gated_b)
  );

  // CORE ROOT
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO222x2_ASAP7_75t_R u_root (
    .A1 (gated_a),
    .A2 (test_mode_n),
    .B1 (gated_b),
    .B2 (test_mode_n),
    .C1 (scan_clk),
    .C2 (test_mode),
    .Y  (core_clk)
  );

endmodule
