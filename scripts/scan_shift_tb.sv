`timescale 1ns/1ps
`include "chains.vh"

module scan_shift_tb;

  localparam real SCAN_PERIOD = 10.0;
  localparam real PLL_A_PERIOD = 0.853333;
  localparam real PLL_B_PERIOD = 1.28;
  localparam real TRC_PERIOD = 1.25;
  localparam int CHAINS = 16;
  localparam int COMPARED = 200;          // bits checked at scan_out of every chain after its fill
  localparam int CYCLES = `LONGEST + COMPARED;

  logic pll_a;
  logic pll_b;
  logic trc_clk;
  logic scan_clk;
  logic [255:0] desc_tdata;
  logic [255:0] rec_tdata;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic desc_tready;
  logic rec_tvalid;

  rca dut (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .rate_sel    (1'b0),
    .core_rst_n  (1'b1),
    .trc_clk     (trc_clk),
    .trc_rst_n   (1'b1),
    .desc_tvalid (1'b0),
    .desc_tready (desc_tready),
    .desc_tdata  (desc_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (1'b1),
    .rec_tdata   (rec_tdata),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic [15:0] history [CYCLES];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int seed;
  int length;
  bit inverted;
  logic expected;

  // The PLL and trace clocks keep running, as they do on the tester, and must not reach a flop in shift.
  initial begin
    pll_a = 0;
    pll_b = 0;
    trc_clk = 0;
    scan_clk = 0;
    desc_tdata = '0;
    fork
      forever #(PLL_A_PERIOD / 2.0) pll_a = ~pll_a;
      forever #(PLL_B_PERIOD / 2.0) pll_b = ~pll_b;
      forever #(TRC_PERIOD / 2.0) trc_clk = ~trc_clk;
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  // SHIFT
  // A bit set at falling edge k is taken by the first flop at the next rising edge and is seen at scan_out at falling
  // edge k + length, inverted once for every flop and inverter on the way.
  initial begin
    seed = 17;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = `LENGTHS >> (16 * chain) & 16'hFFFF;
        inverted = `PARITIES >> chain & 1;
        if (cycle >= length) begin
          expected = history[cycle - length][chain] ^ inverted;
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
      end
      history[cycle] = $random(seed);
      scan_in = history[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d bits compared", chain, compared[chain]);
      if (mismatches[chain] == 0 && compared[chain] >= COMPARED)
        $display("CHECK scan_chain%0d_mismatches %0d 0 pass", chain, mismatches[chain]);
      else
        $display("CHECK scan_chain%0d_mismatches %0d 0 FAIL", chain, mismatches[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
