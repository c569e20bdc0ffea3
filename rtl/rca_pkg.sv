// Shared sizes, descriptor and record fields, and pipeline types of the attributor.
package rca_pkg;

  // SIZES
  localparam int SLOT_BITS = 10;
  localparam int SET_BITS = 8;
  localparam int WAYS = 4;
  localparam int BANKS = 4;
  localparam int BANK_BUFFER_DEPTH = 12;
  localparam int INTERVAL_QUEUE_DEPTH = 8;
  localparam int READ_POOL = 64;
  localparam int READS_PER_PAIR = 16;
  localparam int COUNTERS = 16;
  localparam int MAX_LATENCY = 14;

  // STALL THRESHOLDS
  localparam int BANK_STALL_LEVEL = 11;
  localparam int QUEUE_STALL_LEVEL = 10;
  localparam int CREDIT_MARGIN = 3;

  // DESCRIPTOR KINDS
  localparam logic [3:0] KIND_PACKET = 4'd0;
  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_READBACK = 4'd2;

  // OPCODES
  localparam logic [7:0] OP_SEND_ONLY = 8'h04;
  localparam logic [7:0] OP_WRITE_FIRST = 8'h06;
  localparam logic [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] OP_WRITE_LAST = 8'h08;
  localparam logic [7:0] OP_WRITE_ONLY = 8'h0A;
  localparam logic [7:0] OP_READ_REQUEST = 8'h0C;
  localparam logic [7:0] OP_READ_RESPONSE_FIRST = 8'h0D;
  localparam logic [7:0] OP_READ_RESPONSE_MIDDLE = 8'h0E;
  localparam logic [7:0] OP_READ_RESPONSE_LAST = 8'h0F;
  localparam logic [7:0] OP_READ_RESPONSE_ONLY = 8'h10;

  // CAPSULE CODES
  localparam logic [1:0] CAPSULE_COMMAND = 2'd1;
  localparam logic [1:0] CAPSULE_RESPONSE = 2'd2;

  // CONFIGURATION REGISTERS
  localparam logic [7:0] REG_GLOBAL = 8'h00;
  localparam logic [7:0] REG_PAIR = 8'h01;
  localparam logic [7:0] REG_CLEAR = 8'h02;
  localparam logic [2:0] MTU_RESET = 3'd4;

  // RECORD TYPES
  localparam logic [3:0] RECORD_COMMAND = 4'd1;
  localparam logic [3:0] RECORD_COMPLETION = 4'd2;
  localparam logic [3:0] RECORD_DATA = 4'd3;
  localparam logic [3:0] RECORD_CONFIG = 4'd4;
  localparam logic [3:0] RECORD_READBACK = 4'd5;
  localparam logic [3:0] RECORD_OTHER = 4'd6;

  // DATA OUTCOMES
  localparam logic [2:0] OUTCOME_COUNTED = 3'd0;
  localparam logic [2:0] OUTCOME_RETRANSMITTED = 3'd1;
  localparam logic [2:0] OUTCOME_LATE = 3'd2;
  localparam logic [2:0] OUTCOME_UNATTRIBUTED = 3'd3;
  localparam logic [2:0] OUTCOME_READ_OVERFLOW = 3'd4;

  // COMPLETION OUTCOMES
  localparam logic [1:0] COMPLETION_DONE = 2'd0;
  localparam logic [1:0] COMPLETION_NO_COMMAND = 2'd1;
  localparam logic [1:0] COMPLETION_CID_MISMATCH = 2'd2;
  localparam logic [1:0] COMPLETION_RETRANSMITTED = 2'd3;

  // EVICTION CODES
  localparam logic [1:0] EVICTION_NONE = 2'd0;
  localparam logic [1:0] EVICTION_ALIAS = 2'd1;
  localparam logic [1:0] EVICTION_REUSE = 2'd2;

  // COUNTER INDICES
  localparam int COUNT_DESCRIPTORS = 0;
  localparam int COUNT_COMMANDS = 1;
  localparam int COUNT_COMPLETIONS = 2;
  localparam int COUNT_ATTRIBUTED = 3;
  localparam int COUNT_RETRANSMITTED = 4;
  localparam int COUNT_LATE = 5;
  localparam int COUNT_UNATTRIBUTED = 6;
  localparam int COUNT_UNINDEXED = 7;
  localparam int COUNT_EVICTED = 8;
  localparam int COUNT_READ_OVERFLOW = 9;
  localparam int COUNT_UNTRACKED = 10;
  localparam int COUNT_PSN_GAP = 11;
  localparam int COUNT_UNMATCHED = 12;
  localparam int COUNT_RECORDS_DROPPED = 13;
  localparam int COUNT_OTHER = 14;
  localparam int COUNT_CONFIGURATION = 15;

  typedef logic [255:0] descriptor_t;
  typedef logic [127:0] record_t;

  // DESCRIPTOR FIELDS
  // Each accessor reads only its own field of the descriptor.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] desc_kind(input descriptor_t d);
    return d[255:252];
  endfunction

  function automatic logic [7:0] desc_opcode(input descriptor_t d);
    return d[251:244];
  endfunction

  function automatic logic [23:0] desc_qpn(input descriptor_t d);
    return d[243:220];
  endfunction

  function automatic logic [23:0] desc_psn(input descriptor_t d);
    return d[219:196];
  endfunction

  function automatic logic [15:0] desc_length(input descriptor_t d);
    return d[195:180];
  endfunction

  function automatic logic [31:0] desc_timestamp(input descriptor_t d);
    return d[179:148];
  endfunction

  function automatic logic [1:0] desc_capsule(input descriptor_t d);
    return d[147:146];
  endfunction

  function automatic logic [7:0] desc_nvme_opcode(input descriptor_t d);
    return d[145:138];
  endfunction

  function automatic logic [15:0] desc_cid(input descriptor_t d);
    return d[137:122];
  endfunction

  function automatic logic [63:0] desc_sgl_address(input descriptor_t d);
    return d[121:58];
  endfunction

  function automatic logic [23:0] desc_sgl_length(input descriptor_t d);
    return d[57:34];
  endfunction

  function automatic logic [31:0] desc_sgl_key(input descriptor_t d);
    return d[33:2];
  endfunction

  function automatic logic [63:0] desc_va(input descriptor_t d);
    return d[145:82];
  endfunction

  function automatic logic [31:0] desc_rkey(input descriptor_t d);
    return d[81:50];
  endfunction

  function automatic logic [31:0] desc_dma_length(input descriptor_t d);
    return d[49:18];
  endfunction

  function automatic logic [243:0] desc_config_data(input descriptor_t d);
    return d[243:0];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Unsigned a < b as a tree of pairwise steps, for compares that synthesis
  // would otherwise map to a carry chain. Narrower operands are zero-extended.
  function automatic logic below(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] less;
    logic [23:0] equal;
    logic [11:0] less_2;
    logic [11:0] equal_2;
    logic [5:0]  less_4;
    logic [5:0]  equal_4;
    logic [2:0]  less_8;
    logic [2:0]  equal_8;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int i = 0; i < 12; i++) begin
      less_2[i] = less[2*i+1] || (equal[2*i+1] && less[2*i]);
      equal_2[i] = equal[2*i+1] && equal[2*i];
    end
    for (int i = 0; i < 6; i++) begin
      less_4[i] = less_2[2*i+1] || (equal_2[2*i+1] && less_2[2*i]);
      equal_4[i] = equal_2[2*i+1] && equal_2[2*i];
    end
    for (int i = 0; i < 3; i++) begin
      less_8[i] = less_4[2*i+1] || (equal_4[2*i+1] && less_4[2*i]);
      equal_8[i] = equal_4[2*i+1] && equal_4[2*i];
    end
    return less_8[2] || (equal_8[2] && (less_8[1] || (equal_8[1] && less_8[0])));
  endfunction

  function automatic logic [7:0] key_set(input logic [31:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24];
  endfunction

  // COMMAND SLOT WORD
  typedef struct packed {
    logic        valid;
    logic [1:0]  generation;
    logic        indexed;
    logic [7:0]  set;
    logic [1:0]  way;
    logic [15:0] cid;
    logic [7:0]  opcode;
    logic [23:0] expected;
    logic [23:0] seen;
    logic [31:0] timestamp;
    logic [3:0]  retry;
  } command_t;

  // INTERVAL ENTRY
  typedef struct packed {
    logic        valid;
    logic [23:0] tag;
    logic [63:0] address;
    logic [23:0] length;
    logic [9:0]  slot;
    logic [1:0]  generation;
  } interval_t;

  localparam int COMMAND_BITS = $bits(command_t);
  localparam int INTERVAL_BITS = $bits(interval_t);

  // PIPELINE REGISTER
  // One descriptor and what the stages found out about it. Each unit
  // registers the fields it computes and passes the rest along.
  typedef struct packed {
    logic        valid;
    descriptor_t desc;
    logic [3:0]  stamp;                  // accept cycle, read by the latency assertion
    // decode
    logic        kind_packet;
    logic        kind_config;
    logic        kind_readback;
    logic        op_send;
    logic        op_write_first;
    logic        op_write_middle;
    logic        op_write_last;
    logic        op_write_only;
    logic        op_read_request;
    logic        op_read_response;
    logic        op_response_closing;    // READ RESPONSE LAST or ONLY
    logic        capsule_command;
    logic        capsule_response;
    logic        posting;                // counted by the bank stall rule
    logic [1:0]  interval_weight;        // counted by the queue stall rule
    logic        config_global;
    logic        config_pair;
    logic        config_clear;
    // pair match
    logic        tracked;
    logic        to_target;
    logic [4:0]  pair;
    logic        cls_command;
    logic        cls_response;
    logic        cls_write_first;
    logic        cls_write_middle;
    logic        cls_write_last;
    logic        cls_write_only;
    logic        cls_read_request;
    logic        cls_read_response;
    logic        cls_other;
    logic [23:0] read_last_offset;       // response count less one
    logic [7:0]  set;
    // sequence check
    logic        behind;
    logic        gap;
    // way choice
    logic [1:0]  way;
    logic        indexed;
    // lookup
    logic        hit;
    logic [9:0]  hit_slot;
    logic [1:0]  hit_generation;
    // context
    logic        post;
    logic [9:0]  slot;
    logic [1:0]  generation;
    logic [23:0] total;
    logic [3:0]  retry;
    logic [2:0]  outcome;
    logic        bound;                  // the record shows the slot
    // command table
    command_t    word;
    logic        wrote;
    logic        late;
    logic        evicted;
    logic [15:0] evicted_cid;
    logic [1:0]  completion;
  } pipe_t;

endpackage
