// Reset synchronizers and reset bridging between the core and trace domains.
module rca_reset (
  input  logic core_clk,
  input  logic trc_clk,
  input  logic core_rst_n,
  input  logic trc_rst_n,
  output logic core_rst,
  output logic ready_rst,
  output logic trc_rst,
  output logic wr_hold,
  output logic rd_hold
);

  logic trc_rst_in_core;
  logic core_rst_in_trc;

  // CORE DOMAIN
  rca_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_in_core (
    .clk      (core_clk),
    .data_in  (~core_rst_n),
    .data_out (ready_rst)
  );

  // The descriptor ready register takes the synchronized reset an edge ahead
  // of the logic behind it, so that a descriptor accepted at the last edge
  // with desc_tready high enters a pipeline that is not yet in reset.
  always_ff @(posedge core_clk) begin
    core_rst <= ready_rst;
  end

  rca_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_trc_in_core (
    .clk      (core_clk),
    .data_in  (~trc_rst_n),
    .data_out (trc_rst_in_core)
  );

  assign wr_hold = core_rst | trc_rst_in_core;

  // TRACE DOMAIN
  rca_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_trc_in_trc (
    .clk      (trc_clk),
    .data_in  (~trc_rst_n),
    .data_out (trc_rst)
  );

  rca_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_in_trc (
    .clk      (trc_clk),
    .data_in  (~core_rst_n),
    .data_out (core_rst_in_trc)
  );

  assign rd_hold = trc_rst | core_rst_in_trc;

endmodule
