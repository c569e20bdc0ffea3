`timescale 1ns/1ps
`include "paths.vh"

module reset_xsim_tb;

  localparam real PLL_A_PERIOD = 0.853333;
  localparam real PLL_B_PERIOD = 1.28;
  localparam real TRC_PERIOD = 1.25;
  localparam real TRC_PHASE = 0.377;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RELEASE_DELAY = 0.01;
  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_SLACK = 64;
  localparam int CHECK_CYCLES = 64;
  localparam int READBACKS = 4;
  localparam int RECORD_WAIT = 200;
  // The queue-pair registers, expected PSNs and counters are cleared only at the fifth edge, because their reset
  // passes two synchronizer stages, the core reset register and their own reset copies.
  localparam int EDGES_NEEDED = 5;
  localparam real WATCHDOG_NS = 40000.0;

  logic pll_a;
  logic pll_b;
  logic rate_sel;
  logic core_rst_n;
  logic trc_clk;
  logic trc_rst_n;
  logic desc_tvalid;
  logic desc_tready;
  logic [255:0] desc_tdata;
  logic rec_tvalid;
  logic rec_tready;
  logic [255:0] rec_tdata;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rca dut (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .rate_sel    (rate_sel),
    .core_rst_n  (core_rst_n),
    .trc_clk     (trc_clk),
    .trc_rst_n   (trc_rst_n),
    .desc_tvalid (desc_tvalid),
    .desc_tready (desc_tready),
    .desc_tdata  (desc_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tdata   (rec_tdata),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The parser's copy of the mux clocks the descriptor source.
  wire source_clk = rate_sel ? pll_b : pll_a;
  wire root = `CORE_ROOT;

  string rate_name;
  string scenario;
  string prefix;
  real core_period;
  int short_edges;
  bit short_done;
  int failures;
  int source_edges;
  int trc_edges;

  // CLOCKS
  initial begin
    pll_a = 0;
    pll_b = 0;
    trc_clk = 0;
    scan_clk = 0;
    fork
      forever #(PLL_A_PERIOD / 2.0) pll_a = ~pll_a;
      forever #(PLL_B_PERIOD / 2.0) pll_b = ~pll_b;
      begin
        #(TRC_PHASE);
        forever #(TRC_PERIOD / 2.0) trc_clk = ~trc_clk;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  always @(posedge source_clk)
    source_edges++;

  always @(posedge trc_clk)
    trc_edges++;

  task automatic check(input string name, input real value, input real limit, input bit pass, input string form);
    if (!pass)
      failures++;
    $display("CHECK %s_%s %s %s %s", prefix, name, $sformatf(form, value), $sformatf(form, limit),
             pass ? "pass" : "FAIL");
  endtask

  // CORE ROOT MONITOR
  logic root_last;
  bit root_started;
  bit core_reset_on;
  int edges_in_reset;
  int fewest_edges;
  int root_unknown;
  real last_rise;
  real widest_gap;

  initial begin
    root_last = 1'bx;
    root_started = 0;
    root_unknown = 0;
    widest_gap = 0.0;
    fewest_edges = 1 << 30;
  end

  always @(root) begin
    if (root === 1'b1 && root_last === 1'b0) begin
      if (root_started && $realtime - last_rise > widest_gap)
        widest_gap = $realtime - last_rise;
      root_started = 1;
      last_rise = $realtime;
      if (core_reset_on)
        edges_in_reset++;
    end else if (root !== 1'b0 && root !== 1'b1 && root_started) begin
      root_unknown++;
    end
    root_last = root;
  end

  // OUTPUT MONITORS
  bit judging;
  int unknown_cycles;
  int records_seen;

  always @(negedge source_clk) begin
    if (judging && (desc_tready !== 1'b0 && desc_tready !== 1'b1)) begin
      if (unknown_cycles < 5)
        $display("xsim: desc_tready is %b at %.3f ns", desc_tready, $realtime);
      unknown_cycles++;
    end
  end

  always @(negedge trc_clk) begin
    if (judging) begin
      if (rec_tvalid !== 1'b0 && rec_tvalid !== 1'b1) begin
        if (unknown_cycles < 5)
          $display("xsim: rec_tvalid is %b at %.3f ns", rec_tvalid, $realtime);
        unknown_cycles++;
      end else if (rec_tvalid === 1'b1) begin
        if (^rec_tdata === 1'bx) begin
          if (unknown_cycles < 5)
            $display("xsim: rec_tdata unknown with rec_tvalid high at %.3f ns", $realtime);
          unknown_cycles++;
        end else begin
          records_seen += (rec_tdata[127:0] != 0) + (rec_tdata[255:128] != 0);
        end
      end
    end
  end

  // RESETS
  // Each reset is held for exactly eight rising edges of the selected source and of trc_clk, whichever ends later.
  // desc_tready must be low from the third core_clk edge at the mux output in a core reset until the reset ends. At
  // power-up the mux output is unknown for a few source cycles while its synchronizers settle, and only clean rising
  // edges count. With +short_edges=N the first core reset of the run ends after N clean edges instead, to see the
  // edge count fail. A core reset alone so cut is also shorter than 8 trc_clk cycles, so rec_tvalid can stay unknown.
  int ready_in_reset;

  task automatic watch_ready();
    wait (edges_in_reset >= 3);
    while (core_reset_on) begin
      @(negedge source_clk);
      if (core_reset_on && desc_tready !== 1'b0) begin
        if (ready_in_reset < 5)
          $display("xsim: desc_tready is %b in the core reset at %.3f ns", desc_tready, $realtime);
        ready_in_reset++;
      end
    end
  endtask

  task automatic apply_reset(input bit core, input bit trace);
    int source_start;
    int trc_start;
    source_start = source_edges;
    trc_start = trc_edges;
    if (core) begin
      core_rst_n = 0;
      core_reset_on = 1;
      edges_in_reset = 0;
      fork
        watch_ready();
      join_none
    end
    if (trace)
      trc_rst_n = 0;
    if (core && short_edges > 0 && !short_done) begin
      short_done = 1;
      wait (edges_in_reset >= short_edges);
      #(RELEASE_DELAY);
      release_core();
    end
    wait (source_edges - source_start >= RESET_CYCLES && trc_edges - trc_start >= RESET_CYCLES);
    #(RELEASE_DELAY);
    trc_rst_n = 1;
    if (core_reset_on)
      release_core();
  endtask

  task automatic release_core();
    core_rst_n = 1;
    core_reset_on = 0;
    if (edges_in_reset < fewest_edges)
      fewest_edges = edges_in_reset;
    $display("xsim: %0d core_clk edges at the mux output during the core reset", edges_in_reset);
  endtask

  task automatic wait_ready(input int limit, output int cycles);
    cycles = 0;
    while (desc_tready !== 1'b1 && cycles < limit) begin
      @(negedge source_clk);
      cycles++;
    end
  endtask

  task automatic send_readback(input logic [7:0] index);
    int stall;
    @(negedge source_clk);
    desc_tvalid = 1;
    desc_tdata = {4'h2, index, 244'b0};
    stall = 0;
    while (desc_tready !== 1'b1 && stall < RECORD_WAIT) begin
      @(negedge source_clk);
      stall++;
    end
    @(negedge source_clk);
    desc_tvalid = 0;
    desc_tdata = '0;
  endtask

  // One phase: a reset, the wait for desc_tready, a quiet window and readbacks, all judged from the end of the reset
  // unless the core domain was never reset.
  task automatic phase(input string name, input bit core, input bit trace, input bit judge);
    int cycles;
    int start_count;
    $display("xsim: phase %s", name);
    judging = 0;
    apply_reset(core, trace);
    if (!judge) begin
      repeat (SWEEP_CYCLES + SWEEP_SLACK) @(negedge source_clk);
      $display("xsim: phase %s not judged, the core domain keeps its unreset state after a trace reset alone", name);
      return;
    end
    judging = 1;
    wait_ready(SWEEP_CYCLES + SWEEP_SLACK, cycles);
    check({name, "_ready_cycles"}, cycles, SWEEP_CYCLES + SWEEP_SLACK, desc_tready === 1'b1, "%.0f");
    repeat (CHECK_CYCLES) @(negedge source_clk);
    start_count = records_seen;
    for (int index = 0; index < READBACKS; index++)
      send_readback(8'h00);
    repeat (RECORD_WAIT) @(negedge source_clk);
    check({name, "_records"}, records_seen - start_count, READBACKS, records_seen - start_count == READBACKS, "%.0f");
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("CHECK %s_finished 0 1 FAIL", prefix);
    $display("XSIM FAIL");
    $finish;
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("rate=%s", rate_name))
      rate_name = "full";
    if (!$value$plusargs("resets=%s", scenario))
      scenario = "both";
    prefix = {"xsim_", rate_name, "_", scenario};
    if (!$value$plusargs("short_edges=%d", short_edges))
      short_edges = 0;
    short_done = 0;
    failures = 0;
    ready_in_reset = 0;
    unknown_cycles = 0;
    records_seen = 0;
    judging = 0;
    core_reset_on = 0;
    rate_sel = rate_name == "half";
    core_period = rate_sel ? PLL_B_PERIOD : PLL_A_PERIOD;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    desc_tvalid = 0;
    desc_tdata = '0;
    rec_tready = 1;
    core_rst_n = 1;
    trc_rst_n = 1;

    if (scenario == "both") begin
      phase("powerup_both", 1, 1, 1);
      phase("core_alone", 1, 0, 1);
      phase("trace_alone", 0, 1, 1);
    end else if (scenario == "core") begin
      phase("powerup_core", 1, 0, 1);
      phase("trace_alone", 0, 1, 1);
    end else if (scenario == "trace") begin
      phase("powerup_trace", 0, 1, 0);
      phase("core_alone", 1, 0, 1);
    end else begin
      $display("CHECK %s_scenario 0 1 FAIL", prefix);
      failures++;
    end

    check("unknown_outputs", unknown_cycles, 0, unknown_cycles == 0, "%.0f");
    check("ready_in_core_reset", ready_in_reset, 0, ready_in_reset == 0, "%.0f");
    check("core_clk_edges_in_reset", fewest_edges, EDGES_NEEDED, fewest_edges >= EDGES_NEEDED, "%.0f");
    check("core_clk_unknown", root_unknown, 0, root_unknown == 0, "%.0f");
    check("core_clk_gap_ns", widest_gap, 1.5 * core_period, root_started && widest_gap <= 1.5 * core_period, "%.3f");
    if (failures == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

endmodule
