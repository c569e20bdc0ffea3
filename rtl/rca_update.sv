// Command-table update: seen-bytes accumulate with same-slot bypass, late check, entry and retirement.
module rca_update
  import rca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  // STAGE 7
  input  pipe_t                s7,
  input  command_t             table_word,
  // STAGE 8
  output pipe_t                s8,
  output pipe_t                s9,
  output logic                 write_valid,
  output logic [SLOT_BITS-1:0] write_slot,
  output command_t             write_word,
  output logic                 invalidate_valid,
  output logic [SET_BITS-1:0]  invalidate_set,
  output logic [1:0]           invalidate_way
);

  logic        same_slot;
  logic        bypass;
  command_t    base;
  logic        data_post;
  logic        live;
  logic [24:0] seen_sum;
  logic [4:0]  retry_sum;
  logic [15:0] cid;
  logic        completed;
  command_t    entered;
  command_t    updated;
  command_t    retired;

  // STAGE 7 TABLE WORD
  // The descriptor one ahead writes its slot at the end of this cycle, after
  // the buffer was searched, so a match is noted here for the stage 8 bypass.
  always_ff @(posedge clk) begin
    same_slot <= s7.valid && s7.post && s8.valid && s8.post && s8.slot == s7.slot;
  end

  always_ff @(posedge clk) begin
    if (s7.valid) begin
      s8 <= s7;
      s8.word <= table_word;
    end
    s8.valid <= !rst && s7.valid;
  end

  // STAGE 8 BASE WORD
  assign bypass = same_slot && s9.valid && s9.wrote;
  assign base = bypass ? s9.word : s8.word;

  // ACCUMULATE
  assign data_post = s8.post && !s8.cls_command && !s8.cls_response;
  assign live = base.valid && base.generation == s8.generation;
  assign seen_sum = {1'b0, base.seen} + {1'b0, s8.total};
  assign retry_sum = {1'b0, base.retry} + {1'b0, s8.retry};

  always_comb begin
    updated = base;
    updated.seen = seen_sum[24] ? '1 : seen_sum[23:0];
    updated.retry = retry_sum[4] ? '1 : retry_sum[3:0];
  end

  // COMMAND ENTRY
  always_comb begin
    entered.valid = 1'b1;
    entered.generation = base.generation + 2'd1;
    entered.indexed = s8.indexed;
    entered.set = s8.set;
    entered.way = s8.indexed ? s8.way : 2'd0;
    entered.cid = desc_cid(s8.desc);
    entered.opcode = desc_nvme_opcode(s8.desc);
    entered.expected = desc_sgl_length(s8.desc);
    entered.seen = '0;
    entered.timestamp = desc_timestamp(s8.desc);
    entered.retry = '0;
  end

  // RETIREMENT
  assign cid = desc_cid(s8.desc);
  assign completed = base.valid && base.cid == cid;

  always_comb begin
    retired = base;
    retired.valid = 1'b0;
  end

  // TABLE AND INTERVAL WRITES
  always_comb begin
    write_valid = 1'b0;
    write_word = updated;
    if (s8.valid && s8.post) begin
      if (s8.cls_command) begin
        write_valid = 1'b1;
        write_word = entered;
      end else if (s8.cls_response) begin
        write_valid = completed;
        write_word = retired;
      end else begin
        write_valid = live;
      end
    end
  end

  assign write_slot = s8.slot;

  assign invalidate_valid = s8.valid && s8.post && base.valid && base.indexed
                            && (s8.cls_command || (s8.cls_response && base.cid == cid));
  assign invalidate_set = base.set;
  assign invalidate_way = base.way;

  always_ff @(posedge clk) begin
    if (s8.valid) begin
      s9 <= s8;
      s9.word <= write_valid ? write_word : base;
      s9.wrote <= write_valid;
      s9.late <= data_post && !live;
      s9.evicted <= s8.cls_command && s8.post && base.valid;
      s9.evicted_cid <= base.cid;
      if (s8.behind) begin
        s9.completion <= COMPLETION_RETRANSMITTED;
      end else if (!base.valid) begin
        s9.completion <= COMPLETION_NO_COMMAND;
      end else if (!completed) begin
        s9.completion <= COMPLETION_CID_MISMATCH;
      end else begin
        s9.completion <= COMPLETION_DONE;
      end
    end
    s9.valid <= !rst && s8.valid;
  end

endmodule
