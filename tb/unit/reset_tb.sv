// Reset synchronizer and bridging latencies in both domains.
`timescale 1ps/1fs
module reset_tb;

  real core_period = 853.333;
  real trc_period = 1250.0;

  logic core_clk = 1'b0;
  logic trc_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic trc_rst_n = 1'b0;
  logic core_rst;
  logic ready_rst;
  logic trc_rst;
  logic wr_hold;
  logic rd_hold;
  logic ready = 1'b0;                    // stands in for the top's desc_tready register

  rca_reset dut (
    .core_clk   (core_clk),
    .trc_clk    (trc_clk),
    .core_rst_n (core_rst_n),
    .trc_rst_n  (trc_rst_n),
    .core_rst   (core_rst),
    .ready_rst  (ready_rst),
    .trc_rst    (trc_rst),
    .wr_hold    (wr_hold),
    .rd_hold    (rd_hold)
  );

  always @(posedge core_clk) begin
    ready <= !ready_rst;
  end

  // CLOCKS AND EDGE COUNTS
  int      core_edges = 0;
  int      trc_edges = 0;
  realtime core_last = 0;
  realtime trc_last = 0;

  initial begin
    int core_ps;
    if ($value$plusargs("core_ps=%d", core_ps)) begin
      core_period = core_ps;
    end
    #($urandom_range(1000));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_edges++;
        core_last = $realtime;
      end
    end
  end

  initial begin
    #($urandom_range(1000));
    forever begin
      #(trc_period / 2.0);
      trc_clk = ~trc_clk;
      if (trc_clk) begin
        trc_edges++;
        trc_last = $realtime;
      end
    end
  end

  // LATENCY MONITORS
  int errors = 0;
  int core_mark = 0;
  int trc_mark = 0;
  int checked = 0;
  int hold_edges = 2;                    // wr_hold follows the trace reset after 2 edges, the core reset after 3
  bit judging = 1'b0;

  task automatic expect_edges(input string name, input int seen, input int wanted);
    if (judging) begin
      checked++;
      if (seen != wanted) begin
        errors++;
        $display("ERROR %0t: %s after %0d edges, expected %0d", $realtime, name, seen, wanted);
      end
    end
  endtask

  always @(ready_rst) expect_edges("ready_rst", core_edges - core_mark, 2);
  always @(core_rst) expect_edges("core_rst", core_edges - core_mark, 3);
  always @(wr_hold) expect_edges("wr_hold", core_edges - core_mark, hold_edges);
  always @(ready) expect_edges("desc_tready stand-in", core_edges - core_mark, 3);
  always @(trc_rst) expect_edges("trc_rst", trc_edges - trc_mark, 2);
  always @(rd_hold) expect_edges("rd_hold", trc_edges - trc_mark, 2);

  // Wait for a moment at least 20 ps away from every clock edge
  task automatic quiet_moment();
    realtime core_next;
    realtime trc_next;
    forever begin
      #($urandom_range(2000) + 1);
      core_next = core_last + core_period;
      trc_next = trc_last + trc_period;
      if ($realtime - core_last > 20.0 && core_next - $realtime > 20.0 &&
          $realtime - trc_last > 20.0 && trc_next - $realtime > 20.0) begin
        break;
      end
    end
  endtask

  task automatic drive(input logic core_level, input logic trc_level);
    quiet_moment();
    core_mark = core_edges;
    trc_mark = trc_edges;
    hold_edges = trc_level != trc_rst_n && (core_level == core_rst_n || !trc_level) ? 2 : 3;
    core_rst_n = core_level;
    trc_rst_n = trc_level;
    #(10.0 * (core_period > trc_period ? core_period : trc_period));
  endtask

  // SEQUENCE
  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #20000;
    drive(1'b1, 1'b1);
    judging = 1'b1;
    repeat (30) begin
      drive(1'b0, 1'b1);
      drive(1'b1, 1'b1);
      drive(1'b1, 1'b0);
      drive(1'b1, 1'b1);
      drive(1'b0, 1'b0);
      drive(1'b1, 1'b1);
    end
    $display("latencies checked %0d", checked);
    if (errors == 0 && checked == 30 * 28) begin
      $display("RESET TEST PASS");
    end else begin
      $display("RESET TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
