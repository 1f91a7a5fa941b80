// Core reset synchronizer and distribution registers
module bgs_reset_sync (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       rst_n_top,
  output logic [4:0] rst_n_partition
);

  logic rst_n_synced;

  // the port is asynchronous, so this synchronizer has no reset of its own
  sync_2ff u_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (rst_n_synced)
  );

  // distribution register, also the reset indication sent to the fabric
  always_ff @(posedge core_clk) begin
    rst_n_top <= rst_n_synced;
  end

  // one copy per partition, placed near its reset pin
  for (genvar i = 0; i < 5; i++) begin : g_partition
    (* keep *) always_ff @(posedge core_clk) begin
      rst_n_partition[i] <= rst_n_top;
    end
  end

endmodule
