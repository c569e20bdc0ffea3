// Interval table of four ways of 256 sets, one SRAM each, behind a merged write queue.
module rca_interval_table
  import rca_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  // SWEEP
  input  logic                sweep_valid,
  input  logic [SET_BITS-1:0] sweep_addr,
  // READ, STAGE 3
  input  logic                read_valid,
  input  logic [SET_BITS-1:0] read_set,
  // ENTRIES, STAGE 4
  output interval_t           entry [WAYS],
  // WRITE
  input  logic                write_valid,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [1:0]          write_way,
  input  interval_t           write_entry,
  // STALL RULE
  output logic [3:0]          occupancy
);

  localparam int DEPTH = INTERVAL_QUEUE_DEPTH;
  localparam int ADDR_BITS = SET_BITS + 2;

  logic                     drain_valid;
  logic [ADDR_BITS-1:0]     drain_addr;
  logic [INTERVAL_BITS-1:0] drain_data;
  logic [DEPTH-1:0]         entry_valid;
  logic [ADDR_BITS-1:0]     entry_addr [DEPTH];
  logic [INTERVAL_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]         write_place;
  logic [DEPTH-1:0]         forward_next [WAYS];
  logic [DEPTH-1:0]         forward [WAYS];

  // WRITE QUEUE
  // Each set and way has at most one queued write, so a read needs no age order.
  rca_write_queue #(
    .DEPTH     (DEPTH),
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (INTERVAL_BITS)
  ) u_queue (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_expected (write_valid),
    .write_addr  ({write_set, write_way}),
    .write_data  (write_entry),
    .port_free   (!sweep_valid && !read_valid),
    .drain_block (1'b0),
    .drain_valid (drain_valid),
    .drain_addr  (drain_addr),
    .drain_data  (drain_data),
    .entry_valid (entry_valid),
    .entry_addr  (entry_addr),
    .entry_data  (entry_data),
    .count       (occupancy),
    .write_place (write_place)
  );

  // FORWARDING SELECT, STAGE 3
  // A queued entry keeps its place until it drains, and nothing drains in a
  // read cycle, so the select is registered and the data taken in stage 4.
  // The write entering the queue in this cycle is selected at the entry it
  // takes, so that a write is seen by the next stage 3 read after it leaves
  // the capsule unit's register.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < DEPTH; i++) begin
        forward_next[w][i] = (entry_valid[i] && entry_addr[i] == {read_set, 2'(w)})
                             || (write_place[i] && {write_set, write_way} == {read_set, 2'(w)});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      forward <= forward_next;
    end
  end

  // Whether a way is forwarded at all selects all 125 bits of its entry, so
  // it is registered beside the select, once for each slice of the entry.
  localparam int SLICES = 4;
  localparam int SLICE_BITS = (INTERVAL_BITS + SLICES - 1) / SLICES;

  // WAYS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic                     drain_here;
    logic                     enable;
    logic                     write;
    logic [SET_BITS-1:0]      addr;
    logic [127:0]             wdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0]             rdata;   // the entry fills 125 of 128 bits
    /* verilator lint_on UNUSEDSIGNAL */
    logic [INTERVAL_BITS-1:0] queued;
    logic [INTERVAL_BITS-1:0] word;

    assign drain_here = drain_valid && drain_addr[1:0] == 2'(w);
    assign enable = sweep_valid || read_valid || drain_here;
    assign write = !read_valid || sweep_valid;
    assign addr = sweep_valid ? sweep_addr : (read_valid ? read_set : drain_addr[ADDR_BITS-1:2]);
    assign wdata = sweep_valid ? '0 : 128'(drain_data);

    rca_sram_256x128 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    // STAGE 4 ENTRY
    always_comb begin
      queued = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (forward[w][i]) begin
          queued = queued | entry_data[i];
        end
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_BITS;
      localparam int HIGH = (LOW + SLICE_BITS < INTERVAL_BITS ? LOW + SLICE_BITS : INTERVAL_BITS) - 1;

      logic forwarded;

      (* keep *) always_ff @(posedge clk) begin
        if (read_valid) begin
          forwarded <= forward_next[w] != '0;
        end
      end

      assign word[HIGH:LOW] = forwarded ? queued[HIGH:LOW] : rdata[HIGH:LOW];
    end

    assign entry[w] = interval_t'(word);
  end

endmodule
