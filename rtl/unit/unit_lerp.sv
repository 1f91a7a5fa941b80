// Linear interpolation of two 14-bit solutions, (a (256 - f) + b f + 128) >> 8
module unit_lerp (
  input  logic [13:0] value0,
  input  logic [13:0] value1,
  input  logic [8:0]  select,
  output logic [13:0] result
);

  // For f below 256, a (256 - f) + b f is a plus the sum over bits i < 8 of
  // (f[i] ? b : a) << i, so every row is a 2:1 multiplexer and the tree has
  // nine rows instead of eighteen. The select is {f[8], f[7:0] | {8{f[8]}}},
  // so f = 256 takes b in every row.
  logic [21:0] sum;

  always_comb begin
    sum = 22'd128 + 22'(select[8] ? value1 : value0);
    for (int i = 0; i < 8; i++) begin
      sum = sum + (22'(select[i] ? value1 : value0) << i);
    end
  end

  assign result = sum[21:8];

endmodule
