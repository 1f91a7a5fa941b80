// Refill reader: one plane of the stripe, in the skewed order of the slice cache
module tile_refill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_index,
  input  logic        start,
  input  logic [4:0]  row,
  output logic        read_valid,
  output logic [4:0]  read_plane,
  output logic [5:0]  read_vertex,
  input  logic [63:0] read_data,
  output logic        word_valid,
  output logic [27:0] word
);

  logic       active;
  logic [5:0] cycle;
  logic [5:0] order;
  logic       pending [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle <= '0;
    end else if (active) begin
      cycle <= cycle + 6'd1;
      if (cycle == 6'd63) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_plane <= row;
    end
  end

  // slice cache order, skewed by 16 vertices a tile
  assign order = cycle + {tile_index, 4'd0};
  assign read_valid = active;
  assign read_vertex = {order[3:2], order[5], order[1:0], order[4]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending[1] <= 1'b0;
      pending[2] <= 1'b0;
      pending[3] <= 1'b0;
    end else begin
      pending[1] <= active;
      pending[2] <= pending[1];
      pending[3] <= pending[2];
    end
  end

  assign word_valid = pending[3];
  assign word = read_data[63:36];

endmodule
