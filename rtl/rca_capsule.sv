// Way choice and reservation for command capsules, and the interval-table writes of capsules.
module rca_capsule
  import rca_pkg::*;
#(
  parameter int NUM_QP = 32
) (
  input  logic                clk,
  input  logic                rst,
  // WAY CHOICE, STAGES 3 AND 4
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_t               s3,
  input  pipe_t               s4,
  /* verilator lint_on UNUSEDSIGNAL */
  input  interval_t           entry [WAYS],
  output logic [1:0]          way,
  output logic                indexed,
  // INVALIDATION, STAGE 8
  input  logic                invalidate_valid,
  input  logic [SET_BITS-1:0] invalidate_set,
  input  logic [1:0]          invalidate_way,
  // INSERTION, STAGE 9
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_t               s9,
  /* verilator lint_on UNUSEDSIGNAL */
  // INTERVAL WRITE
  output logic                write_valid,
  output logic [SET_BITS-1:0] write_set,
  output logic [1:0]          write_way,
  output interval_t           write_entry
);

  localparam int QP_BITS = $clog2(NUM_QP);
  localparam int CID_BITS = SLOT_BITS - QP_BITS;
  localparam int HELD = 6;               // stages 5 to 10

  logic [HELD-1:0]     reserve_valid;
  logic [SET_BITS-1:0] reserve_set [HELD];
  logic [1:0]          reserve_way [HELD];
  logic [WAYS-1:0]     reserved_next;
  logic [WAYS-1:0]     reserved;
  logic [SLOT_BITS-1:0] slot;
  logic [WAYS-1:0]     free;
  logic                inserting;
  logic                insert;
  logic [CID_BITS-1:0] cid;
  logic [23:0]         tag;

  // RESERVATIONS
  // A capsule holds its way from stage 4 until its insertion can be seen by a
  // stage 3 read, which is one cycle after the insertion is registered at
  // stage 9. Capsules are never adjacent, so the stage 4 capsule needs only
  // stages 6 to 10, compared one cycle early against stages 5 to 9.
  always_comb begin
    reserved_next = '0;
    for (int k = 0; k < HELD - 1; k++) begin
      if (reserve_valid[k] && reserve_set[k] == s3.set) begin
        reserved_next[reserve_way[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reserved <= reserved_next;
  end

  assign inserting = s4.valid && s4.cls_command && !s4.behind && indexed;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid <= '0;
    end else begin
      reserve_valid <= {reserve_valid[HELD-2:0], inserting};
    end
  end

  always_ff @(posedge clk) begin
    reserve_set[0] <= s4.set;
    reserve_way[0] <= way;
    for (int k = 1; k < HELD; k++) begin
      reserve_set[k] <= reserve_set[k-1];
      reserve_way[k] <= reserve_way[k-1];
    end
  end

  // FREE WAY
  // A way that holds this slot's own command is free, because the capsule
  // invalidates that command at stage 8, ahead of its own insertion.
  assign cid = CID_BITS'(desc_cid(s4.desc));
  assign slot = {s4.pair[QP_BITS-1:0], cid};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      free[w] = (!entry[w].valid || entry[w].slot == slot) && !reserved[w];
    end
  end

  always_comb begin
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[w]) begin
        way = 2'(w);
      end
    end
  end

  assign indexed = free != '0;

  // INTERVAL WRITES
  // A capsule invalidates at stage 8 and inserts at stage 9. The cycle after
  // a capsule is empty, so the two never meet. Both pass a register on the
  // way to the queue, to keep the queue search and its drain off the stage 8
  // and 9 logic. The table forwards the registered write to stage 3 reads.
  assign tag = 24'(desc_sgl_key(s9.desc) >> 8);
  assign insert = s9.valid && s9.cls_command && s9.wrote && s9.word.indexed;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= invalidate_valid || insert;
    end
  end

  always_ff @(posedge clk) begin
    if (invalidate_valid || insert) begin
      write_set <= invalidate_valid ? invalidate_set : s9.word.set;
      write_way <= invalidate_valid ? invalidate_way : s9.word.way;
      write_entry.valid <= !invalidate_valid;
      write_entry.tag <= invalidate_valid ? '0 : tag;
      write_entry.address <= invalidate_valid ? '0 : desc_sgl_address(s9.desc);
      write_entry.length <= invalidate_valid ? '0 : desc_sgl_length(s9.desc);
      write_entry.slot <= invalidate_valid ? '0 : s9.slot;
      write_entry.generation <= invalidate_valid ? '0 : s9.word.generation;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(invalidate_valid && insert));
    end
  end

endmodule
