// Slice input register, grid position and corner addresses. The fraction
// numerator steps by 2 a pixel modulo twice the cell size, so its product with
// the reciprocal is kept as a running sum and reloaded where the pixel passes
// a vertex. The corners are addressed by parity, and each fraction is turned
// into the weight of the parity-1 corner, so no data multiplexer is needed
// behind the cache.
module unit_slice_position (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  cell_w,
  input  logic [6:0]  cell_h,
  input  logic [22:0] reciprocal_w,
  input  logic [22:0] reciprocal_h,

  input  logic        slc_in_valid,
  input  logic [9:0]  slc_in_luma,

  output logic        read_valid,
  output logic [5:0]  read_address [4],
  output logic [8:0]  select_x,
  output logic [8:0]  select_y,
  output logic [8:0]  select_z
);

  // input register
  logic       pixel_valid;
  logic [9:0] luma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= slc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    luma <= slc_in_luma;
  end

  // cell size terms
  logic [5:0] last_x;
  logic [5:0] last_y;
  logic [5:0] before_half_x;
  logic [5:0] before_half_y;

  assign last_x = 6'(cell_w - 7'd1);
  assign last_y = 6'(cell_h - 7'd1);
  assign before_half_x = 6'(cell_w[6:1] - 6'd1);
  assign before_half_y = 6'(cell_h[6:1] - 6'd1);

  // position of the pixel in the input register
  logic        [5:0]  position_x;
  logic signed [5:0]  corner_x;
  logic        [23:0] product_x;
  logic        [5:0]  position_y;
  logic signed [5:0]  corner_y;
  logic        [23:0] product_y;

  logic cell_end_x;
  logic vertex_x;
  logic line_end;
  logic cell_end_y;
  logic vertex_y;

  assign cell_end_x = position_x == last_x;
  assign vertex_x = position_x == before_half_x;
  assign line_end = cell_end_x && corner_x == 6'sd31;
  assign cell_end_y = position_y == last_y;
  assign vertex_y = position_y == before_half_y;

  // At a vertex the numerator becomes 0 for an odd cell size and 1 for an
  // even one. The products have no reset: they are exact from the first
  // vertex of the pass on, and before it the corner is clamped and the
  // fraction forced to 0.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position_x <= '0;
      corner_x <= -6'sd1;
    end else if (pixel_valid) begin
      position_x <= cell_end_x ? 6'd0 : position_x + 6'd1;
      if (line_end) begin
        corner_x <= -6'sd1;
      end else if (vertex_x) begin
        corner_x <= corner_x + 6'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      if (vertex_x) begin
        product_x <= cell_w[0] ? 24'd0 : 24'(reciprocal_w);
      end else begin
        product_x <= product_x + {reciprocal_w, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position_y <= '0;
      corner_y <= -6'sd1;
    end else if (pixel_valid && line_end) begin
      position_y <= cell_end_y ? 6'd0 : position_y + 6'd1;
      if (vertex_y) begin
        corner_y <= corner_y + 6'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid && line_end) begin
      if (vertex_y) begin
        product_y <= cell_h[0] ? 24'd0 : 24'(reciprocal_h);
      end else begin
        product_y <= product_y + {reciprocal_h, 1'b0};
      end
    end
  end

  // corners and fractions, clamped at the grid edges (rows only by parity,
  // because both rows of the pair are read at the same address)
  logic [4:0] index_x;
  logic [8:0] fraction_x;
  logic       odd_y;
  logic [8:0] fraction_y;

  always_comb begin
    index_x = corner_x[4:0];
    fraction_x = {1'b0, product_x[23:16]};
    if (corner_x < 0) begin
      index_x = 5'd0;
      fraction_x = 9'd0;
    end else if (corner_x == 6'sd31) begin
      index_x = 5'd30;
      fraction_x = 9'd256;
    end
  end

  always_comb begin
    odd_y = corner_y[0];
    fraction_y = {1'b0, product_y[23:16]};
    if (corner_y < 0) begin
      odd_y = 1'b0;
      fraction_y = 9'd0;
    end else if (corner_y == 6'sd23) begin
      odd_y = 1'b0;
      fraction_y = 9'd256;
    end
  end

  // luma bin and fraction
  logic [9:0] luma_offset;
  logic [2:0] luma_bin;
  logic [2:0] index_z;
  logic [8:0] fraction_z;

  assign luma_offset = luma - 10'd64;
  assign luma_bin = luma_offset[9:7];

  always_comb begin
    index_z = luma_bin;
    fraction_z = {1'b0, luma_offset[6:0], 1'b0};
    if (luma < 10'd64) begin
      index_z = 3'd0;
      fraction_z = 9'd0;
    end else if (luma_bin == 3'd7) begin
      index_z = 3'd6;
      fraction_z = 9'd256;
    end
  end

  // weights of the parity-1 corners, as lerp row selects
  logic [8:0] weight_x;
  logic [8:0] weight_y;
  logic [8:0] weight_z;

  assign weight_x = index_x[0] ? 9'd256 - fraction_x : fraction_x;
  assign weight_y = odd_y ? 9'd256 - fraction_y : fraction_y;
  assign weight_z = index_z[0] ? 9'd256 - fraction_z : fraction_z;

  assign select_x = {weight_x[8], weight_x[7:0] | {8{weight_x[8]}}};
  assign select_y = {weight_y[8], weight_y[7:0] | {8{weight_y[8]}}};
  assign select_z = {weight_z[8], weight_z[7:0] | {8{weight_z[8]}}};

  // corner addresses by {x mod 2, z mod 2}, (x div 2) * 4 + z div 2
  logic [3:0] half_x [2];
  logic [1:0] half_z [2];

  assign half_x[0] = index_x[4:1] + 4'(index_x[0]);
  assign half_x[1] = index_x[4:1];
  assign half_z[0] = index_z[2:1] + 2'(index_z[0]);
  assign half_z[1] = index_z[2:1];

  assign read_valid = pixel_valid;
  assign read_address[0] = {half_x[0], half_z[0]};
  assign read_address[1] = {half_x[0], half_z[1]};
  assign read_address[2] = {half_x[1], half_z[0]};
  assign read_address[3] = {half_x[1], half_z[1]};

endmodule
