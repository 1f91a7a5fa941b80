// Normalizer. The stripe is read once in stream order, and for every vertex two
// pipelined dividers form the doubled targets Q2 while a third forms alpha. Each
// finished word waits one plane in register file 0 before it is written back in
// place, so the bank being read is never the bank being written. Q2 is registered
// whole in front of the last stage, where the rounding revision is made as an ECO.
module tile_normalize (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_index,
  input  logic [3:0]  shift,
  input  logic [15:0] lambda,
  input  logic        start,
  output logic        busy,
  output logic        clock_enable,
  output logic        done,
  output logic        bank_read_valid,
  output logic [4:0]  bank_read_plane,
  output logic [5:0]  bank_read_vertex,
  input  logic [63:0] bank_read_data,
  output logic        bank_write_valid,
  output logic [4:0]  bank_write_plane,
  output logic [5:0]  bank_write_vertex,
  output logic [63:0] bank_write_data,
  output logic        rf_read_enable,
  output logic [5:0]  rf_read_address,
  input  logic [63:0] rf_read_data,
  output logic        rf_write_enable,
  output logic [5:0]  rf_write_address,
  output logic [63:0] rf_write_data
);

  // pipeline positions, in cycles after the bank read request
  localparam int DATA = 3;
  localparam int WORD = 23;

  logic finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  assign clock_enable = busy || start;

  // read stream
  logic       read_active;
  logic [4:0] read_plane;
  logic [5:0] read_vertex;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_plane <= '0;
      read_vertex <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_plane <= '0;
      read_vertex <= '0;
    end else if (read_active) begin
      read_vertex <= read_vertex + 6'd1;
      if (read_vertex == 6'd63) begin
        read_plane <= read_plane + 5'd1;
      end
      if (read_vertex == 6'd63 && read_plane == 5'd23) begin
        read_active <= 1'b0;
      end
    end
  end

  assign bank_read_valid = read_active;
  assign bank_read_plane = read_plane;
  assign bank_read_vertex = read_vertex;

  logic valid [1:WORD];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int stage = 1; stage <= WORD; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= read_active;
      for (int stage = 2; stage <= WORD; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  // neighbour count of the vertex read
  logic [2:0] read_neighbours;
  logic [2:0] neighbours [1:DATA];

  always_comb begin
    read_neighbours = 3'd6;
    if (tile_index == 2'd0 && read_vertex[5:3] == 3'd0) begin
      read_neighbours = read_neighbours - 3'd1;
    end
    if (tile_index == 2'd3 && read_vertex[5:3] == 3'd7) begin
      read_neighbours = read_neighbours - 3'd1;
    end
    if (read_plane == 5'd0 || read_plane == 5'd23) begin
      read_neighbours = read_neighbours - 3'd1;
    end
    if (read_vertex[2:0] == 3'd0 || read_vertex[2:0] == 3'd7) begin
      read_neighbours = read_neighbours - 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    neighbours[1] <= read_neighbours;
    for (int stage = 2; stage <= DATA; stage++) begin
      neighbours[stage] <= neighbours[stage-1];
    end
  end

  // n times lambda for n = 3 to 6
  logic [18:0] lambda_multiple [4];

  always_ff @(posedge gated_clk) begin
    lambda_multiple[0] <= 19'(lambda) + 19'({lambda, 1'b0});
    lambda_multiple[1] <= 19'({lambda, 2'b00});
    lambda_multiple[2] <= 19'(lambda) + 19'({lambda, 2'b00});
    lambda_multiple[3] <= 19'({lambda, 1'b0}) + 19'({lambda, 2'b00});
  end

  // sums
  logic [21:0] sum_u;
  logic [21:0] sum_v;
  logic [19:0] weight;
  logic [18:0] scaled_lambda;

  always_ff @(posedge gated_clk) begin
    sum_v <= bank_read_data[63:42];
    sum_u <= bank_read_data[41:20];
    weight <= bank_read_data[19:0];
    scaled_lambda <= lambda_multiple[2'(neighbours[DATA] - 3'd3)];
  end

  // dividends and divisors
  logic [30:0] numerator_u;
  logic [30:0] numerator_v;
  logic [19:0] target_divisor;
  logic [19:0] target_remainder [2];
  logic [10:0] target_dividend [2];
  logic [20:0] alpha_divisor;
  logic [20:0] alpha_remainder [1];
  logic [15:0] alpha_dividend [1];
  logic        empty;

  assign numerator_u = 31'(sum_u) << (5'(shift) + 5'd1);
  assign numerator_v = 31'(sum_v) << (5'(shift) + 5'd1);

  always_ff @(posedge gated_clk) begin
    target_divisor <= weight;
    target_remainder[0] <= numerator_u[30:11];
    target_dividend[0] <= numerator_u[10:0];
    target_remainder[1] <= numerator_v[30:11];
    target_dividend[1] <= numerator_v[10:0];
    alpha_divisor <= 21'(weight) + 21'(scaled_lambda);
    alpha_remainder[0] <= 21'(weight[19:1]);
    alpha_dividend[0] <= {weight[0], 15'd0};
    empty <= weight == 20'd0;
  end

  // dividers
  logic [10:0] target_quotient [2];
  logic [15:0] alpha_quotient [1];

  tile_divider #(
    .CHANNELS     (2),
    .QUOTIENT_BITS(11),
    .DIVISOR_BITS (20)
  ) u_target_divider (
    .clk      (gated_clk),
    .divisor  (target_divisor),
    .remainder(target_remainder),
    .dividend (target_dividend),
    .quotient (target_quotient)
  );

  tile_divider #(
    .CHANNELS     (1),
    .QUOTIENT_BITS(16),
    .DIVISOR_BITS (21)
  ) u_alpha_divider (
    .clk      (gated_clk),
    .divisor  (alpha_divisor),
    .remainder(alpha_remainder),
    .dividend (alpha_dividend),
    .quotient (alpha_quotient)
  );

  // The target quotients are ready five cycles before alpha. The saturation flags are
  // found beside the first divider stage, from the same registered remainders.
  localparam int FLAG_DELAY = 16;
  localparam int TARGET_DELAY = 5;

  logic [2:0]  flags [FLAG_DELAY];
  logic [10:0] delayed_quotient [TARGET_DELAY][2];

  always_ff @(posedge gated_clk) begin
    flags[0] <= {empty, target_remainder[1] >= target_divisor, target_remainder[0] >= target_divisor};
    for (int stage = 1; stage < FLAG_DELAY; stage++) begin
      flags[stage] <= flags[stage-1];
    end
    for (int channel = 0; channel < 2; channel++) begin
      delayed_quotient[0][channel] <= target_quotient[channel];
      for (int stage = 1; stage < TARGET_DELAY; stage++) begin
        delayed_quotient[stage][channel] <= delayed_quotient[stage-1][channel];
      end
    end
  end

  // Q2 of both channels, kept whole for the rounding revision
  (* keep *) logic [10:0] doubled_target_u;
  (* keep *) logic [10:0] doubled_target_v;
  logic [15:0] alpha;
  logic        weightless;

  always_ff @(posedge gated_clk) begin
    doubled_target_u <= flags[FLAG_DELAY-1][0] ? 11'd2047 : delayed_quotient[TARGET_DELAY-1][0];
    doubled_target_v <= flags[FLAG_DELAY-1][1] ? 11'd2047 : delayed_quotient[TARGET_DELAY-1][1];
    alpha <= flags[FLAG_DELAY-1][2] ? 16'd0 : alpha_quotient[0];
    weightless <= flags[FLAG_DELAY-1][2];
  end

  // normalized word
  logic [9:0]  target_u;
  logic [9:0]  target_v;
  logic [63:0] word;

