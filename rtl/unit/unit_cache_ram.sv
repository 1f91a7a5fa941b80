// One slice cache macro with its input registers and read-data register
module unit_cache_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        address_clk,
  input  logic        data_clk,
  input  logic        capture_clk,

  input  logic        read_valid,
  input  logic [5:0]  read_address,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [27:0] write_data,

  output logic [27:0] read_data
);

  // macro input registers, a refill write wins over a read
  logic        chip_enable_q;
  logic        write_enable_q;
  logic [5:0]  address_q;
  logic [27:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= read_valid || write_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge address_clk) begin
    address_q <= write_enable ? write_address : read_address;
  end

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  // macro
  logic [27:0] macro_data;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // read data is registered before any logic
  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
