// Hoshiarpur-RCA top: RoCEv2 descriptors in, NVMe-oF command attribution records out.
module rca
  import rca_pkg::*;
#(
  parameter int NUM_QP = 16
) (
  // CLOCKS AND RESETS
  input  logic         pll_a,
  input  logic         pll_b,
  input  logic         rate_sel,
  input  logic         core_rst_n,
  input  logic         trc_clk,
  input  logic         trc_rst_n,
  // DESCRIPTORS
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [255:0] desc_tdata,
  // RECORDS
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic [255:0] rec_tdata,
  // TEST
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,          // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                  core_clk;
  logic                  trace_clk;
  logic                  core_rst;
  logic                  ready_rst;
  logic                  trc_rst;
  logic                  wr_hold;
  logic                  rd_hold;

  pipe_t                 s2;
  pipe_t                 s3;
  pipe_t                 s4;
  pipe_t                 s6;
  logic                  request_hit;
  logic [SLOT_BITS-1:0]  request_slot;
  logic [1:0]            request_generation;
  pipe_t                 s7;
  pipe_t                 s8;
  pipe_t                 s9;
  logic [3:0]            now;
  logic                  sweep_valid;
  logic [SET_BITS-1:0]   sweep_addr;

  interval_t             interval_entry [WAYS];
  logic [1:0]            choice_way;
  logic                  choice_indexed;
  logic                  interval_write_valid;
  logic [SET_BITS-1:0]   interval_write_set;
  logic [1:0]            interval_write_way;
  interval_t             interval_write_entry;
  logic [3:0]            queue_occupancy;
  logic                  invalidate_valid;
  logic [SET_BITS-1:0]   invalidate_set;
  logic [1:0]            invalidate_way;

  logic                  table_read_valid;
  logic [SLOT_BITS-1:0]  table_read_slot;
  logic [SLOT_BITS-1:0]  table_read_copy [BANKS];
  command_t              table_word;
  logic                  table_write_valid;
  logic                  table_write_expected;
  logic [SLOT_BITS-1:0]  table_write_slot;
  command_t              table_write_word;
  logic [BANKS-1:0][3:0] bank_occupancy;

  logic                  fifo_write;
  logic [255:0]          fifo_data;
  logic [6:0]            fifo_free;
  logic [1:0]            records_written;
  logic                  fifo_valid;
  logic                  fifo_ready;
  logic [255:0]          fifo_rdata;

  assign scan_out = '0;

  // CLOCKS AND RESETS
  rca_clock u_clock (
    .pll_a     (pll_a),
    .pll_b     (pll_b),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rate_sel  (rate_sel),
    .core_clk  (core_clk)
  );

  rca_clock_mux u_trc_mux (
    .clk0    (trc_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (trace_clk)
  );

  rca_reset u_reset (
    .core_clk   (core_clk),
    .trc_clk    (trace_clk),
    .core_rst_n (core_rst_n),
    .trc_rst_n  (trc_rst_n),
    .core_rst   (core_rst),
    .ready_rst  (ready_rst),
    .trc_rst    (trc_rst),
    .wr_hold    (wr_hold),
    .rd_hold    (rd_hold)
  );

  // STAGES 1 AND 2: INPUT AND DECODE
  rca_ingress u_ingress (
    .clk             (core_clk),
    .rst             (core_rst),
    .ready_rst       (ready_rst),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .desc_tdata      (desc_tdata),
    .wr_hold         (wr_hold),
    .fifo_free       (fifo_free),
    .records_written (records_written),
    .bank_occupancy  (bank_occupancy),
    .queue_occupancy (queue_occupancy),
    .s3              (s3),
    .s8              (s8),
    .s9              (s9),
    .s2              (s2),
    .now             (now),
    .sweep_valid     (sweep_valid),
    .sweep_addr      (sweep_addr)
  );

  // STAGES 2, 3 AND 6: PAIR CONTEXTS
  rca_qp #(
    .NUM_QP (NUM_QP)
  ) u_qp (
    .clk              (core_clk),
    .rst              (core_rst),
    .s2               (s2),
    .s3               (s3),
    .s4               (s4),
    .s6               (s6),
    .request_hit      (request_hit),
    .request_slot     (request_slot),
    .request_generation (request_generation),
    .s7               (s7),
    .table_read_valid (table_read_valid),
    .table_read_slot  (table_read_slot),
    .table_read_copy  (table_read_copy)
  );

  // STAGES 3 TO 5: INTERVAL TABLE
  rca_interval_table u_interval (
    .clk         (core_clk),
    .rst         (core_rst),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr),
    .read_valid  (s3.valid && (s3.cls_write_first || s3.cls_write_only || s3.cls_read_request
                               || s3.cls_command)),
    .read_set    (s3.set),
    .entry       (interval_entry),
    .write_valid (interval_write_valid),
    .write_set   (interval_write_set),
    .write_way   (interval_write_way),
    .write_entry (interval_write_entry),
    .occupancy   (queue_occupancy)
  );

  rca_capsule #(
    .NUM_QP (NUM_QP)
  ) u_capsule (
    .clk              (core_clk),
    .rst              (core_rst),
    .s3               (s3),
    .s4               (s4),
    .entry            (interval_entry),
    .way              (choice_way),
    .indexed          (choice_indexed),
    .invalidate_valid (invalidate_valid),
    .invalidate_set   (invalidate_set),
    .invalidate_way   (invalidate_way),
    .s9               (s9),
    .write_valid      (interval_write_valid),
    .write_set        (interval_write_set),
    .write_way        (interval_write_way),
    .write_entry      (interval_write_entry)
  );

  rca_lookup #(
    .NUM_QP (NUM_QP)
  ) u_lookup (
    .clk            (core_clk),
    .rst            (core_rst),
    .s3             (s3),
    .s4             (s4),
    .entry          (interval_entry),
    .choice_way     (choice_way),
    .choice_indexed (choice_indexed),
    .s6             (s6),
    .request_hit    (request_hit),
    .request_slot   (request_slot),
    .request_generation (request_generation)
  );

  // STAGES 6 TO 8: COMMAND TABLE
  rca_command_table #(
    .NUM_QP (NUM_QP)
  ) u_table (
    .clk         (core_clk),
    .rst         (core_rst),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr),
    .read_valid  (table_read_valid),
    .read_slot   (table_read_slot),
    .read_copy   (table_read_copy),
    .read_word   (table_word),
    .write_valid (table_write_valid),
    .write_expected (table_write_expected),
    .write_slot  (table_write_slot),
    .write_word  (table_write_word),
    .occupancy   (bank_occupancy)
  );

  rca_update u_update (
    .clk              (core_clk),
    .rst              (core_rst),
    .s7               (s7),
    .table_word       (table_word),
    .s8               (s8),
    .s9               (s9),
    .write_valid      (table_write_valid),
    .write_expected   (table_write_expected),
    .write_slot       (table_write_slot),
    .write_word       (table_write_word),
    .invalidate_valid (invalidate_valid),
    .invalidate_set   (invalidate_set),
    .invalidate_way   (invalidate_way)
  );

  // STAGES 9 AND 10: RECORDS
  rca_format u_format (
    .clk             (core_clk),
    .rst             (core_rst),
    .s9              (s9),
    .now             (now),
    .wr_hold         (wr_hold),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_data),
    .records_written (records_written)
  );

  // RECORD FIFO AND OUTPUT
  rca_record_fifo u_fifo (
    .wr_clk  (core_clk),
    .wr_hold (wr_hold),
    .wr_en   (fifo_write),
    .wr_data (fifo_data),
    .wr_free (fifo_free),
    .rd_clk  (trace_clk),
    .rd_hold (rd_hold),
    .rd_valid(fifo_valid),
    .rd_ready(fifo_ready),
    .rd_data (fifo_rdata)
  );

  rca_egress u_egress (
    .clk        (trace_clk),
    .rst        (trc_rst),
    .rd_valid   (fifo_valid),
    .rd_ready   (fifo_ready),
    .rd_data    (fifo_rdata),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tdata  (rec_tdata)
  );

endmodule