`ifdef BGS_FULL
  // revision full, half up and saturated to the full 10-bit range
  function automatic logic [9:0] round_and_saturate(logic [10:0] doubled);
    logic [10:0] rounded;
    rounded = 11'((12'(doubled) + 12'd1) >> 1);
    if (rounded > 11'd1023) begin
      return 10'd1023;
    end
    return rounded[9:0];
  endfunction

  assign target_u = weightless ? 10'd512 : round_and_saturate(doubled_target_u);
  assign target_v = weightless ? 10'd512 : round_and_saturate(doubled_target_v);
`elsif BGS_ROUND
  // revision round, half up and clamped to the legal chroma range
  function automatic logic [9:0] round_and_clamp(logic [10:0] doubled);
    logic [10:0] rounded;
    rounded = 11'((12'(doubled) + 12'd1) >> 1);
    if (rounded < 11'd64) begin
      return 10'd64;
    end
    if (rounded > 11'd960) begin
      return 10'd960;
    end
    return rounded[9:0];
  endfunction

  assign target_u = weightless ? 10'd512 : round_and_clamp(doubled_target_u);
  assign target_v = weightless ? 10'd512 : round_and_clamp(doubled_target_v);
`else
  assign target_u = weightless ? 10'd512 : doubled_target_u[10:1];
  assign target_v = weightless ? 10'd512 : doubled_target_v[10:1];
`endif

  always_ff @(posedge gated_clk) begin
    word <= {target_v, 4'd0, target_u, 4'd0, alpha, target_v, target_u};
  end

  // write back through register file 0, one plane late
  logic       word_valid;
  logic [4:0] writeback_plane;
  logic [5:0] writeback_vertex;
  logic       writeback_read;

  assign word_valid = valid[WORD];
  assign writeback_read = word_valid || writeback_plane == 5'd24;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      writeback_plane <= '0;
      writeback_vertex <= '0;
    end else if (writeback_read) begin
      writeback_vertex <= writeback_vertex + 6'd1;
      if (writeback_vertex == 6'd63) begin
        writeback_plane <= writeback_plane + 5'd1;
      end
    end
  end

  assign rf_write_enable = word_valid;
  assign rf_write_address = writeback_vertex;
  assign rf_write_data = word;
  assign rf_read_enable = writeback_read;
  assign rf_read_address = writeback_vertex;

  logic       drain_valid [2];
  logic [4:0] drain_plane [2];
  logic [5:0] drain_vertex [2];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drain_valid[0] <= 1'b0;
      drain_valid[1] <= 1'b0;
    end else begin
      drain_valid[0] <= writeback_read && writeback_plane != 5'd0;
      drain_valid[1] <= drain_valid[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    drain_plane[0] <= writeback_plane - 5'd1;
    drain_vertex[0] <= writeback_vertex;
    drain_plane[1] <= drain_plane[0];
    drain_vertex[1] <= drain_vertex[0];
  end

  assign bank_write_valid = drain_valid[1];
  assign bank_write_plane = drain_plane[1];
  assign bank_write_vertex = drain_vertex[1];
  assign bank_write_data = rf_read_data;

  assign finish = drain_valid[1] && drain_plane[1] == 5'd23 && drain_vertex[1] == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

endmodule
