// Reciprocals floor(2^23 / cell size) of the frame, one quotient bit a cycle
module unit_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  cell_w,
  input  logic [6:0]  cell_h,
  output logic [22:0] reciprocal_w,
  output logic [22:0] reciprocal_h
);

  logic       busy;
  logic [4:0] step;
  logic [5:0] remainder_w;
  logic [5:0] remainder_h;

  logic [6:0] trial_w;
  logic [6:0] trial_h;
  logic       bit_w;
  logic       bit_h;

  assign trial_w = {remainder_w, 1'b0};
  assign trial_h = {remainder_h, 1'b0};
  assign bit_w = trial_w >= cell_w;
  assign bit_h = trial_h >= cell_h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (step == 5'd22) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  // The numerator 2^23 has its leading one below every legal divisor, so the
  // remainder starts at 1 and the 23 quotient bits are shifted in from the
  // bottom. The results are valid 23 cycles after the start.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder_w <= 6'd1;
      remainder_h <= 6'd1;
    end else if (busy) begin
      remainder_w <= 6'(bit_w ? trial_w - cell_w : trial_w);
      remainder_h <= 6'(bit_h ? trial_h - cell_h : trial_h);
      reciprocal_w <= {reciprocal_w[21:0], bit_w};
      reciprocal_h <= {reciprocal_h[21:0], bit_h};
    end
  end

endmodule
