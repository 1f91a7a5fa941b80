// Splat stream input register and transport to the splat-and-slice unit
module bgs_west_edge (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [6:0] cell_w,
  input  logic [6:0] cell_h,
  input  logic       splat_open,
  input  logic       splat_valid,
  output logic       splat_ready,
  input  logic [9:0] splat_luma,
  input  logic [9:0] splat_u,
  input  logic [9:0] splat_v,
  input  logic [7:0] splat_conf,
  output logic       spl_valid,
  output logic [9:0] spl_luma,
  output logic [9:0] spl_u,
  output logic [9:0] spl_v,
  output logic [7:0] spl_conf
);

  logic [10:0] pixel_last;
  logic [10:0] line_last;
  logic [10:0] pixels_left;
  logic [10:0] lines_left;
  logic        line_end;
  logic        frame_end;
  logic        take;
  logic        edge_valid;
  logic [37:0] edge_data;

  // frame size, 32 cw pixels by 24 ch lines
  always_ff @(posedge core_clk) begin
    pixel_last <= {cell_w[5:0] - 6'd1, 5'b11111};
    line_last <= 11'({cell_h, 4'b0000} + {cell_h, 3'b000} - 11'd1);
  end

  // pixel count
  assign take = splat_valid & splat_ready;
  assign line_end = (pixels_left == 11'd0);
  assign frame_end = line_end & (lines_left == 11'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      splat_ready <= 1'b0;
      pixels_left <= 11'd0;
      lines_left <= 11'd0;
    end else if (splat_open) begin
      splat_ready <= 1'b1;
      pixels_left <= pixel_last;
      lines_left <= line_last;
    end else if (take) begin
      if (frame_end) begin
        splat_ready <= 1'b0;
      end
      if (line_end) begin
        pixels_left <= pixel_last;
        lines_left <= lines_left - 11'd1;
      end else begin
        pixels_left <= pixels_left - 11'd1;
      end
    end
  end

  // input register at the edge
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= take;
    end
    edge_data <= {splat_luma, splat_u, splat_v, splat_conf};
  end

  // register slice on the way to the unit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spl_valid <= 1'b0;
    end else begin
      spl_valid <= edge_valid;
    end
    {spl_luma, spl_u, spl_v, spl_conf} <= edge_data;
  end

endmodule
