// Interval lookup: tag, pair and 64-bit bounds compare of four ways, then way select.
module rca_lookup
  import rca_pkg::*;
#(
  parameter int NUM_QP = 32
) (
  input  logic       clk,
  input  logic       rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pipe_t      s3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  pipe_t      s4,
  input  interval_t  entry [WAYS],
  input  logic [1:0] choice_way,
  input  logic       choice_indexed,
  output pipe_t      s6,
  // READ REQUEST HIT, STAGE 6
  output logic                 request_hit,
  output logic [SLOT_BITS-1:0] request_slot,
  output logic [1:0]           request_generation
);

  localparam int QP_BITS = $clog2(NUM_QP);

  pipe_t                s5;
  logic                 looking;
  logic [63:0]          address;
  logic [23:0]          tag;
  logic [WAYS-1:0]      tag_match;
  logic [39:0]          high_3;
  logic [39:0]          high_below;       // address[63:24] less one
  logic                 high_below_ok;    // address[63:24] is not zero
  logic [8:0]           middle_below;     // address[15:8] less one
  logic [8:0]           upper_below;      // address[23:16] less one
  logic [8:0]           low_next [WAYS];
  logic [8:0]           middle_next [WAYS];
  logic [8:0]           middle_below_next [WAYS];
  logic [8:0]           upper_next [WAYS];
  logic [8:0]           upper_below_next [WAYS];
  logic [WAYS-1:0]      high_equal_next;
  logic [WAYS-1:0]      high_above_next;
  logic [WAYS-1:0]      candidate;
  logic [8:0]           low [WAYS];
  logic [8:0]           middle [WAYS];
  logic [8:0]           middle_below_low [WAYS];
  logic [8:0]           upper [WAYS];
  logic [8:0]           upper_below_low [WAYS];
  logic [WAYS-1:0]      low_less;
  logic [WAYS-1:0]      middle_less;
  logic [WAYS-1:0]      middle_equal;
  logic [WAYS-1:0]      middle_below_less;
  logic [WAYS-1:0]      middle_below_equal;
  logic [WAYS-1:0]      upper_less;
  logic [WAYS-1:0]      upper_equal;
  logic [WAYS-1:0]      upper_below_less;
  logic [WAYS-1:0]      upper_below_equal;
  logic [WAYS-1:0]      middle_borrow;
  logic [WAYS-1:0]      upper_borrow;
  logic [WAYS-1:0]      chosen_middle_less;
  logic [WAYS-1:0]      chosen_middle_equal;
  logic [WAYS-1:0]      chosen_upper_less;
  logic [WAYS-1:0]      chosen_upper_equal;
  logic [WAYS-1:0]      within_length;
  logic [WAYS-1:0]      high_equal;
  logic [WAYS-1:0]      high_above;
  logic [23:0]          length [WAYS];
  logic [SLOT_BITS-1:0] slot [WAYS];
  logic [1:0]           generation [WAYS];
  logic [WAYS-1:0]      hit;
  logic                 any_hit;
  logic [SLOT_BITS-1:0] hit_slot;
  logic [1:0]           hit_generation;

  // STAGE 3 ADDRESS
  // The address bytes less one are formed a stage early, so that the 64-bit
  // bound after the SRAM read becomes 8-bit subtracts with a carry select and
  // two equality compares of the upper 40 bits.
  assign high_3 = 40'(desc_va(s3.desc) >> 24);

  always_ff @(posedge clk) begin
    if (s3.valid) begin
      high_below <= high_3 - 40'd1;
      high_below_ok <= high_3 != '0;
      middle_below <= {1'b0, 8'(desc_va(s3.desc) >> 8)} - 9'd1;
      upper_below <= {1'b0, 8'(desc_va(s3.desc) >> 16)} - 9'd1;
    end
  end

  // STAGE 4 COMPARE
  // The subtracts are registered here and compared with the length in stage
  // 5, to keep the carry chains off the SRAM output path. The address lies in
  // the interval when its upper bits equal the entry's and the low 24 bits do
  // not borrow, or exceed them by one and they do.
  assign looking = s4.cls_write_first || s4.cls_write_only || s4.cls_read_request;
  assign address = desc_va(s4.desc);
  assign tag = 24'(desc_rkey(s4.desc) >> 8);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_match[w] = entry[w].valid && entry[w].tag == tag
                     && entry[w].slot[SLOT_BITS-1 -: QP_BITS] == s4.pair[QP_BITS-1:0];
      low_next[w] = {1'b0, address[7:0]} - {1'b0, entry[w].address[7:0]};
      middle_next[w] = {1'b0, address[15:8]} - {1'b0, entry[w].address[15:8]};
      middle_below_next[w] = middle_below - {1'b0, entry[w].address[15:8]};
      upper_next[w] = {1'b0, address[23:16]} - {1'b0, entry[w].address[23:16]};
      upper_below_next[w] = upper_below - {1'b0, entry[w].address[23:16]};
      high_equal_next[w] = entry[w].address[63:24] == address[63:24];
      high_above_next[w] = high_below_ok && entry[w].address[63:24] == high_below;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= '0;
    end else if (s4.valid) begin
      candidate <= looking ? tag_match : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (s4.valid && looking) begin
      for (int w = 0; w < WAYS; w++) begin
        low[w] <= low_next[w];
        middle[w] <= middle_next[w];
        middle_below_low[w] <= middle_below_next[w];
        upper[w] <= upper_next[w];
        upper_below_low[w] <= upper_below_next[w];
        high_equal[w] <= high_equal_next[w];
        high_above[w] <= high_above_next[w];
        length[w] <= entry[w].length;
        slot[w] <= entry[w].slot;
        generation[w] <= entry[w].generation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4.valid) begin
      s5 <= s4;
      s5.way <= choice_way;
      s5.indexed <= choice_indexed;
    end
    s5.valid <= !rst && s4.valid;
  end

  // STAGE 5 SELECT
  // Each byte's borrow picks the next byte's difference, and the sign of the
  // upper byte is the borrow of the low 24 bits. Both differences of a byte
  // are compared with the length's byte first, as trees rather than carry
  // chains, and the borrows then pick the results, so that no compare waits
  // for a borrow.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      low_less[w] = below(24'(low[w][7:0]), 24'(length[w][7:0]));
      middle_less[w] = below(24'(middle[w][7:0]), 24'(length[w][15:8]));
      middle_equal[w] = middle[w][7:0] == length[w][15:8];
      middle_below_less[w] = below(24'(middle_below_low[w][7:0]), 24'(length[w][15:8]));
      middle_below_equal[w] = middle_below_low[w][7:0] == length[w][15:8];
      upper_less[w] = below(24'(upper[w][7:0]), 24'(length[w][23:16]));
      upper_equal[w] = upper[w][7:0] == length[w][23:16];
      upper_below_less[w] = below(24'(upper_below_low[w][7:0]), 24'(length[w][23:16]));
      upper_below_equal[w] = upper_below_low[w][7:0] == length[w][23:16];

      middle_borrow[w] = low[w][8] ? middle_below_low[w][8] : middle[w][8];
      upper_borrow[w] = middle_borrow[w] ? upper_below_low[w][8] : upper[w][8];
      chosen_middle_less[w] = low[w][8] ? middle_below_less[w] : middle_less[w];
      chosen_middle_equal[w] = low[w][8] ? middle_below_equal[w] : middle_equal[w];
      chosen_upper_less[w] = middle_borrow[w] ? upper_below_less[w] : upper_less[w];
      chosen_upper_equal[w] = middle_borrow[w] ? upper_below_equal[w] : upper_equal[w];

      within_length[w] = chosen_upper_less[w] || (chosen_upper_equal[w] && (chosen_middle_less[w]
                         || (chosen_middle_equal[w] && low_less[w])));
      hit[w] = candidate[w] && (upper_borrow[w] ? high_above[w] : high_equal[w]) && within_length[w];
    end
  end

  always_comb begin
    hit_slot = '0;
    hit_generation = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit[w]) begin
        hit_slot = slot[w];
        hit_generation = generation[w];
      end
    end
  end

  assign any_hit = hit != '0;

  always_ff @(posedge clk) begin
    if (s5.valid) begin
      s6 <= s5;
      s6.hit <= any_hit;
      s6.hit_slot <= hit_slot;
      s6.hit_generation <= hit_generation;
    end
    s6.valid <= !rst && s5.valid;
  end

  // A read request's hit is registered again for the read pool, whose 63
  // entries would otherwise load the stage 6 slot on its way to the banks.
  always_ff @(posedge clk) begin
    if (s5.valid && s5.cls_read_request) begin
      request_hit <= any_hit;
      request_slot <= hit_slot;
      request_generation <= hit_generation;
    end
  end

endmodule
