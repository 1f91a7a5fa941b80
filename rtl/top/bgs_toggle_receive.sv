// Receiving half of a toggle crossing
module bgs_toggle_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic event_pulse
);

  logic       synced;
  logic [1:0] delayed;
  logic       last_seen;

  sync_2ff u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (toggle),
    .q    (synced)
  );

  // Two flops more than the reset indication of the sending domain, so a
  // toggle cleared by that reset always arrives after the reset is seen and
  // never counts as an event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed <= 2'b00;
      last_seen <= 1'b0;
    end else begin
      delayed <= {delayed[0], synced};
      last_seen <= delayed[1];
    end
  end

  assign event_pulse = delayed[1] ^ last_seen;

endmodule
