`timescale 1ns/1ps

module rca_tb;

  localparam int MAX_ITEMS = 32768;
  localparam int MAX_ALTERNATIVES = 512;
  localparam int MAX_TRACE_RESETS = 16;
  localparam int MAX_ERRORS = 20;
  localparam real PLL_B_PERIOD = 1.28;
  localparam real TRC_PERIOD = 1.25;
  localparam real TRC_PHASE = 0.377;
  localparam real SCAN_PERIOD = 10.0;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_SLACK = 64;
  localparam int STALL_LIMIT = 4000;
  localparam int BLOCK_STALL = 64;
  localparam int FIFO_BEATS = 64;
  localparam int CREDIT_RESERVE = 3;
  localparam int LATENCY_CORE_CYCLES = 14;
  localparam int LATENCY_TRC_CYCLES = 6;
  localparam int RESET_CYCLES = 8;
  localparam int WRITE_EDGES = 11;
  localparam int FIFO_TRC_EDGES = 4;
  localparam int EDGE_HISTORY = 1024;
  localparam real EDGE_GUARD = 0.002;
  localparam real EDGE_CLEARANCE = 0.003;
  localparam real SETTLE_TIME = 40.0;
  localparam int NUM_QP = 16;
  localparam int READ_POOL = 64;
  localparam int READS_PER_PAIR = 16;

  // CASE FILE OPERATIONS
  localparam int OP_DESC = 0;
  localparam int OP_CORE_RESET = 1;
  localparam int OP_TRACE_RESET = 2;
  localparam int OP_BOTH_RESET = 3;
  localparam int OP_RATE = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_SINK = 6;
  localparam int OP_BLOCK = 7;
  localparam int OP_MARK = 8;
  localparam int OP_IDLE = 9;
  localparam int OP_EDGE_RESET = 10;
  localparam int OP_END = 15;

  localparam int MASK_FULL = 0;
  localparam int MASK_WAY = 1;
  localparam int MASK_COUNTER_VALUE = 3;

  localparam int MARK_READ_POOL = 5;

  localparam logic [255:0] FILLER_DESC = {4'h2, 8'h70, 244'b0};
  localparam logic [127:0] FILLER_RECORD = {4'h5, 8'h70, 116'b0};
  localparam logic [255:0] COUNT_READBACK = {4'h2, 8'h00, 244'b0};

  // PORTS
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
    .pll_a(pll_a),
    .pll_b(pll_b),
    .rate_sel(rate_sel),
    .core_rst_n(core_rst_n),
    .trc_clk(trc_clk),
    .trc_rst_n(trc_rst_n),
    .desc_tvalid(desc_tvalid),
    .desc_tready(desc_tready),
    .desc_tdata(desc_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tdata(rec_tdata),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The parser runs from the same clock selection as the block, so the source is clocked by this copy of the mux.
  logic core_clk;
  assign core_clk = rate_sel ? pll_b : pll_a;

  // RUN SETTINGS
  string test_name;
  int seed;
  real pll_a_period;
  real core_period;
  logic [31:0] random_state;

  // CASE DATA
  logic [287:0] items [MAX_ITEMS];
  logic [135:0] expected [MAX_ITEMS];
  logic [159:0] alternative_lines [MAX_ALTERNATIVES];
  logic [127:0] alternative [int];
  int alternative_group [int];
  int group_state [16];

  // ACCEPTED DESCRIPTORS
  int accepted;
  logic [255:0] accept_desc [MAX_ITEMS];
  bit accept_half [MAX_ITEMS];
  real accept_edge [MAX_ITEMS];
  real accept_time [MAX_ITEMS];
  longint accept_cycle [MAX_ITEMS];
  real accept_bound [MAX_ITEMS];

  // CORE-SIDE STATE
  longint core_cycle;
  bit ready_seen;
  bit transfer;
  longint forbid_until;
  bit core_reset_active;
  longint core_reset_fall_cycle;
  int edge_resets;
  int third_edge_taken;
  bit sweep_active;
  longint sweep_release_cycle;
  bit trace_reset_active;
  longint trace_reset_fall_cycle;
  real last_reset_time;
  real disturb_time;
  real settle_time;
  real cycle_edge;

  // THROUGHPUT
  bit window_on;
  longint window_cost;
  longint window_valid;
  bit segment_on;
  longint segment_cost;
  longint segment_valid;

  // RECORD SIDE STATE
  int pointer;
  longint trc_edges;
  longint core_reset_trc_edge;
  longint trace_reset_trc_edge;
  bit sink_blocked;
  int sink_probability;
  bit held_valid;
  bit backlog;
  logic [255:0] held_data;
  real beat_appear;
  real latency_max;
  int records_received;
  bit valid_before;
  bit beat_rose;
  real last_take_time;

  // FIFO LATENCY
  real core_edge_time [EDGE_HISTORY];
  real trc_edge_time [EDGE_HISTORY];
  longint core_rises;
  longint trc_rises;
  int fifo_judged [2];
  int accepted_at [2];
  int fifo_near_edge;

  // OUTSTANDING READS
  logic [23:0] read_first [NUM_QP][READS_PER_PAIR];
  int read_responses [NUM_QP][READS_PER_PAIR];
  int reads_held [NUM_QP];
  int reads_total;
  int reads_peak;
  int mtu_code;
  int pool_refusals;
  int pair_refusals;
  bit pool_goal;

  // CORE RESET BOUNDARIES
  int core_boundary [$];
  bit core_boundary_closed;

  // TRACE RESET LOSSES
  int trace_fall_index [MAX_TRACE_RESETS];
  int trace_post_index [MAX_TRACE_RESETS];
  bit trace_used [MAX_TRACE_RESETS];
  int trace_resets;
  int dropped_low;
  int dropped_high;

  // BACKPRESSURE CHECK
  bit block_armed;
  int block_stall;
  bit block_check;
  int block_index;
  int block_beats;

  // INTERVAL WAY TRACKING
  bit slot_live [1024];
  logic [7:0] slot_set [1024];
  logic [1:0] slot_way [1024];
  logic [3:0] way_live [256];
  bit set_unknown [256];

  int errors;
  bit finished;

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0t ps: %s", $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    for (int group = 1; group < 16; group++)
      if (group_state[group] != 0)
        $display("choice %0d of the case took outcome %0d of 2", group, group_state[group]);
    $display("FIGURE latency_max_ns %.3f", latency_max);
    $display("FIFO latency: %0d beats in FULL and %0d in HALF judged, %0d with a trc_clk edge at the write edge",
             fifo_judged[0], fifo_judged[1], fifo_near_edge);
    $display("read entries: peak %0d of %0d, %0d requests refused by the pool limit, %0d by the pair limit",
             reads_peak, READ_POOL, pool_refusals, pair_refusals);
    for (int half = 0; half < 2; half++)
      if (accepted_at[half] > 0 && fifo_judged[half] == 0 && errors == 0)
        fail($sformatf("no beat in %s had its FIFO latency judged", half ? "HALF" : "FULL"));
    if (pool_goal && (reads_peak < READ_POOL || pool_refusals == 0))
      fail("the case was to fill the read pool and have a request refused by the pool limit alone");
    if (edge_resets > 0)
      $display("edge resets: %0d, handshake at the third core edge in %0d", edge_resets, third_edge_taken);
    $display("records %0d of %0d accepted descriptors, %0d errors", records_received, accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CLOCKS
  initial begin
    pll_a = 0;
    pll_b = 0;
    trc_clk = 0;
    scan_clk = 0;
    pll_a_period = 0.853333;
    if ($value$plusargs("period_ns=%f", pll_a_period))
      $display("pll_a period %.6f ns", pll_a_period);
    // The pll_a half period is not a whole number of picoseconds, so edges are placed from a running sum.
    fork
      begin
        real next_edge;
        next_edge = 0.0;
        forever begin
          next_edge = next_edge + pll_a_period / 2.0;
          #(next_edge - $realtime);
          pll_a = ~pll_a;
        end
      end
      forever #(PLL_B_PERIOD / 2.0) pll_b = ~pll_b;
      begin
        #(TRC_PHASE);
        forever #(TRC_PERIOD / 2.0) trc_clk = ~trc_clk;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  // RECORD HELPERS
  function automatic logic [127:0] mask_of(input int kind);
    logic [127:0] mask;
    mask = '1;
    case (kind)
      MASK_WAY: mask[30:29] = 2'b0;
      MASK_COUNTER_VALUE: mask[31:0] = '0;
      default: ;
    endcase
    return mask;
  endfunction

  // Gives 1 for the first outcome, 2 for the alternative, 0 for no match.
  function automatic int match_record(input int index, input logic [127:0] value);
    logic [127:0] mask;
    bit first;
    bit second;
    int group;
    mask = mask_of(int'(expected[index][129:128]));
    first = ((value ^ expected[index][127:0]) & mask) == '0;
    second = 0;
    group = 0;
    if (expected[index][130] && alternative.exists(index)) begin
      second = ((value ^ alternative[index]) & mask) == '0;
      group = alternative_group[index];
    end
    if (group != 0 && group_state[group] == 1)
      return first ? 1 : 0;
    if (group != 0 && group_state[group] == 2)
      return second ? 2 : 0;
    if (first)
      return 1;
    if (second)
      return 2;
    return 0;
  endfunction

  function automatic string describe(input logic [127:0] value);
    return $sformatf("type %0d %032h", value[127:124], value);
  endfunction

  // WAY TRACKING
  task automatic track_reset();
    for (int slot = 0; slot < 1024; slot++)
      slot_live[slot] = 0;
    for (int set = 0; set < 256; set++) begin
      way_live[set] = '0;
      set_unknown[set] = 0;
    end
  endtask

  task automatic free_slot(input int slot);
    if (slot_live[slot])
      way_live[slot_set[slot]][slot_way[slot]] = 1'b0;
    slot_live[slot] = 0;
  endtask

  // A command record's way is free for the block to choose, so it is checked against the ways live at the time.
  task automatic track(input logic [127:0] value, input bit lost);
    int slot;
    logic [7:0] set;
    logic [1:0] way;
    slot = int'(value[90:87]) * 64 + int'(value[76:71]);
    if (value[127:124] == 4'd1 && !value[7]) begin
      if (value[27:26] != 2'd0)
        free_slot(slot);
      slot_live[slot] = 0;
      if (value[28]) begin
        set = value[38:31];
        way = value[30:29];
        if (lost) begin
          set_unknown[set] = 1;
        end else begin
          if (!set_unknown[set] && way_live[set][way])
            fail($sformatf("command record puts slot %0d into live way %0d of set %0d", slot, way, set));
          way_live[set][way] = 1'b1;
          slot_live[slot] = 1;
          slot_set[slot] = set;
          slot_way[slot] = way;
        end
      end
    end
    if (value[127:124] == 4'd2 && value[10:9] == 2'd0)
      free_slot(slot);
  endtask

  // OUTSTANDING READS
  // The reads of every pair are followed from the records in accept order, so that a READ REQUEST is refused
  // exactly when the pool holds 64 reads or its pair 16.
  task automatic clear_reads(input int pair);
    reads_total -= reads_held[pair];
    reads_held[pair] = 0;
  endtask

  task automatic reads_reset();
    for (int pair = 0; pair < NUM_QP; pair++)
      reads_held[pair] = 0;
    reads_total = 0;
    mtu_code = 4;
  endtask

  // The state follows value, and seen (the record as received) is judged against the limits.
  task automatic follow_reads(input int index, input logic [127:0] value, input logic [127:0] seen);
    int pair;
    logic [7:0] opcode;
    logic [2:0] outcome;
    logic [23:0] offset;
    longint dma_length;
    longint mtu;
    bit full;

    if (value[127:124] == 4'd4) begin
      if (value[123:116] == 8'h00)
        mtu_code = value[2:0] > 3'd4 ? 4 : int'(value[2:0]);
      if (value[123:116] == 8'h01 && value[4:0] < 5'(NUM_QP))
        clear_reads(int'(value[3:0]));
      return;
    end
    if (value[127:124] != 4'd3)
      return;

    pair = int'(value[91:87]);
    opcode = value[86:79];
    outcome = value[28:26];
    if (outcome == 3'd1 || pair >= NUM_QP)
      return;

    if (opcode == 8'h0C) begin
      full = reads_held[pair] == READS_PER_PAIR || reads_total == READ_POOL;
      if (seen[127:124] == 4'd3 && seen[86:79] == 8'h0C && full != (seen[28:26] == 3'd4))
        fail($sformatf("READ REQUEST %0d on pair %0d with %0d reads on the pair and %0d in all: outcome %0d",
                       index, pair, reads_held[pair], reads_total, seen[28:26]));
      if (outcome == 3'd4) begin
        if (reads_held[pair] < READS_PER_PAIR)
          pool_refusals++;
        else
          pair_refusals++;
        return;
      end
      if (full)
        return;
      dma_length = longint'(accept_desc[index][49:18]);
      mtu = longint'(256) << mtu_code;
      read_first[pair][reads_held[pair]] = value[78:55];
      read_responses[pair][reads_held[pair]] = dma_length == 0 ? 1 : int'((dma_length + mtu - 1) / mtu);
      reads_held[pair]++;
      reads_total++;
      if (reads_total > reads_peak)
        reads_peak = reads_total;
    end

    if (opcode >= 8'h0D && opcode <= 8'h10 && reads_held[pair] > 0) begin
      offset = value[78:55] - read_first[pair][0];
      if (longint'(offset) >= longint'(read_responses[pair][0]))
        return;
      if (opcode == 8'h0F || opcode == 8'h10 || longint'(offset) == longint'(read_responses[pair][0]) - 1) begin
        for (int later = 1; later < reads_held[pair]; later++) begin
          read_first[pair][later - 1] = read_first[pair][later];
          read_responses[pair][later - 1] = read_responses[pair][later];
        end
        reads_held[pair]--;
        reads_total--;
      end
    end
  endtask

  // FIFO LATENCY
  // The lower record of a beat is written into the FIFO at the 11th core edge after its handshake. With the FIFO and
  // the output register empty, rec_tvalid rises at the 4th trc_clk rising edge later than that write edge, counted by
  // time. Where a trc_clk edge lies within 2 ps of the write edge the first synchronizer stage may take the pointer
  // on either edge, so that beat is not judged.
  task automatic check_fifo_latency(input int index);
    int back;
    int entry;
    real write_time;
    int edges;
    back = 0;
    for (int step = 1; step <= EDGE_HISTORY && step <= core_rises; step++) begin
      entry = int'((core_rises - step) % EDGE_HISTORY);
      if (core_edge_time[entry] > accept_edge[index] - 0.0005 && core_edge_time[entry] < accept_edge[index] + 0.0005) begin
        back = step;
        break;
      end
    end
    if (back == 0 && valid_before)
      return;
    if (back <= WRITE_EDGES) begin
      fail($sformatf("record %0d: rec_tvalid rose %s", index,
                     back == 0 ? "over 1,024 core edges after its handshake" : "before its FIFO write edge"));
      return;
    end
    write_time = core_edge_time[int'((core_rises - back + WRITE_EDGES) % EDGE_HISTORY)];
    if (last_take_time >= write_time)
      return;

    edges = 0;
    for (int step = 1; step <= EDGE_HISTORY && step <= trc_rises; step++) begin
      entry = int'((trc_rises - step) % EDGE_HISTORY);
      if (trc_edge_time[entry] > write_time - EDGE_GUARD && trc_edge_time[entry] < write_time + EDGE_GUARD) begin
        fifo_near_edge++;
        return;
      end
      if (trc_edge_time[entry] < write_time)
        break;
      if (trc_edge_time[entry] < beat_appear + 0.0005)
        edges++;
    end
    if (edges != FIFO_TRC_EDGES)
      fail($sformatf("record %0d: rec_tvalid rose at the trc_clk edge %0d after its FIFO write, %0d expected (%s)",
                     index, edges, FIFO_TRC_EDGES, accept_half[index] ? "HALF" : "FULL"));
    else
      fifo_judged[accept_half[index]]++;
  endtask

  // RECORD CONSUMPTION
  task automatic consume(input int index, input int outcome, input logic [127:0] value);
    int group;
    real latency;
    logic [31:0] count;
    if (expected[index][130] && alternative.exists(index)) begin
      group = alternative_group[index];
      if (group_state[group] == 0 && ((alternative[index] ^ expected[index][127:0]) & mask_of(int'(expected[index][129:128]))) != '0)
        group_state[group] = outcome;
    end
    if (int'(expected[index][129:128]) == MASK_COUNTER_VALUE) begin
      count = value[31:0];
      if (count < dropped_low || count > dropped_high)
        fail($sformatf("records_dropped reads %0d, the losses seen allow %0d to %0d", count, dropped_low, dropped_high));
    end
    if (value[127:124] == 4'd4 && value[123:116] == 8'h02) begin
      dropped_low = 0;
      dropped_high = 0;
    end
    if (accept_time[index] > disturb_time) begin
      latency = beat_appear - accept_time[index];
      if (latency > latency_max)
        latency_max = latency;
      if (latency > accept_bound[index] + 0.002)
        fail($sformatf("record %0d on rec_tdata %.3f ns after its handshake, bound %.3f ns", index, latency, accept_bound[index]));
    end
    track(value, 0);
    follow_reads(index, value, value);
    records_received++;
    pointer = index + 1;
    if (core_boundary.size() > 0 && pointer == core_boundary[0])
      cross_core_boundary();
  endtask

  task automatic cross_core_boundary();
    void'(core_boundary.pop_front());
    track_reset();
    reads_reset();
    dropped_low = 0;
    dropped_high = 0;
  endtask

  task automatic lose(input int index, input int trace_reset);
    logic [127:0] value;
    value = expected[index][127:0];
    follow_reads(index, value, value);
    if (trace_reset >= 0) begin
      track(value, 1);
      dropped_high++;
      if (index >= trace_fall_index[trace_reset])
        dropped_low++;
    end
  endtask

  // Returns the index of the record that matched, or -1.
  task automatic receive(input logic [127:0] value, output int index);
    int outcome;
    int target;
    int limit;
    index = -1;
    if (pointer >= accepted) begin
      fail($sformatf("record with no accepted descriptor left: %s", describe(value)));
      return;
    end

    if (core_boundary.size() > 0 && pointer < core_boundary[0]) begin
      target = core_boundary[0];
      outcome = match_record(pointer, value);
      if (outcome != 0 && !core_boundary_closed) begin
        index = pointer;
        consume(pointer, outcome, value);
        return;
      end
      if (value == FILLER_RECORD && !core_boundary_closed)
        return;
      if (target < accepted) begin
        outcome = match_record(target, value);
        if (outcome != 0) begin
          if (target > pointer)
            $display("core reset: records %0d to %0d lost", pointer, target - 1);
          for (int lost = pointer; lost < target; lost++)
            lose(lost, -1);
          pointer = target;
          cross_core_boundary();
          index = target;
          consume(target, outcome, value);
          return;
        end
      end
      fail($sformatf("around a core reset, record %s matches neither record %0d nor the first after the reset (%0d)",
                     describe(value), pointer, target));
      return;
    end

    outcome = match_record(pointer, value);
    if (outcome != 0) begin
      index = pointer;
      consume(pointer, outcome, value);
      return;
    end

    for (int event_index = 0; event_index < trace_resets; event_index++) begin
      if (trace_used[event_index])
        continue;
      if (trace_post_index[event_index] >= 0 && pointer >= trace_post_index[event_index])
        continue;
      limit = trace_post_index[event_index] >= 0 ? trace_post_index[event_index] : accepted - 1;
      for (int candidate = pointer + 1; candidate <= limit && candidate < accepted; candidate++) begin
        outcome = match_record(candidate, value);
        if (outcome != 0) begin
          $display("trace reset: records %0d to %0d lost, %0d accepted after trc_rst_n fell", pointer, candidate - 1,
                   candidate > trace_fall_index[event_index] ? candidate - trace_fall_index[event_index] : 0);
          for (int lost = pointer; lost < candidate; lost++)
            lose(lost, event_index);
          trace_used[event_index] = 1;
          index = candidate;
          consume(candidate, outcome, value);
          return;
        end
      end
    end

    // The way tracking follows the expected record, so that one wrong record does not raise false way errors later.
    fail($sformatf("record %0d: expected %s, got %s", pointer, describe(expected[pointer][127:0]), describe(value)));
    track(expected[pointer][127:0], 1);
    follow_reads(pointer, expected[pointer][127:0], value);
    pointer++;
  endtask

  task automatic receive_beat(input logic [255:0] beat, output int lower);
    int upper;
    lower = -1;
    if (beat[127:0] == '0) begin
      fail("null record in the lower half of a beat");
      return;
    end
    receive(beat[127:0], lower);
    if (beat[255:128] == '0) begin
      if (lower >= 0 && lower + 1 < accepted && accept_cycle[lower + 1] == accept_cycle[lower] + 1
          && accept_time[lower] > last_reset_time)
        fail($sformatf("record %0d went out with a null partner though record %0d was accepted in the next cycle",
                       lower, lower + 1));
    end else begin
      receive(beat[255:128], upper);
    end
  endtask

  // EDGE HISTORY
  always @(posedge core_clk) begin
    core_edge_time[int'(core_rises % EDGE_HISTORY)] = $realtime;
    core_rises++;
  end

  always @(posedge trc_clk) begin
    trc_edge_time[int'(trc_rises % EDGE_HISTORY)] = $realtime;
    trc_rises++;
  end

  // RECORD STREAM
  initial begin
    rec_tready = 0;
    held_valid = 0;
    backlog = 0;
    trc_edges = 0;
    forever begin
      @(negedge trc_clk);
      trc_edges++;

      if (!trc_rst_n && trc_edges - trace_reset_trc_edge >= RESET_CYCLES && rec_tvalid)
        fail("rec_tvalid high after eight trc_clk cycles of a trace reset");
      if (core_reset_active && trc_edges - core_reset_trc_edge >= RESET_CYCLES) begin
        core_boundary_closed = 1;
        if (rec_tvalid)
          fail("rec_tvalid high after eight trc_clk cycles of a core reset");
      end

      if (held_valid && trc_rst_n && !core_reset_active) begin
        if (!rec_tvalid)
          fail("rec_tvalid fell before its beat was taken");
        else if (rec_tdata != held_data)
          fail("rec_tdata changed before its beat was taken");
      end
      if (rec_tvalid && !held_valid)
        beat_appear = $realtime - TRC_PERIOD / 2.0;
      if (rec_tvalid && !valid_before)
        beat_rose = 1;

      // rec_tready set here is sampled at the next rising edge together with the beat now on rec_tdata.
      if (sink_blocked)
        rec_tready = 0;
      else if (sink_probability >= 256)
        rec_tready = 1;
      else
        rec_tready = (next_random() & 32'hFF) < sink_probability;
      // Records accepted while a backlog from trace-writer stalls drains are exempt from the latency bound.
      if (!rec_tready)
        backlog = 1;
      if (backlog && pointer >= accepted && !rec_tvalid)
        backlog = 0;
      if (backlog)
        disturb_time = $realtime + TRC_PERIOD;

      if (rec_tvalid && rec_tready && trc_rst_n) begin
        int lower;
        if (block_check)
          block_beats++;
        receive_beat(rec_tdata, lower);
        if (lower >= 0 && beat_rose && core_rst_n && !core_reset_active
            && accept_time[lower] > settle_time + SETTLE_TIME && accept_time[lower] > last_reset_time)
          check_fifo_latency(lower);
        beat_rose = 0;
        last_take_time = $realtime + TRC_PERIOD / 2.0;
        if (block_check && pointer >= block_index) begin
          block_check = 0;
          if (block_beats < FIFO_BEATS - CREDIT_RESERVE + 2)
            fail($sformatf("desc_tready fell with %0d beats stored behind a stalled trace writer", block_beats));
        end
      end
      held_valid = rec_tvalid && !rec_tready && trc_rst_n;
      held_data = rec_tdata;
      valid_before = rec_tvalid;
    end
  end

  // CORE CYCLE
  // Inputs change at the falling edge and desc_tready is sampled there, so the rising edge sees settled values.
  task automatic tick();
    @(posedge core_clk);
    cycle_edge = $realtime;
    core_cycle++;
    transfer = desc_tvalid && ready_seen;
    // A cycle still inside the cost of the previous descriptor counts as offered even when the source is idle.
    if ((desc_tvalid || core_cycle < forbid_until) && window_on)
      window_valid++;
    if ((desc_tvalid || core_cycle < forbid_until) && segment_on)
      segment_valid++;
    if (transfer && core_cycle < forbid_until)
      fail("descriptor accepted inside the cost of the one before it");
    @(negedge core_clk);
    ready_seen = desc_tready;

    if (ready_seen && core_cycle + 1 < forbid_until)
      fail($sformatf("desc_tready high in cycle %0d of a descriptor of cost %0d", core_cycle + 1 - accept_cycle[accepted - 1],
                     forbid_until - accept_cycle[accepted - 1]));
    if (core_reset_active && core_cycle - core_reset_fall_cycle >= 3 && ready_seen)
      fail("desc_tready high from the third core edge of a core reset");
    if (trace_reset_active && core_cycle - trace_reset_fall_cycle >= RESET_CYCLES && ready_seen)
      fail("desc_tready high while the trace reset has lasted eight core cycles");
    if (sweep_active) begin
      if (ready_seen && core_cycle - sweep_release_cycle < SWEEP_CYCLES)
        fail($sformatf("desc_tready rose %0d core cycles after a core reset, before the table sweep",
                       core_cycle - sweep_release_cycle));
      if (ready_seen)
        sweep_active = 0;
      else if (core_cycle - sweep_release_cycle > SWEEP_CYCLES + SWEEP_SLACK)
        begin
          fail("desc_tready still low long after the table sweep");
          sweep_active = 0;
        end
    end
  endtask

  task automatic note_accept(input logic [255:0] data, input int cost, input bit exact);
    accept_desc[accepted] = data;
    accept_half[accepted] = rate_sel;
    accepted_at[rate_sel]++;
    accept_edge[accepted] = cycle_edge;
    accept_time[accepted] = $realtime - core_period / 2.0;
    accept_cycle[accepted] = core_cycle;
    accept_bound[accepted] = LATENCY_CORE_CYCLES * core_period + LATENCY_TRC_CYCLES * TRC_PERIOD;
    accepted++;
    forbid_until = exact ? core_cycle + cost : core_cycle + 1;
    if (window_on)
      window_cost += cost;
    if (segment_on)
      segment_cost += cost;
  endtask

  task automatic offer(input logic [255:0] data, input int cost, input bit exact);
    int stall;
    desc_tvalid = 1;
    desc_tdata = data;
    stall = 0;
    do begin
      tick();
      stall++;
      if (block_armed) begin
        block_stall = transfer ? 0 : block_stall + 1;
        if (block_stall >= BLOCK_STALL) begin
          block_armed = 0;
          block_check = 1;
          block_beats = 0;
          block_index = accepted;
          sink_blocked = 0;
        end
      end
      if (stall > STALL_LIMIT) begin
        fail("descriptor not accepted within the stall limit");
        finish_run();
      end
    end while (!transfer);
    note_accept(data, cost, exact);
    desc_tvalid = 0;
  endtask

  task automatic idle(input int cycles);
    desc_tvalid = 0;
    for (int cycle = 0; cycle < cycles; cycle++)
      tick();
  endtask

  task automatic drain(input int extra);
    int wait_cycles;
    if (block_armed) begin
      fail("desc_tready never fell while the trace writer was stalled");
      block_armed = 0;
      sink_blocked = 0;
    end
    wait_cycles = 0;
    desc_tvalid = 0;
    while (pointer < accepted) begin
      tick();
      wait_cycles++;
      if (wait_cycles > STALL_LIMIT) begin
        fail($sformatf("%0d records missing after the input went idle", accepted - pointer));
        finish_run();
      end
    end
    idle(16 + extra);
    if (!ready_seen && !sweep_active)
      fail("desc_tready low with the block idle and every record delivered");
  endtask

  // RESETS
  // The seed moves each reset by a few cycles and a fraction of a cycle, so that runs meet the pipeline and the FIFO
  // crossing in different states.
  task automatic core_reset(input int length, input bit both);
    bit [3:1] taken;
    idle(int'(next_random() % 6));
    #(core_period * real'(next_random() % 45) / 100.0);
    reset_fall(both);
    desc_tvalid = 1;
    desc_tdata = FILLER_DESC;
    reset_hold(length, taken);
  endtask

  task automatic reset_fall(input bit both);
    core_boundary.push_back(accepted);
    core_boundary_closed = 0;
    core_reset_active = 1;
    core_reset_fall_cycle = core_cycle;
    core_reset_trc_edge = trc_edges;
    last_reset_time = $realtime;
    core_rst_n = 0;
    if (both) begin
      trc_rst_n = 0;
      trace_reset_trc_edge = trc_edges;
    end
  endtask

  // Edges are counted from the fall of core_rst_n, the first core edge after it being edge 1.
  task automatic reset_hold(input int length, output bit [3:1] taken);
    longint edges;
    taken = '0;
    edges = core_cycle - core_reset_fall_cycle;
    while (edges < (length > RESET_CYCLES ? length : RESET_CYCLES) || trc_edges - core_reset_trc_edge < RESET_CYCLES) begin
      tick();
      edges = core_cycle - core_reset_fall_cycle;
      if (transfer) begin
        if (edges > 3)
          fail("descriptor accepted after the third core edge of a core reset");
        else
          taken[edges] = 1'b1;
      end
    end
    core_rst_n = 1;
    trc_rst_n = 1;
    core_reset_active = 0;
    disturb_time = $realtime;
    settle_time = $realtime;
    desc_tvalid = 0;
    sweep_active = 1;
    sweep_release_cycle = core_cycle;
    forbid_until = 0;
  endtask

  // core_rst_n falls a few picoseconds past the given eighth of a core cycle after a rising edge while the source
  // keeps offering readbacks. They cost one cycle and post nothing, and the trace writer is ready, so no stall rule
  // holds and desc_tready is still high at the third edge. Those taken around the fall are lost and not noted as
  // accepted, so a record from one would match nothing.
  task automatic edge_reset(input int phase);
    bit [3:1] taken;
    string rate;
    desc_tvalid = 1;
    desc_tdata = COUNT_READBACK;
    fork
      tick();
      begin
        @(posedge core_clk);
        #(core_period * real'(phase) / 8.0 + EDGE_CLEARANCE);
        reset_fall(0);
      end
    join
    reset_hold(0, taken);
    edge_resets++;
    rate = rate_sel ? "HALF" : "FULL";
    $display("core reset at %0d/8 of a %s cycle: handshake at core edges 1, 2, 3: %b %b %b", phase, rate,
             taken[1], taken[2], taken[3]);
    if (taken[3])
      third_edge_taken++;
    else
      fail($sformatf("no handshake at the third core edge of a core reset at %0d/8 of a %s cycle", phase, rate));
    if (taken[2:1] != 2'b11)
      fail($sformatf("desc_tready low before the third core edge of a core reset at %0d/8 of a %s cycle", phase,
                     rate));
  endtask

  task automatic trace_reset(input int length);
    int index;
    real delay;
    index = trace_resets;
    if (index >= MAX_TRACE_RESETS) begin
      fail("too many trace resets in one case");
      return;
    end
    trace_resets++;
    trace_fall_index[index] = MAX_ITEMS;
    trace_post_index[index] = -1;
    trace_used[index] = 0;
    delay = core_period * real'(next_random() % 400) / 100.0;
    fork
      begin
        longint start_trc;
        int edges;
        #(delay);
        trace_fall_index[index] = accepted;
        trace_reset_active = 1;
        trace_reset_fall_cycle = core_cycle;
        trace_reset_trc_edge = trc_edges;
        last_reset_time = $realtime;
        trc_rst_n = 0;
        start_trc = trc_edges;
        edges = 0;
        while (edges < (length > RESET_CYCLES ? length : RESET_CYCLES) || trc_edges - start_trc < RESET_CYCLES) begin
          @(negedge core_clk);
          edges++;
        end
        trc_rst_n = 1;
        trace_reset_active = 0;
        trace_post_index[index] = accepted;
        disturb_time = $realtime;
        settle_time = $realtime;
      end
    join_none
  endtask

  // RATE SWITCH
  task automatic switch_rate(input bit half);
    if (pointer != accepted)
      fail("rate switch with records still in flight");
    desc_tvalid = 0;
    rate_sel = half;
    #(64 * PLL_B_PERIOD);
    @(negedge core_clk);
    ready_seen = desc_tready;
    core_period = half ? PLL_B_PERIOD : pll_a_period;
    disturb_time = $realtime;
    settle_time = $realtime;
  endtask

  // CASE LOADING
  task automatic load_case();
    string base;
    base = {"tests/cases/", test_name};
    for (int index = 0; index < MAX_ITEMS; index++)
      items[index] = {32'(OP_END), 256'b0};
    for (int index = 0; index < MAX_ALTERNATIVES; index++)
      alternative_lines[index] = {16'hFFFF, 144'b0};
    $readmemh({base, ".desc.hex"}, items);
    $readmemh({base, ".rec.hex"}, expected);
    $readmemh({base, ".alt.hex"}, alternative_lines);
    for (int index = 0; index < MAX_ALTERNATIVES; index++) begin
      if (alternative_lines[index][159:144] == 16'hFFFF)
        break;
      alternative[int'(alternative_lines[index][159:144])] = alternative_lines[index][127:0];
      alternative_group[int'(alternative_lines[index][159:144])] = int'(alternative_lines[index][143:128]);
    end
  endtask

  // WATCHDOG
  initial begin
    #(200_000.0);
    fail("watchdog: the run did not finish in 200 us");
    finish_run();
  end

  // STIMULUS
  initial begin
    logic [31:0] control;
    int op;
    int argument;
    int item;

    errors = 0;
    finished = 0;
    accepted = 0;
    pointer = 0;
    core_cycle = 0;
    forbid_until = 0;
    records_received = 0;
    latency_max = 0.0;
    last_reset_time = 0.0;
    disturb_time = 0.0;
    settle_time = 0.0;
    cycle_edge = 0.0;
    beat_appear = 0.0;
    valid_before = 0;
    beat_rose = 0;
    last_take_time = 0.0;
    core_rises = 0;
    trc_rises = 0;
    fifo_judged[0] = 0;
    fifo_judged[1] = 0;
    accepted_at[0] = 0;
    accepted_at[1] = 0;
    fifo_near_edge = 0;
    reads_peak = 0;
    pool_refusals = 0;
    pair_refusals = 0;
    pool_goal = 0;
    reads_reset();
    window_on = 0;
    segment_on = 0;
    window_cost = 0;
    window_valid = 0;
    segment_cost = 0;
    segment_valid = 0;
    sink_blocked = 0;
    sink_probability = 256;
    block_armed = 0;
    block_check = 0;
    block_stall = 0;
    trace_resets = 0;
    dropped_low = 0;
    dropped_high = 0;
    core_boundary_closed = 0;
    core_reset_active = 0;
    edge_resets = 0;
    third_edge_taken = 0;
    trace_reset_active = 0;
    sweep_active = 0;
    trace_reset_trc_edge = 0;
    core_reset_trc_edge = 0;
    for (int group = 0; group < 16; group++)
      group_state[group] = 0;
    track_reset();

    rate_sel = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    desc_tvalid = 0;
    desc_tdata = '0;
    core_rst_n = 0;
    trc_rst_n = 0;
    ready_seen = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h0101_0101 + 1);
    if (random_state == 0)
      random_state = 1;
    pll_a_period = 0.853333;
    void'($value$plusargs("period_ns=%f", pll_a_period));
    core_period = pll_a_period;
    load_case();
    $display("test %s seed %0d", test_name, seed);

    // Power-up reset, both domains from time zero. The core clock starts only once the mux has opened a gate (3 cycles
    // of each source at most) and the reset synchronizer has filled, so the third-edge rule is applied from there.
    core_reset_active = 1;
    core_reset_fall_cycle = 9;
    core_reset_trc_edge = 6;
    for (int cycle = 0; cycle < 24; cycle++)
      tick();
    core_rst_n = 1;
    trc_rst_n = 1;
    core_reset_active = 0;
    settle_time = $realtime;
    sweep_active = 1;
    sweep_release_cycle = core_cycle;

    item = 0;
    forever begin
      control = items[item][287:256];
      op = int'(control[3:0]);
      argument = int'(control[31:12]);
      case (op)
        OP_DESC: begin
          if (argument > 0)
            idle(argument);
          offer(items[item][255:0], int'(control[7:4]), control[8]);
        end
        OP_CORE_RESET: core_reset(argument, 0);
        OP_BOTH_RESET: begin
          trace_reset_active = 0;
          core_reset(argument, 1);
        end
        OP_TRACE_RESET: trace_reset(argument);
        OP_RATE: switch_rate(argument != 0);
        OP_DRAIN: drain(argument);
        OP_SINK: sink_probability = argument;
        OP_BLOCK: begin
          block_armed = 1;
          block_stall = 0;
          sink_blocked = 1;
        end
        OP_MARK: begin
          // Windows open once the previous descriptor's cost has passed, so its cycles are not charged to them.
          while ((argument == 0 || argument == 2) && core_cycle + 1 < forbid_until)
            idle(1);
          if (argument == 0) begin
            window_on = 1;
            window_cost = 0;
            window_valid = 0;
          end else if (argument == 1) begin
            window_on = 0;
            if (core_cycle + 1 < forbid_until)
              window_valid += forbid_until - core_cycle - 1;
            $display("FIGURE throughput_pct %.2f", window_valid == 0 ? 0.0 : 100.0 * window_cost / window_valid);
            $display("window cost %0d over %0d offered cycles", window_cost, window_valid);
          end else if (argument == MARK_READ_POOL) begin
            pool_goal = 1;
          end else if (argument == 2) begin
            segment_on = 1;
            segment_cost = 0;
            segment_valid = 0;
          end else begin
            segment_on = 0;
            if (core_cycle + 1 < forbid_until)
              segment_valid += forbid_until - core_cycle - 1;
            $display("segment of cost %0d over %0d offered cycles", segment_cost, segment_valid);
            if (argument == 4 && segment_cost != segment_valid)
              fail($sformatf("a segment that no stall rule can hold ran at %.2f%% of full rate",
                             100.0 * segment_cost / segment_valid));
          end
        end
        OP_IDLE: idle(argument);
        OP_EDGE_RESET: edge_reset(argument);
        OP_END: break;
        default: fail($sformatf("unknown case operation %0d at item %0d", op, item));
      endcase
      item++;
    end

    drain(0);
    idle(64);
    if (core_boundary.size() > 0)
      fail("records of a core reset's boundary still open at the end");
    finish_run();
  end

endmodule
