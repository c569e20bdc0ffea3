// Record FIFO and egress across two unrelated clocks with stalls and resets.
`timescale 1ps/1fs
module fifo_tb;

  // CLOCKS
  real core_half_ps;
  real trc_half_ps = 625.0;
  logic core_clk = 1'b0;
  logic trc_clk = 1'b0;

  // DUT SIGNALS
  logic         core_rst_n = 1'b0;
  logic         trc_rst_n = 1'b0;
  logic         core_rst;
  logic         trc_rst;
  logic         wr_hold;
  logic         rd_hold;
  logic         wr_en = 1'b0;
  logic [255:0] wr_data = '0;
  logic [6:0]   wr_free;
  logic         rd_valid;
  logic         rd_ready;
  logic [255:0] rd_data;
  logic         rec_tvalid;
  logic         rec_tready = 1'b0;
  logic [255:0] rec_tdata;

  rca_reset u_reset (
    .core_clk   (core_clk),
    .trc_clk    (trc_clk),
    .core_rst_n (core_rst_n),
    .trc_rst_n  (trc_rst_n),
    .core_rst   (core_rst),
    .ready_rst  (),
    .trc_rst    (trc_rst),
    .wr_hold    (wr_hold),
    .rd_hold    (rd_hold)
  );

  rca_record_fifo u_fifo (
    .wr_clk   (core_clk),
    .wr_hold  (wr_hold),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_free  (wr_free),
    .rd_clk   (trc_clk),
    .rd_hold  (rd_hold),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

  // The egress is cleared by the read side's hold, so a core reset also
  // withdraws rec_tvalid once it reaches the trace domain.
  rca_egress u_egress (
    .clk        (trc_clk),
    .rst        (rd_hold),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_data    (rd_data),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tdata  (rec_tdata)
  );

  // RECORD CONTENTS
  function automatic logic [255:0] record_of(input int unsigned seq);
    logic [255:0] record;
    record[31:0] = seq;
    for (int k = 1; k < 8; k++) begin
      record[k*32 +: 32] = seq * 32'h9E3779B1 + 32'(k) * 32'h85EBCA77;
    end
    return record;
  endfunction

  // SCOREBOARD
  typedef struct {
    int unsigned seq;
    bit          lossable;
  } entry_t;

  entry_t      expected[$];
  int unsigned next_seq = 0;
  int          errors = 0;
  int          delivered = 0;
  int          lost = 0;
  int          written = 0;
  int          write_percent = 70;
  int          ready_percent = 60;
  bit          resets_running = 1'b0;
  bit          checks_on = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors < 10) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endtask

  // WRITER ON THE CORE CLOCK
  always @(posedge core_clk) begin
    if (wr_free > 7'd64) begin
      fail($sformatf("wr_free %0d above the depth (write count %0d, read count seen %0d)", wr_free, u_fifo.wr_count, u_fifo.rd_count_seen));
    end
    if (wr_hold && wr_free != 7'd0) begin
      fail("wr_free not zero in hold");
    end
    if (wr_en && !wr_hold && wr_free != 7'd0) begin
      expected.push_back('{seq: next_seq, lossable: (!core_rst_n || !trc_rst_n)});
      next_seq++;
      written++;
    end
    wr_en <= ($urandom_range(99) < write_percent);
    wr_data <= record_of(next_seq);
  end

  // READER ON THE TRACE CLOCK
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [255:0] last_data = '0;
  int           stall_left = 0;
  logic         last_rd_hold = 1'b0;

  always @(posedge trc_clk) begin
    if (checks_on) begin
      if (last_rd_hold && rec_tvalid) begin
        fail("rec_tvalid high in hold");
      end
      if (last_valid && !last_ready && !rd_hold) begin
        if (!rec_tvalid || rec_tdata != last_data) begin
          fail("record dropped or changed while stalled");
        end
      end
      if (rec_tvalid && rec_tready) begin
        int unsigned seq;
        bit          found;
        seq = rec_tdata[31:0];
        found = 1'b0;
        if (rec_tdata != record_of(seq)) begin
          fail($sformatf("corrupt record, seq field %0d", seq));
        end
        while (expected.size() > 0 && !found) begin
          if (expected[0].seq == seq) begin
            found = 1'b1;
          end else begin
            if (!expected[0].lossable) begin
              fail($sformatf("record %0d missing, %0d came instead", expected[0].seq, seq));
            end
            lost++;
          end
          void'(expected.pop_front());
        end
        if (!found) begin
          fail($sformatf("record %0d not expected", seq));
        end
        delivered++;
      end
    end
    last_valid <= rec_tvalid;
    last_rd_hold <= rd_hold;
    last_ready <= rec_tready;
    last_data <= rec_tdata;
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      rec_tready <= 1'b0;
    end else begin
      if (ready_percent < 100 && $urandom_range(199) == 0) begin
        stall_left <= $urandom_range(150);
      end
      rec_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  // RESET MARKING
  // A record may be lost once a reset falls after it was written.
  always @(negedge core_rst_n or negedge trc_rst_n) begin
    foreach (expected[i]) begin
      expected[i].lossable = 1'b1;
    end
  end

  // CLOCK GENERATION
  initial begin
    int core_ps;
    if (!$value$plusargs("core_ps=%d", core_ps)) begin
      core_ps = 853;
    end
    core_half_ps = core_ps / 2.0;
    #($urandom_range(1000));
    forever #(core_half_ps) core_clk = ~core_clk;
  end

  initial begin
    int trc_ps;
    if ($value$plusargs("trc_ps=%d", trc_ps)) begin
      trc_half_ps = trc_ps / 2.0;
    end
    #($urandom_range(1000));
    forever #(trc_half_ps) trc_clk = ~trc_clk;
  end

  // SEQUENCE
  real slow_ps;
  int  reset_cycles;
  int  seed;
  int  core_resets = 0;
  int  trc_resets = 0;
  int  both_resets = 0;

  task automatic wait_slow(input int cycles);
    #(slow_ps * cycles);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end
    #1;
    slow_ps = (2.0 * core_half_ps > 2.0 * trc_half_ps) ? 2.0 * core_half_ps : 2.0 * trc_half_ps;

    // Power-up with both resets at the minimum length
    wait_slow(reset_cycles);
    core_rst_n = 1'b1;
    trc_rst_n = 1'b1;
    checks_on = 1'b1;

    // Full-rate phase: no stalls, one record a trace cycle once the FIFO fills
    begin
      int start_count;
      write_percent = 100;
      ready_percent = 100;
      wait_slow(100);
      start_count = delivered;
      wait_slow(400);
      if (delivered - start_count < 399) begin
        fail($sformatf("full-rate phase gave %0d records in 400 trace cycles", delivered - start_count));
      end
      $display("full rate: %0d records in 400 trace cycles", delivered - start_count);
    end

    // Random stalls and resets in mid-traffic
    for (int round = 0; round < 300; round++) begin
      int kind;
      int length;
      write_percent = $urandom_range(100);
      ready_percent = $urandom_range(100);
      #($urandom_range(int'(slow_ps * 60)));
      kind = $urandom_range(2);
      length = ($urandom_range(3) == 0) ? reset_cycles + $urandom_range(40) : reset_cycles;
      case (kind)
        0: begin
          core_rst_n = 1'b0;
          wait_slow(length);
          core_rst_n = 1'b1;
          core_resets++;
        end
        1: begin
          trc_rst_n = 1'b0;
          wait_slow(length);
          trc_rst_n = 1'b1;
          trc_resets++;
        end
        default: begin
          // Overlapping resets with a random offset between them
          core_rst_n = 1'b0;
          #($urandom_range(int'(slow_ps * 8)));
          trc_rst_n = 1'b0;
          wait_slow(length);
          core_rst_n = 1'b1;
          #($urandom_range(int'(slow_ps * 8)));
          trc_rst_n = 1'b1;
          both_resets++;
        end
      endcase
      #($urandom_range(int'(slow_ps * 4)));
    end

    // Drain
    write_percent = 0;
    ready_percent = 100;
    wait_slow(300);
    foreach (expected[i]) begin
      if (!expected[i].lossable) begin
        fail($sformatf("record %0d never delivered", expected[i].seq));
      end
    end
    lost += expected.size();
    $display("written %0d delivered %0d lost %0d, resets core %0d trace %0d both %0d",
             written, delivered, lost, core_resets, trc_resets, both_resets);
    if (errors == 0 && delivered > 1000) begin
      $display("FIFO TEST PASS");
    end else begin
      $display("FIFO TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
