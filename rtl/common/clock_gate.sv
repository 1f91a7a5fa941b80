// Integrated clock gate. The enable is forced while the domain is in reset,
// so registers behind the gate take their reset values.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_or_reset;

  assign enable_or_reset = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable_or_reset),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
