// Write queue in front of a single-port SRAM, merged by address and drained in free port cycles.
module rca_write_queue #(
  parameter int DEPTH = 12,
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 122,
  parameter bit LATE_DATA = 1'b0,        // write_data follows its write by one cycle
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  // WRITE
  input  logic                  write_valid,
  input  logic                  write_expected,  // write_valid may be set; known early in the cycle
  input  logic [ADDR_BITS-1:0]  write_addr,
  input  logic [DATA_BITS-1:0]  write_data,
  // DRAIN
  input  logic                  port_free,
  input  logic                  drain_block,
  output logic                  drain_valid,
  output logic [ADDR_BITS-1:0]  drain_addr,
  output logic [DATA_BITS-1:0]  drain_data,
  // ENTRIES
  output logic [DEPTH-1:0]      entry_valid,
  output logic [ADDR_BITS-1:0]  entry_addr [DEPTH],
  output logic [DATA_BITS-1:0]  entry_data [DEPTH],
  output logic [COUNT_BITS-1:0] count,
  output logic [DEPTH-1:0]      write_place    // entry that the write takes
);

  logic [DEPTH-1:0] head;                // one-hot, oldest entry
  logic [DEPTH-1:0] tail;                // one-hot, next free entry
  logic [DEPTH-1:0] write_hit;
  logic             merge;
  logic             allocate;
  logic             head_hit;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] pending;             // entries that take write_data this cycle

  // SEARCH
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_hit[i] = entry_valid[i] && entry_addr[i] == write_addr;
    end
  end

  assign merge = write_valid && write_hit != '0;
  assign allocate = write_valid && write_hit == '0;
  assign head_hit = (write_hit & head) != '0;

  // DRAIN
  // The head is kept back in a cycle in which it can take a merge, because
  // the SRAM would otherwise receive the word from before the merge. The
  // early flag stands in for write_valid, which settles late, so a head is
  // sometimes kept back one cycle for a write that does not come.
  assign drain_valid = port_free && count != '0 && !drain_block && !(write_expected && head_hit);

  always_comb begin
    drain_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head[i]) begin
        drain_addr = drain_addr | entry_addr[i];
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      count <= '0;
    end else begin
      if (drain_valid) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (allocate) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(allocate) - COUNT_BITS'(drain_valid);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate && tail[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (drain_valid && head[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // A free tail entry takes every write address, whether or not the write
  // comes, which keeps write_valid off the address enables. A free entry's
  // address is never looked at.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (tail[i] && !entry_valid[i]) begin
        entry_addr[i] <= write_addr;
      end
    end
  end

  // DATA
  // With late data an entry is claimed in its write cycle and filled in the
  // next, so the drain takes the word from write_data while it is pending.
  assign written = (allocate ? tail : '0) | (merge ? write_hit : '0);
  assign write_place = written;

  if (LATE_DATA) begin : g_late
    localparam int SLICES = 8;
    localparam int SLICE_BITS = (DATA_BITS + SLICES - 1) / SLICES;

    logic [DEPTH-1:0] head_moved;
    logic             pending_stay;      // the head is pending in the next cycle
    logic             pending_move;      // and if it drains now

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= '0;
      end else begin
        pending <= written;
      end
    end

    // The drain takes write_data while its entry is pending. Whether the
    // head is pending is registered for each slice of the word, which keeps
    // its fanout of a whole word off the path into the SRAM. Both heads that
    // the next cycle can have are tried, and a registered drain flag picks
    // one, so that the drain decision only reaches a flop.
    assign head_moved = {head[DEPTH-2:0], head[DEPTH-1]};
    assign pending_stay = (written & head) != '0;
    assign pending_move = (written & head_moved) != '0;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_BITS;
      localparam int HIGH = (LOW + SLICE_BITS < DATA_BITS ? LOW + SLICE_BITS : DATA_BITS) - 1;

      logic              pending_if_stay;
      logic              pending_if_move;
      logic              moved;
      logic              head_pending;
      logic [HIGH-LOW:0] stored;

      (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
          pending_if_stay <= 1'b0;
          pending_if_move <= 1'b0;
          moved <= 1'b0;
        end else begin
          pending_if_stay <= pending_stay;
          pending_if_move <= pending_move;
          moved <= drain_valid;
        end
      end

      assign head_pending = moved ? pending_if_move : pending_if_stay;

      always_comb begin
        stored = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (head[i]) begin
            stored = stored | entry_data[i][HIGH:LOW];
          end
        end
      end

      assign drain_data[HIGH:LOW] = head_pending ? write_data[HIGH:LOW] : stored;
    end
  end else begin : g_direct
    assign pending = written;

    always_comb begin
      drain_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (head[i]) begin
          drain_data = drain_data | entry_data[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pending[i]) begin
        entry_data[i] <= write_data;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && allocate) begin
      assert (count != COUNT_BITS'(DEPTH));
    end
  end

endmodule
