// Interval lookup: tag, pair and 64-bit bounds compare of four ways, then way select.
module rca_lookup
  import rca_pkg::*;
#(
  parameter int NUM_QP = 32
) (
  input  logic       clk,
  input  logic       rst,
  input  pipe_t      s4,
  input  interval_t  entry [WAYS],
  input  logic [1:0] choice_way,
  input  logic       choice_indexed,
  output pipe_t      s6
);

  localparam int QP_BITS = $clog2(NUM_QP);

  pipe_t                s5;
  logic                 looking;
  logic [63:0]          address;
  logic [23:0]          tag;
  logic [WAYS-1:0]      tag_match;
  logic [64:0]          offset_next [WAYS];
  logic [WAYS-1:0]      candidate;
  logic [64:0]          offset [WAYS];
  logic [23:0]          length [WAYS];
  logic [SLOT_BITS-1:0] slot [WAYS];
  logic [1:0]           generation [WAYS];
  logic [WAYS-1:0]      hit;
  logic                 any_hit;
  logic [SLOT_BITS-1:0] hit_slot;
  logic [1:0]           hit_generation;

  // STAGE 4 COMPARE
  // The subtract is registered here and compared with the length in stage 5,
  // to keep the carry chain off the SRAM output path.
  assign looking = s4.cls_write_first || s4.cls_write_only || s4.cls_read_request;
  assign address = desc_va(s4.desc);
  assign tag = 24'(desc_rkey(s4.desc) >> 8);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_match[w] = entry[w].valid && entry[w].tag == tag
                     && entry[w].slot[SLOT_BITS-1 -: QP_BITS] == s4.pair[QP_BITS-1:0];
      offset_next[w] = {1'b0, address} - {1'b0, entry[w].address};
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
        offset[w] <= offset_next[w];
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
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit[w] = candidate[w] && !offset[w][64] && offset[w][63:24] == '0 && offset[w][23:0] < length[w];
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

endmodule
