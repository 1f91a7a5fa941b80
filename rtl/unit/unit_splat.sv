// Splat pixel counters and the update bus. Pixels come in raster order, so
// the cell column and row, the position in the cell and the dither index are
// running counters. Each pixel leaves as one update the cycle after its input
// register, with the dither index bit-reversed over the product shift.
module unit_splat (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [6:0] cell_w,
  input  logic [6:0] cell_h,
  input  logic [3:0] shift,
  input  logic       start,

  input  logic       spl_valid,
  input  logic [2:0] spl_luma,
  input  logic [9:0] spl_u,
  input  logic [9:0] spl_v,
  input  logic [7:0] spl_conf,

  output logic       upd_valid,
  output logic       upd_last,
  output logic [4:0] upd_col,
  output logic [2:0] upd_z,
  output logic [7:0] upd_conf,
  output logic [9:0] upd_u,
  output logic [9:0] upd_v,
  output logic [7:0] upd_dither,
  output logic [4:0] upd_row
);

  // input register
  logic       pixel_valid;
  logic [2:0] pixel_bin;
  logic [9:0] pixel_u;
  logic [9:0] pixel_v;
  logic [7:0] pixel_conf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= spl_valid;
    end
  end

  always_ff @(posedge clk) begin
    pixel_bin <= spl_luma;
    pixel_u <= spl_u;
    pixel_v <= spl_v;
    pixel_conf <= spl_conf;
  end

  // position of the pixel in the input register
  logic [5:0] position_x;
  logic [4:0] column;
  logic [5:0] position_y;
  logic [4:0] row;
  logic [7:0] dither_index;
  logic [7:0] line_index;

  logic [5:0] last_x;
  logic [5:0] last_y;
  logic       cell_end;
  logic       line_end;
  logic       row_end;
  logic [7:0] line_index_next;

  assign last_x = 6'(cell_w - 7'd1);
  assign last_y = 6'(cell_h - 7'd1);
  assign cell_end = position_x == last_x;
  assign line_end = cell_end && column == 5'd31;
  assign row_end = line_end && position_y == last_y;

  always_comb begin
    line_index_next = line_index;
    if (row_end) begin
      line_index_next = '0;
    end else if (line_end) begin
      line_index_next = line_index + 8'(cell_w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position_x <= '0;
      column <= '0;
      position_y <= '0;
      row <= '0;
      dither_index <= '0;
      line_index <= '0;
    end else if (pixel_valid) begin
      position_x <= cell_end ? 6'd0 : position_x + 6'd1;
      column <= column + 5'(cell_end);
      if (line_end) begin
        position_y <= row_end ? 6'd0 : position_y + 6'd1;
      end
      row <= row + 5'(row_end);
      line_index <= line_index_next;
      dither_index <= cell_end ? line_index_next : dither_index + 8'd1;
    end
  end

  // dither, the low shift bits of the index reversed
  logic [7:0] index_reversed;
  logic [3:0] drop;
  logic [7:0] dither;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      index_reversed[b] = dither_index[7 - b];
    end
  end

  // a shift above 8 is not legal and acts as 8
  assign drop = shift[3] ? 4'd0 : 4'd8 - shift;
  assign dither = index_reversed >> drop;

  // update register
  logic update_clk;

  clock_gate u_update_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_last <= 1'b0;
    end else begin
      upd_valid <= pixel_valid;
      upd_last <= pixel_valid && row_end;
    end
  end

  always_ff @(posedge update_clk) begin
    upd_col <= column;
    upd_z <= pixel_bin;
    upd_conf <= pixel_conf;
    upd_u <= pixel_u;
    upd_v <= pixel_v;
    upd_dither <= dither;
    upd_row <= row;
  end

endmodule
