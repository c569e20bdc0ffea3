`timescale 1ns/1fs
`include "paths.vh"

module rate_switch_tb;

  // The relaxed run stretches every clock alike, so that a netlist that misses setup at SS can still be compared.
  localparam real PLL_A_PERIOD = `PERIOD_SCALE * 1.0 / 1.171875;
  localparam real PLL_B_PERIOD = `PERIOD_SCALE * 1.28;
  localparam real TRC_PERIOD = `PERIOD_SCALE * 1.25;
  localparam real TRC_PHASE = `PERIOD_SCALE * 0.377;
  localparam real SCAN_PERIOD = 10.0;
  localparam real MIN_PULSE_NS = PLL_A_PERIOD / 2.0;
  localparam int MAX_ITEMS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int POWERUP_CYCLES = 24;
  localparam int SWITCH_WAIT = 64;         // pll_b cycles with the link idle after each change of rate_sel
  localparam int STALL_LIMIT = 4000;
  localparam int MAX_REPORTS = 10;

  localparam int OP_DESC = 0;
  localparam int OP_RATE = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_IDLE = 9;
  localparam int OP_END = 15;

  localparam int MASK_WAY = 1;
  localparam int MASK_DROPPED_CAPSULE = 2;
  localparam int MASK_COUNTER_VALUE = 3;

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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

  // The parser's mux and tree match the block's, so the source is clocked from the desc_tready register's clock pin.
  // From the ideal PLL edges it would sample desc_tready half a period after the PLL edge, which at SS comes before
  // the tree's insertion delay and the register's output path have passed, and would see each handshake a cycle late.
  wire source_clk = `PARSER_CLOCK;
  wire root = `CORE_ROOT;

  logic [287:0] items [MAX_ITEMS];
  logic [135:0] expected [MAX_RECORDS];
  int accepted;
  int pointer;
  int mismatches;
  int switches;
  bit finished;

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

  // PULSES AT THE MUX OUTPUT
  // Every high and low phase at the root is measured once the power-up reset has ended. The mean phases of each rate
  // are taken away from the switches, where one low phase is stretched by design.
  bit measuring;
  bit steady;
  bit primed;                              // an edge has been seen since measuring began
  logic root_last;
  real last_edge;
  real shortest;
  real shortest_at;
  int pulses;
  int root_unknown;
  real high_sum [2];
  real low_sum [2];
  int high_count [2];
  int low_count [2];
  real high_min [2];
  real low_min [2];
  real window_high_min;
  real window_low_min;
  int window_pulses;

  initial begin
    measuring = 0;
    steady = 0;
    primed = 0;
    root_last = 1'bx;
    pulses = 0;
    root_unknown = 0;
    shortest = 1.0e9;
    window_high_min = 1.0e9;
    window_low_min = 1.0e9;
    window_pulses = 0;
    for (int rate = 0; rate < 2; rate++) begin
      high_sum[rate] = 0.0;
      low_sum[rate] = 0.0;
      high_count[rate] = 0;
      low_count[rate] = 0;
      high_min[rate] = 1.0e9;
      low_min[rate] = 1.0e9;
    end
  end

  always @(root) begin
    real width;
    if (measuring) begin
      if (root !== 1'b0 && root !== 1'b1) begin
        root_unknown++;
      end else if (primed && (root_last === 1'b0 || root_last === 1'b1)) begin
        width = $realtime - last_edge;
        pulses++;
        if (width < shortest) begin
          shortest = width;
          shortest_at = $realtime;
        end
        if (steady && root === 1'b0) begin
          high_sum[rate_sel] += width;
          high_count[rate_sel]++;
          if (width < high_min[rate_sel])
            high_min[rate_sel] = width;
        end else if (steady) begin
          low_sum[rate_sel] += width;
          low_count[rate_sel]++;
          if (width < low_min[rate_sel])
            low_min[rate_sel] = width;
        end else begin
          window_pulses++;
          if (root === 1'b0 && width < window_high_min)
            window_high_min = width;
          if (root === 1'b1 && width < window_low_min)
            window_low_min = width;
        end
      end
    end
    primed = measuring;
    root_last = root;
    last_edge = $realtime;
  end

  // RECORDS
  function automatic logic [127:0] mask_of(input logic [1:0] kind);
    logic [127:0] mask;
    mask = '1;
    case (kind)
      MASK_WAY: mask[30:29] = 2'b0;
      MASK_DROPPED_CAPSULE: mask[38:8] = '0;
      MASK_COUNTER_VALUE: mask[31:0] = '0;
      default: ;
    endcase
    return mask;
  endfunction

  task automatic receive(input logic [127:0] value);
    logic [127:0] mask;
    if (pointer >= accepted) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS)
        $display("rate: record %032h with no accepted descriptor left", value);
      return;
    end
    mask = mask_of(expected[pointer][129:128]);
    if (((value ^ expected[pointer][127:0]) & mask) != '0 || ^value === 1'bx) begin
      mismatches++;
      if (mismatches <= MAX_REPORTS)
        $display("rate: record %0d is %032h, the model gives %032h", pointer, value, expected[pointer][127:0]);
    end
    pointer++;
  endtask

  initial begin
    rec_tready = 1;
    forever begin
      @(negedge trc_clk);
      if (rec_tvalid === 1'b1 && trc_rst_n) begin
        if (rec_tdata[127:0] == '0) begin
          mismatches++;
          $display("rate: null record in the lower half of a beat at %.3f ns", $realtime);
        end else begin
          receive(rec_tdata[127:0]);
        end
        if (rec_tdata[255:128] != '0)
          receive(rec_tdata[255:128]);
      end else if (rec_tvalid !== 1'b0 && trc_rst_n) begin
        mismatches++;
        $display("rate: rec_tvalid is %b at %.3f ns", rec_tvalid, $realtime);
      end
    end
  end

  // DESCRIPTORS
  bit ready_seen;

  task automatic tick();
    @(negedge source_clk);
    ready_seen = desc_tready === 1'b1;
  endtask

  task automatic offer(input logic [255:0] data);
    int stall;
    desc_tvalid = 1;
    desc_tdata = data;
    stall = 0;
    while (!ready_seen) begin
      tick();
      stall++;
      if (stall > STALL_LIMIT) begin
        $display("rate: descriptor %0d not accepted in %0d cycles", accepted, STALL_LIMIT);
        finish_run();
      end
    end
    tick();
    accepted++;
    desc_tvalid = 0;
  endtask

  task automatic drain(input int extra);
    int waited;
    waited = 0;
    while (pointer < accepted) begin
      tick();
      waited++;
      if (waited > STALL_LIMIT) begin
        $display("rate: %0d records missing after the input went idle", accepted - pointer);
        finish_run();
      end
    end
    repeat (16 + extra) tick();
  endtask

  task automatic switch_rate(input bit half);
    if (pointer != accepted)
      $display("rate: switch with %0d records in flight", accepted - pointer);
    steady = 0;
    rate_sel = half;
    switches++;
    // Progress line, so that a long delayed run can be judged before it ends.
    $display("rate: switch %0d to %s at %.1f ns, %0d descriptors, %0d records, %0d mismatches, shortest high %.3f ps, shortest low %.3f ps so far",
             switches, half ? "HALF" : "FULL", $realtime, accepted, pointer, mismatches,
             (high_min[0] < window_high_min ? high_min[0] : window_high_min) * 1000.0,
             (low_min[0] < window_low_min ? low_min[0] : window_low_min) * 1000.0);
    $fflush();
    repeat (SWITCH_WAIT) @(negedge pll_b);
    repeat (2) tick();
    steady = 1;
  endtask

  task automatic finish_run();
    real high;
    real low;
    if (finished)
      return;
    finished = 1;
    $display("rate: %0d descriptors accepted, %0d records compared, %0d switches, %0d pulses measured", accepted,
             pointer, switches, pulses);
    $display("rate: shortest pulse %.3f ps at %.3f ns, half a pll_a period %.3f ps", shortest * 1000.0, shortest_at,
             MIN_PULSE_NS * 1000.0);
    $display("rate: switch windows %0d pulses, shortest high %.3f ps, shortest low %.3f ps", window_pulses,
             window_high_min * 1000.0, window_low_min * 1000.0);
    for (int rate = 0; rate < 2; rate++) begin
      high = high_count[rate] > 0 ? high_sum[rate] / high_count[rate] : 0.0;
      low = low_count[rate] > 0 ? low_sum[rate] / low_count[rate] : 0.0;
      $display("rate: %s steady %0d pulses, mean high %.3f ps, mean low %.3f ps, shortest high %.3f ps, shortest low %.3f ps, distortion %.3f ps",
               rate ? "HALF" : "FULL", high_count[rate] + low_count[rate], high * 1000.0, low * 1000.0,
               high_min[rate] * 1000.0, low_min[rate] * 1000.0, (high - low) * 500.0);
    end
    $display("CHECK rate_%s_shortest_pulse_ps %.3f %.3f %s", `RUN_NAME, shortest * 1000.0, MIN_PULSE_NS * 1000.0,
             pulses > 0 && shortest >= MIN_PULSE_NS ? "pass" : "FAIL");
    $display("CHECK rate_%s_core_clk_unknown %0d 0 %s", `RUN_NAME, root_unknown, root_unknown == 0 ? "pass" : "FAIL");
    $display("CHECK rate_%s_record_mismatches %0d 0 %s", `RUN_NAME, mismatches, mismatches == 0 ? "pass" : "FAIL");
    $display("CHECK rate_%s_records %0d %0d %s", `RUN_NAME, pointer, `RECORDS,
             pointer == `RECORDS && accepted == `RECORDS ? "pass" : "FAIL");
    $display("CHECK rate_%s_switches %0d %0d %s", `RUN_NAME, switches, `SWITCHES,
             switches == `SWITCHES ? "pass" : "FAIL");
    $display("RATE DONE");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(`WATCHDOG_NS);
    $display("rate: watchdog");
    finish_run();
  end

  // STIMULUS
  initial begin
    logic [31:0] control;
    int item;
    accepted = 0;
    pointer = 0;
    mismatches = 0;
    switches = 0;
    finished = 0;
    for (int index = 0; index < MAX_ITEMS; index++)
      items[index] = {32'(OP_END), 256'b0};
    $readmemh(`DESC_FILE, items);
    $readmemh(`REC_FILE, expected);

    rate_sel = 0;
    desc_tvalid = 0;
    desc_tdata = '0;
    core_rst_n = 0;
    trc_rst_n = 0;
    ready_seen = 0;
    repeat (POWERUP_CYCLES) tick();
    core_rst_n = 1;
    trc_rst_n = 1;
    measuring = 1;
    steady = 1;

`ifdef PULSE_ONLY
    // Switches with the link idle throughout, for a netlist whose data paths miss timing.
    for (int trip = 0; trip < `SWITCHES / 2; trip++) begin
      repeat (256) tick();
      switch_rate(1);
      repeat (256) tick();
      switch_rate(0);
    end
    repeat (256) tick();
    finish_run();
`endif

    item = 0;
    forever begin
      control = items[item][287:256];
      case (int'(control[3:0]))
        OP_DESC: begin
          repeat (int'(control[31:12])) tick();
          offer(items[item][255:0]);
        end
        OP_RATE: switch_rate(control[31:12] != 0);
        OP_DRAIN: drain(int'(control[31:12]));
        OP_IDLE: repeat (int'(control[31:12])) tick();
        OP_END: break;
        default: begin
          $display("rate: unknown case operation %0d at item %0d", control[3:0], item);
          mismatches++;
        end
      endcase
      item++;
    end
    drain(64);
    finish_run();
  end

endmodule
