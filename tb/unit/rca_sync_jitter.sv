// Bench replacement for rca_sync that models metastable capture.
// A bit that changed within the last 100 ps before an edge is captured as
// either its old or its new value at random, so it may arrive one cycle late
// and a multi-bit change may be seen as a mix of old and new bits.
module rca_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam realtime WINDOW = 100ps;

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] current_in;
  logic [WIDTH-1:0] older_in;
  realtime          changed_at [WIDTH];
  logic [WIDTH-1:0] captured;

  // CHANGE TIMES
  always @(data_in) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (data_in[b] !== current_in[b]) begin
        older_in[b] = current_in[b];
        current_in[b] = data_in[b];
        changed_at[b] = $realtime;
      end
    end
  end

  // CAPTURE
  always @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      if ($realtime - changed_at[b] < WINDOW && $urandom_range(1) == 0) begin
        captured[b] = older_in[b];
      end else begin
        captured[b] = data_in[b];
      end
    end
    stage[0] <= captured;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
