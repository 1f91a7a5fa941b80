// One register stage on a partition bus. The low CONTROL_W bits are reset,
// the rest are data.
module bgs_pipe_stage #(
  parameter int CONTROL_W = 1,
  parameter int DATA_W = 0
) (
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic [CONTROL_W + DATA_W - 1:0] d,
  output logic [CONTROL_W + DATA_W - 1:0] q
);

  // We give each partition its own copy even where the inputs are the same,
  // because the partitions are spread over the whole top. The keep stops
  // synthesis from merging the copies.
  (* keep *) always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      q[CONTROL_W-1:0] <= '0;
    end else begin
      q[CONTROL_W-1:0] <= d[CONTROL_W-1:0];
    end
  end

  if (DATA_W > 0) begin : g_data
    (* keep *) always_ff @(posedge core_clk) begin
      q[CONTROL_W+DATA_W-1:CONTROL_W] <= d[CONTROL_W+DATA_W-1:CONTROL_W];
    end
  end

endmodule
