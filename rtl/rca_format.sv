// Record packing, counters and readback, and pairing of records into FIFO beats.
module rca_format
  import rca_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_t        s9,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   now,              // accept-cycle count, read by the latency assertion
  // FIFO WRITE
  input  logic         wr_hold,
  output logic         fifo_write,
  output logic [255:0] fifo_data,
  output logic [1:0]   records_written
);

  logic [31:0]         counter [COUNTERS];
  logic [31:0]         counter_next [COUNTERS];
  logic                counter_rst;          // core reset, a cycle late
  logic [COUNTERS-1:0] event_flag;
  logic [1:0]          dropped;
  logic                data_class;
  logic [2:0]          outcome;
  logic [7:0]          index;
  logic [31:0]         timestamp;
  logic [15:0]         cid;
  logic [31:0]         counter_value;
  record_t             record;
  record_t             staged;
  record_t             staged_record;
  logic                staged_valid;
  logic [COUNTERS-1:0] staged_counter;     // one-hot counter of a readback
  logic [3:0]          staged_stamp;
  record_t             held;
  logic                held_valid;
  logic [3:0]          held_stamp;

  assign data_class = s9.cls_write_first || s9.cls_write_middle || s9.cls_write_last || s9.cls_write_only
                      || s9.cls_read_request || s9.cls_read_response;
  assign outcome = s9.late ? OUTCOME_LATE : s9.outcome;
  assign index = desc_opcode(s9.desc);
  assign timestamp = desc_timestamp(s9.desc);
  assign cid = desc_cid(s9.desc);

  // COUNTER EVENTS
  always_comb begin
    event_flag = '0;
    if (s9.valid) begin
      event_flag[COUNT_DESCRIPTORS] = 1'b1;
      event_flag[COUNT_COMMANDS] = s9.cls_command && !s9.behind;
      event_flag[COUNT_COMPLETIONS] = s9.cls_response && s9.completion == COMPLETION_DONE;
      event_flag[COUNT_ATTRIBUTED] = data_class && outcome == OUTCOME_COUNTED;
      event_flag[COUNT_RETRANSMITTED] = s9.behind;
      event_flag[COUNT_LATE] = s9.late;
      event_flag[COUNT_UNATTRIBUTED] = data_class && outcome == OUTCOME_UNATTRIBUTED;
      event_flag[COUNT_UNINDEXED] = s9.cls_command && !s9.behind && !s9.indexed;
      event_flag[COUNT_EVICTED] = s9.evicted;
      event_flag[COUNT_READ_OVERFLOW] = data_class && outcome == OUTCOME_READ_OVERFLOW;
      event_flag[COUNT_UNTRACKED] = s9.kind_packet && !s9.tracked;
      event_flag[COUNT_PSN_GAP] = s9.gap;
      event_flag[COUNT_UNMATCHED] = s9.cls_response && (s9.completion == COMPLETION_NO_COMMAND
                                                        || s9.completion == COMPLETION_CID_MISMATCH);
      event_flag[COUNT_OTHER] = s9.cls_other;
      event_flag[COUNT_CONFIGURATION] = s9.kind_config;
    end
  end

  // COUNTERS
  // An event counter is loaded only with its event, so it adds a constant 1
  // and the event stays off the carry chain. The increment is cut into bytes:
  // a byte steps when every byte below it is all ones, which is known from
  // the register alone, so no carry runs through more than one byte.
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [31:0] result;
    logic        carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      result[8*k +: 8] = carry ? value[8*k +: 8] + 8'd1 : value[8*k +: 8];
      carry = carry && value[8*k +: 8] == 8'hFF;
    end
    return result;
  endfunction

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (i == COUNT_RECORDS_DROPPED) begin
        counter_next[i] = counter[i] + 32'(dropped);
      end else begin
        counter_next[i] = increment(counter[i]);
      end
    end
  end

  // A CLEAR acts here, where the counters are updated, so that it clears the
  // counts of every descriptor accepted before it and of none after it.
  // The counters take the core reset a cycle late from a register of their
  // own, to keep the reset tree off their carry logic. No count is taken or
  // read in the table sweep that follows every reset.
  (* keep *) always_ff @(posedge clk) begin
    counter_rst <= rst;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_rst || (s9.valid && s9.config_clear)) begin
        counter[i] <= '0;
      end else if (event_flag[i] || (i == COUNT_RECORDS_DROPPED && dropped != '0)) begin
        counter[i] <= counter_next[i];
      end
    end
  end

  // RECORD
  always_comb begin
    record = '0;
    if (s9.kind_config) begin
      record[127:124] = RECORD_CONFIG;
      record[123:116] = index;
      record[115:0] = s9.desc[115:0];
    end else if (s9.kind_readback) begin
      record[127:124] = RECORD_READBACK;
      record[123:116] = index;
      if (index[7]) begin
        record[115:0] = s9.desc[115:0];
      end
    end else if (s9.cls_command) begin
      record[127:124] = RECORD_COMMAND;
      record[123:92] = timestamp;
      record[91:87] = s9.pair;
      record[86:71] = cid;
      record[70:63] = desc_nvme_opcode(s9.desc);
      record[62:39] = desc_sgl_length(s9.desc);
      if (s9.behind) begin
        record[7] = 1'b1;
      end else begin
        record[38:31] = s9.set;
        record[30:29] = s9.word.way;
        record[28] = s9.word.indexed;
        if (s9.evicted) begin
          record[27:26] = s9.evicted_cid == cid ? EVICTION_REUSE : EVICTION_ALIAS;
          record[25:10] = s9.evicted_cid;
        end else begin
          record[27:26] = EVICTION_NONE;
        end
        record[9:8] = s9.word.generation;
      end
    end else if (s9.cls_response) begin
      record[127:124] = RECORD_COMPLETION;
      record[91:87] = s9.pair;
      record[86:71] = cid;
      record[10:9] = s9.completion;
      if (s9.completion == COMPLETION_DONE) begin
        record[123:92] = timestamp - s9.word.timestamp;
        record[70:63] = s9.word.opcode;
        record[62:39] = s9.word.seen;
        record[38:15] = s9.word.expected;
        record[14:11] = s9.word.retry;
      end
    end else if (data_class) begin
      record[127:124] = RECORD_DATA;
      record[123:92] = timestamp;
      record[91:87] = s9.pair;
      record[86:79] = desc_opcode(s9.desc);
      record[78:55] = desc_psn(s9.desc);
      record[54:39] = desc_length(s9.desc);
      if (s9.bound && (outcome == OUTCOME_COUNTED || outcome == OUTCOME_LATE)) begin
        record[38:29] = s9.slot;
      end
      record[28:26] = outcome;
      record[25] = s9.gap;
      if (s9.wrote) begin
        record[24:1] = s9.word.seen;
      end
    end else begin
      record[127:124] = RECORD_OTHER;
      if (s9.kind_packet) begin
        record[123:92] = timestamp;
        if (s9.tracked) begin
          record[91:87] = s9.pair;
        end
        record[86] = s9.tracked;
        record[85:78] = desc_opcode(s9.desc);
        record[77:54] = desc_qpn(s9.desc);
        record[53:30] = desc_psn(s9.desc);
      end else begin
        record[29:26] = desc_kind(s9.desc);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s9.valid) begin
      staged <= record;
      staged_stamp <= s9.stamp;
      for (int i = 0; i < COUNTERS; i++) begin
        staged_counter[i] <= s9.kind_readback && index == 8'(i);
      end
    end
    staged_valid <= !rst && s9.valid;
  end

  // COUNTER READBACK
  // A counter is read in stage 10, where the counters hold every update of
  // the descriptors up to the readback itself, its own count included. This
  // keeps the counter adders off the record path.
  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_value = counter_value | (staged_counter[i] ? counter[i] : '0);
    end
  end

  assign staged_record = {staged[127:32], staged[31:0] | counter_value};

  // PAIRING
  // A record waits one cycle for the record of the next accepted descriptor
  // and otherwise leaves with a null record in the upper half.
  always_ff @(posedge clk) begin
    if (!held_valid && staged_valid) begin
      held <= staged_record;
      held_stamp <= staged_stamp;
    end
    held_valid <= !rst && !held_valid && staged_valid;
  end

  assign fifo_write = held_valid;
  assign fifo_data = {staged_valid ? staged_record : record_t'(0), held};
  assign records_written = held_valid ? (staged_valid ? 2'd2 : 2'd1) : 2'd0;
  assign dropped = wr_hold ? records_written : 2'd0;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && held_valid) begin
      assert (4'(now - held_stamp) <= 4'(MAX_LATENCY));
      assert (!staged_valid || 4'(now - staged_stamp) <= 4'(MAX_LATENCY));
    end
  end

endmodule
