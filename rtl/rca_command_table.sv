// Command table of four single-port banks, each behind a write buffer that merges by slot.
module rca_command_table
  import rca_pkg::*;
#(
  parameter int NUM_QP = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  // SWEEP
  input  logic                  sweep_valid,
  input  logic [7:0]            sweep_addr,
  // READ, STAGE 6
  input  logic                  read_valid,
  input  logic [SLOT_BITS-1:0]  read_slot,
  input  logic [SLOT_BITS-1:0]  read_copy [BANKS],   // read_slot again, one for each bank
  // READ DATA, STAGE 7
  output command_t              read_word,
  // WRITE, STAGE 8, AND ITS WORD A CYCLE LATER
  input  logic                  write_valid,
  input  logic                  write_expected,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  command_t              write_word,
  // STALL RULE
  output logic [BANKS-1:0][3:0] occupancy
);

  localparam int CID_BITS = SLOT_BITS - $clog2(NUM_QP);
  localparam int DEPTH = BANK_BUFFER_DEPTH;

  localparam int SLICES = 8;              // copies of each stage 7 select
  localparam int SLICE_BITS = (COMMAND_BITS + SLICES - 1) / SLICES;

  logic [1:0]       write_bank;
  logic [7:0]       write_addr;
  logic             late_valid;
  logic [127:0]     sram_rdata [BANKS];
  logic [SLICE_BITS-1:0] slice_word [BANKS][SLICES];

  // SLOT TO BANK
  // The bank hashes in the low pair bits so that one pair's commands use every bank.
  assign write_bank = write_slot[1:0] ^ write_slot[CID_BITS+1:CID_BITS];
  assign write_addr = write_slot[9:2];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]       bank_addr;
    logic [1:0]       read_bank;
    logic             here;
    logic             buffer_hit;
    logic             read_port;
    logic             drain_block;
    logic             port_free;
    logic             drain_valid;
    logic [7:0]       drain_addr;
    logic [COMMAND_BITS-1:0] drain_data;
    logic [DEPTH-1:0] entry_valid;
    logic [7:0]       entry_addr [DEPTH];
    logic [COMMAND_BITS-1:0] entry_data [DEPTH];
    logic [3:0]       count;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [DEPTH-1:0] write_place;
    /* verilator lint_on UNUSEDSIGNAL */
    logic             enable;
    logic             write;
    logic [7:0]       addr;
    logic [127:0]     wdata;
    logic [DEPTH-1:0] entry_match;

    // STAGE 6 PORT CHOICE
    assign bank_addr = read_copy[b][9:2];
    assign read_bank = read_copy[b][1:0] ^ read_copy[b][CID_BITS+1:CID_BITS];

    // A slot already in the buffer skips the bank read, which frees the cycle for draining.
    assign here = read_valid && read_bank == 2'(b);

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_match[i] = entry_valid[i] && entry_addr[i] == bank_addr;
      end
    end

    assign buffer_hit = entry_match != '0;

    assign read_port = here && !buffer_hit;
    assign drain_block = here && count != '0 && drain_addr == bank_addr;
    assign port_free = !sweep_valid && !read_port;

    rca_write_queue #(
      .DEPTH     (DEPTH),
      .ADDR_BITS (8),
      .DATA_BITS (COMMAND_BITS),
      .LATE_DATA (1'b1)
    ) u_buffer (
      .clk         (clk),
      .rst         (rst),
      .write_valid (write_valid && write_bank == 2'(b)),
      .write_expected (write_expected && write_bank == 2'(b)),
      .write_addr  (write_addr),
      .write_data  (write_word),
      .port_free   (port_free),
      .drain_block (drain_block),
      .drain_valid (drain_valid),
      .drain_addr  (drain_addr),
      .drain_data  (drain_data),
      .entry_valid (entry_valid),
      .entry_addr  (entry_addr),
      .entry_data  (entry_data),
      .count       (count),
      .write_place (write_place)
    );

    assign occupancy[b] = count;

    // SRAM PORT
    assign enable = sweep_valid || read_port || drain_valid;
    assign write = sweep_valid || !read_port;
    assign addr = sweep_valid ? sweep_addr : (read_port ? bank_addr : drain_addr);
    assign wdata = sweep_valid ? '0 : 128'(drain_data);

    rca_sram_256x128 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (addr),
      .wdata (wdata),
      .rdata (sram_rdata[b])
    );

    // STAGE 7 SELECTS
    // The buffer search of stage 6 is registered as a one-hot per entry, with
    // a copy for each slice of the word to spread the fanout. It stays exact
    // into stage 7, because an entry that matches is never drained in that
    // cycle (drain_block) and one that the last write claims or merges is
    // taken from the write input instead.
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_BITS;
      localparam int HIGH = (LOW + SLICE_BITS < COMMAND_BITS ? LOW + SLICE_BITS : COMMAND_BITS) - 1;

      logic [DEPTH-1:0] entry_select;
      logic             sram_select;

      (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
          entry_select <= '0;
          sram_select <= 1'b0;
        end else begin
          entry_select <= here ? entry_match : '0;
          sram_select <= read_port;
        end
      end

      always_comb begin
        slice_word[b][s] = '0;
        if (sram_select) begin
          slice_word[b][s][HIGH-LOW:0] = sram_rdata[b][HIGH:LOW];
        end
        for (int i = 0; i < DEPTH; i++) begin
          if (entry_select[i]) begin
            slice_word[b][s][HIGH-LOW:0] = slice_word[b][s][HIGH-LOW:0] | entry_data[i][HIGH:LOW];
          end
        end
      end
    end
  end

  // STAGE 7 DATA
  // The last write's entry is filled only at the end of this cycle, so a read
  // of its slot takes the word from the write input. Slot equality is the
  // same as bank and address equality.
  always_ff @(posedge clk) begin
    late_valid <= !rst && write_valid;
  end

  // At most one bank select is set; the word is don't-care without a read.
  for (genvar s = 0; s < SLICES; s++) begin : g_word
    localparam int LOW = s * SLICE_BITS;
    localparam int HIGH = (LOW + SLICE_BITS < COMMAND_BITS ? LOW + SLICE_BITS : COMMAND_BITS) - 1;

    logic late_match;
    logic late_hit;
    logic [HIGH-LOW:0] buffered;

    (* keep *) always_ff @(posedge clk) begin
      late_match <= write_slot == read_slot;
    end

    assign late_hit = late_valid && late_match;

    always_comb begin
      buffered = '0;
      for (int b = 0; b < BANKS; b++) begin
        buffered = buffered | slice_word[b][s][HIGH-LOW:0];
      end
    end

    assign read_word[HIGH:LOW] = late_hit ? write_word[HIGH:LOW] : buffered;
  end

endmodule
