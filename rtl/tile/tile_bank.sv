// Tile bank: one 256x64 single-port macro, read data registered at its pins
module tile_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (macro_read_data)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
