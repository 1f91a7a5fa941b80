// Pipelined non-restoring divider, one quotient bit a stage, with one divisor shared
// by the channels. The initial remainder must be below the divisor, and the dividend
// bits below it enter one a stage from the top. Each stage adds or subtracts the
// divisor by the sign of the remainder it receives, so no restoring mux follows the
// adder, and the sign of the result is the quotient bit of restoring division.
module tile_divider #(
  parameter int CHANNELS = 1,
  parameter int QUOTIENT_BITS = 16,
  parameter int DIVISOR_BITS = 21
) (
  input  logic                     clk,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  input  logic [DIVISOR_BITS-1:0]  remainder [CHANNELS],
  input  logic [QUOTIENT_BITS-1:0] dividend [CHANNELS],
  output logic [QUOTIENT_BITS-1:0] quotient [CHANNELS]
);

  logic [DIVISOR_BITS-1:0]  stage_divisor [QUOTIENT_BITS];
  logic [DIVISOR_BITS:0]    stage_remainder [QUOTIENT_BITS][CHANNELS];
  logic [QUOTIENT_BITS-1:0] stage_bits [QUOTIENT_BITS+1][CHANNELS];

  assign stage_divisor[0] = divisor;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_port
    assign stage_remainder[0][channel] = {1'b0, remainder[channel]};
    assign stage_bits[0][channel] = dividend[channel];
    assign quotient[channel] = stage_bits[QUOTIENT_BITS][channel];
  end

  for (genvar step = 0; step < QUOTIENT_BITS; step++) begin : g_step
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      logic [DIVISOR_BITS+1:0]  partial;
      logic [DIVISOR_BITS+1:0]  next;
      logic [QUOTIENT_BITS-1:0] bits_q;

      assign partial = {stage_remainder[step][channel], stage_bits[step][channel][QUOTIENT_BITS-1]};

      always_comb begin
        if (stage_remainder[step][channel][DIVISOR_BITS]) begin
          next = partial + {2'b00, stage_divisor[step]};
        end else begin
          next = partial - {2'b00, stage_divisor[step]};
        end
      end

      always_ff @(posedge clk) begin
        bits_q <= {stage_bits[step][channel][QUOTIENT_BITS-2:0], !next[DIVISOR_BITS+1]};
      end

      assign stage_bits[step+1][channel] = bits_q;

      if (step < QUOTIENT_BITS - 1) begin : g_remainder
        logic [DIVISOR_BITS:0] remainder_q;

        always_ff @(posedge clk) begin
          remainder_q <= next[DIVISOR_BITS:0];
        end

        assign stage_remainder[step+1][channel] = remainder_q;
      end
    end

    if (step < QUOTIENT_BITS - 1) begin : g_divisor
      logic [DIVISOR_BITS-1:0] divisor_q;

      always_ff @(posedge clk) begin
        divisor_q <= stage_divisor[step];
      end

      assign stage_divisor[step+1] = divisor_q;
    end
  end

endmodule
