// Descriptor input register, decode, flow control and the table sweep after reset.
module rca_ingress
  import rca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ready_rst,          // core reset, an edge ahead of rst
  // DESCRIPTOR PORT
  input  logic                  desc_tvalid,
  output logic                  desc_tready,
  input  logic [255:0]          desc_tdata,
  // FLOW CONTROL INPUTS
  input  logic                  wr_hold,
  input  logic [6:0]            fifo_free,
  input  logic [1:0]            records_written,
  input  logic [BANKS-1:0][3:0] bank_occupancy,
  input  logic [3:0]            queue_occupancy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_t                 s3,
  input  pipe_t                 s8,
  input  pipe_t                 s9,
  /* verilator lint_on UNUSEDSIGNAL */
  // PIPELINE
  output pipe_t                 s2,
  output logic [3:0]            now,
  // SWEEP
  output logic                  sweep_valid,
  output logic [SET_BITS-1:0]   sweep_addr
);

  logic        accept;
  logic [3:0]  kind;
  logic [7:0]  opcode;
  logic [1:0]  capsule;
  logic        send;
  logic        double_cost;
  logic        configuration;
  logic        posting;
  logic [1:0]  interval_weight;
  logic [3:0]  hold;
  logic [3:0]  hold_next;
  (* keep *) logic [3:0] hold_idle;      // next hold without an accept
  logic        hold_ending;
  (* keep *) logic ready_base;           // ready unless a costly descriptor is taken
  (* keep *) logic costly;
  logic [4:0]  in_flight;
  (* keep *) logic [4:0] in_flight_idle;
  (* keep *) logic [4:0] in_flight_taken;
  logic [3:0]  posting_count;
  logic [4:0]  posting_total;
  logic [4:0]  weight_count;
  logic [1:0]  weight_arriving;
  logic [1:0]  weight_leaving;
  logic        command_10;
  logic        credit_ok;
  logic        bank_full;
  logic        bank_near;
  logic        buffer_ok;
  logic [4:0]  queue_total;
  logic        queue_ok;
  logic        s1_valid;
  descriptor_t s1_desc;
  logic [3:0]  s1_stamp;
  logic        s1_posting;
  logic [1:0]  s1_weight;
  logic [3:0]  s1_kind;
  logic [7:0]  s1_opcode;
  logic [1:0]  s1_capsule;
  pipe_t       decoded;

  // PORT DECODE
  // Cost and stall weights are taken from the port so that the ready register
  // sees the descriptor in its own handshake cycle.
  assign accept = desc_tvalid && desc_tready;
  assign kind = desc_kind(desc_tdata);
  assign opcode = desc_opcode(desc_tdata);
  assign capsule = desc_capsule(desc_tdata);
  assign send = kind == KIND_PACKET && opcode == OP_SEND_ONLY;
  assign double_cost = (send && capsule == CAPSULE_COMMAND) || (kind == KIND_PACKET && opcode == OP_WRITE_ONLY);
  assign configuration = kind == KIND_CONFIG;

  // Every READ RESPONSE counts as posting, because any of them can close a read.
  assign posting = (send && (capsule == CAPSULE_COMMAND || capsule == CAPSULE_RESPONSE))
                   || (kind == KIND_PACKET && (opcode == OP_WRITE_LAST || opcode == OP_WRITE_ONLY
                       || opcode == OP_READ_RESPONSE_FIRST || opcode == OP_READ_RESPONSE_MIDDLE
                       || opcode == OP_READ_RESPONSE_LAST || opcode == OP_READ_RESPONSE_ONLY));

  always_comb begin
    interval_weight = 2'd0;
    if (send && capsule == CAPSULE_COMMAND) begin
      interval_weight = 2'd2;
    end else if (send && capsule == CAPSULE_RESPONSE) begin
      interval_weight = 2'd1;
    end
  end

  // INPUT REGISTER
  // The pipeline never stalls, so an accepted descriptor always moves on and
  // the input register needs no skid entry behind it. The data fields load
  // every cycle: stage 2 takes them only in the cycle after a handshake, when
  // s1_valid is set (asserted below), so a load without a handshake is never
  // read. An enable here made desc_tvalid drive the 256 enable muxes of the
  // register, which missed setup by 136 ps at SS in FULL in the sign-off run
  // on the final database of run final-2.
  always_ff @(posedge clk) begin
    s1_desc <= desc_tdata;
    s1_stamp <= now;
    s1_posting <= posting;
    s1_weight <= interval_weight;
    s1_valid <= !rst && accept;
  end

  // STAGE 1 DECODE
  assign s1_kind = desc_kind(s1_desc);
  assign s1_opcode = desc_opcode(s1_desc);
  assign s1_capsule = desc_capsule(s1_desc);

  always_comb begin
    decoded = '0;
    decoded.valid = 1'b1;
    decoded.desc = s1_desc;
    decoded.stamp = s1_stamp;
    decoded.posting = s1_posting;
    decoded.interval_weight = s1_weight;
    decoded.kind_packet = s1_kind == KIND_PACKET;
    decoded.kind_config = s1_kind == KIND_CONFIG;
    decoded.kind_readback = s1_kind == KIND_READBACK;
    decoded.op_send = s1_opcode == OP_SEND_ONLY;
    decoded.op_write_first = s1_opcode == OP_WRITE_FIRST;
    decoded.op_write_middle = s1_opcode == OP_WRITE_MIDDLE;
    decoded.op_write_last = s1_opcode == OP_WRITE_LAST;
    decoded.op_write_only = s1_opcode == OP_WRITE_ONLY;
    decoded.op_read_request = s1_opcode == OP_READ_REQUEST;
    decoded.op_read_response = s1_opcode == OP_READ_RESPONSE_FIRST || s1_opcode == OP_READ_RESPONSE_MIDDLE
                               || s1_opcode == OP_READ_RESPONSE_LAST || s1_opcode == OP_READ_RESPONSE_ONLY;
    decoded.op_response_closing = s1_opcode == OP_READ_RESPONSE_LAST || s1_opcode == OP_READ_RESPONSE_ONLY;
    decoded.capsule_command = s1_capsule == CAPSULE_COMMAND;
    decoded.capsule_response = s1_capsule == CAPSULE_RESPONSE;
    decoded.config_global = s1_kind == KIND_CONFIG && s1_opcode == REG_GLOBAL;
    decoded.config_pair = s1_kind == KIND_CONFIG && s1_opcode == REG_PAIR;
    decoded.config_clear = s1_kind == KIND_CONFIG && s1_opcode == REG_CLEAR;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2 <= decoded;
    end
    s2.valid <= !rst && s1_valid;
  end

  // ACCEPT CYCLE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 4'd1;
    end
  end

  // COST
  // A descriptor of cost 2 holds the input for one more cycle, a
  // configuration write for eleven. desc_tvalid arrives late in the cycle, so
  // the handshake only selects among values formed without it; the kept nets
  // stop synthesis from folding the handshake back into that logic.
  assign hold_idle = hold != '0 ? hold - 4'd1 : '0;

  always_comb begin
    if (accept && configuration) begin
      hold_next = 4'd11;
    end else if (accept && double_cost) begin
      hold_next = 4'd1;
    end else begin
      hold_next = hold_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

  // FIFO CREDIT
  assign in_flight_idle = in_flight - 5'(records_written);
  assign in_flight_taken = in_flight + 5'd1 - 5'(records_written);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= accept ? in_flight_taken : in_flight_idle;
    end
  end

  assign credit_ok = {1'b0, fifo_free} >= 8'(in_flight) + 8'(CREDIT_MARGIN);

  // BANK WRITE BUFFERS
  // The descriptor in stage 1 is added from its own register rather than
  // counted at the port, to keep the decode of desc_tdata off the counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      posting_count <= '0;
    end else begin
      posting_count <= posting_count + 4'(s1_valid && s1_posting) - 4'(s8.valid && s8.posting);
    end
  end

  assign posting_total = 5'(posting_count) + 5'(s1_valid && s1_posting);

  // Each bank is compared with the stall level and with one below it, and
  // the descriptor in stage 1 picks the result, to keep its register off the
  // adds.
  always_comb begin
    bank_full = 1'b0;
    bank_near = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (5'(bank_occupancy[b]) + 5'(posting_count) >= 5'(BANK_STALL_LEVEL)) begin
        bank_full = 1'b1;
      end
      if (5'(bank_occupancy[b]) + 5'(posting_count) >= 5'(BANK_STALL_LEVEL - 1)) begin
        bank_near = 1'b1;
      end
    end
  end

  assign buffer_ok = !(s1_valid && s1_posting ? bank_near : bank_full);

  // INTERVAL WRITE QUEUE
  // Writes still to be queued, less the drain cycle that each capsule's empty
  // second cycle and each response gives before its own writes arrive. The
  // writes reach the queue at the end of stages 9 and 10, so a command
  // capsule weighs 1 in stages 1 to 3, 2 in stages 4 to 9 and 1 in stage 10,
  // a response capsule 1 in stages 4 to 9. The stage 1 weight is added from
  // the input register.
  assign weight_arriving = 2'(s1_valid && s1_weight == 2'd2)
                           + 2'(s3.valid && s3.interval_weight != 2'd0);
  assign weight_leaving = 2'(s9.valid && s9.interval_weight != 2'd0)
                          + 2'(command_10);

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_count <= '0;
      command_10 <= 1'b0;
    end else begin
      weight_count <= weight_count + 5'(weight_arriving) - 5'(weight_leaving);
      command_10 <= s9.valid && s9.interval_weight == 2'd2;
    end
  end

  assign queue_total = 5'(queue_occupancy) + weight_count;
  assign queue_ok = s1_valid && s1_weight == 2'd2 ? queue_total < 5'(QUEUE_STALL_LEVEL - 1)
                                                  : queue_total < 5'(QUEUE_STALL_LEVEL);

  // READY
  // The next hold is zero when no costly descriptor is accepted and the hold
  // is in its last cycle or over. Writing it so keeps the port handshake one
  // gate from the ready register.
  assign hold_ending = hold <= 4'd1;
  assign ready_base = !sweep_valid && !wr_hold && hold_ending && credit_ok && buffer_ok && queue_ok;
  assign costly = configuration || double_cost;

  always_ff @(posedge clk) begin
    if (ready_rst) begin
      desc_tready <= 1'b0;
    end else begin
      desc_tready <= ready_base && !(desc_tvalid && desc_tready && costly);
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_valid) begin
      sweep_valid <= sweep_addr != '1;
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // CHECKS
  // s1_valid is set exactly in the cycle after a handshake, the one cycle in
  // which the input register's data fields are read. A handshake that the
  // input register drops would be a descriptor lost at the port.
  logic accepted;

  always_ff @(posedge clk) begin
    accepted <= accept;
    if (accepted) begin
      assert (s1_valid);
    end
    if (!rst) begin
      assert (!s1_valid || accepted);
      assert (!(desc_tready && sweep_valid));
      assert (posting_total <= 5'd8);
    end
  end

endmodule
