// Behavioural model of the kit's clock gate for the project's own RTL
// simulations; the sign-off bench uses the kit's own model.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(negedge CLK) begin
    enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
