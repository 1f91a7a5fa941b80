// Jacobi update of one vertex in both channels. The masked neighbours are registered
// first, the neighbour mean is taken through the reciprocal of the neighbour count,
// and the mean is then blended with the target by alpha. Each multiply is split into
// two registered halves, nine stages in all.
module tile_jacobi_lane
  import bgs_pkg::*;
(
  input  logic              clk,
  input  logic [PAIR_W-1:0] neighbour [6],
  input  logic [5:0]        neighbour_valid,
  input  logic [35:0]       fixed,
  output logic [63:0]       word
);

  // gathered neighbours
  logic [PAIR_W-1:0] gathered [6];
  logic [5:0]        gathered_valid;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      gathered[index] <= neighbour_valid[index] ? neighbour[index] : '0;
    end
    gathered_valid <= neighbour_valid;
  end

  // neighbour count and its reciprocal
  logic [2:0]  count;
  logic [14:0] reciprocal;

  always_comb begin
    count = '0;
    for (int index = 0; index < 6; index++) begin
      count = count + 3'(gathered_valid[index]);
    end
  end

  always_comb begin
    case (count)
      3'd3: reciprocal = 15'd21845;
      3'd4: reciprocal = 15'd16384;
      3'd5: reciprocal = 15'd13107;
      default: reciprocal = 15'd10923;
    endcase
  end

  // shared stages
  logic [14:0] pair_reciprocal;
  logic [14:0] total_reciprocal;
  logic [35:0] fixed_stage [0:8];

  always_ff @(posedge clk) begin
    pair_reciprocal <= reciprocal;
    total_reciprocal <= pair_reciprocal;
    fixed_stage[0] <= fixed;
    for (int stage = 1; stage <= 8; stage++) begin
      fixed_stage[stage] <= fixed_stage[stage-1];
    end
  end

  logic [SOL_W-1:0] solution [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [14:0]        pair_x;
    logic [14:0]        pair_y;
    logic [14:0]        pair_z;
    logic [16:0]        total;
    logic [24:0]        scaled_low;
    logic [23:0]        scaled_high;
    logic [32:0]        scaled;
    logic [SOL_W-1:0]   mean [4:7];
    logic [9:0]         target;
    logic signed [14:0] offset;
    logic signed [23:0] weighted_low;
    logic signed [23:0] weighted_high;
    logic signed [30:0] product;
    logic [SOL_W-1:0]   result;

    assign scaled = {1'b0, scaled_high, 8'd0} + 33'(scaled_low);
    assign target = fixed_stage[4][channel*10 +: 10];

    always_ff @(posedge clk) begin
      pair_x <= 15'(gathered[0][channel*SOL_W +: SOL_W]) + 15'(gathered[1][channel*SOL_W +: SOL_W]);
      pair_y <= 15'(gathered[2][channel*SOL_W +: SOL_W]) + 15'(gathered[3][channel*SOL_W +: SOL_W]);
      pair_z <= 15'(gathered[4][channel*SOL_W +: SOL_W]) + 15'(gathered[5][channel*SOL_W +: SOL_W]);

      total <= 17'(pair_x) + 17'(pair_y) + 17'(pair_z);

      scaled_low <= total * total_reciprocal[7:0] + 25'd32768;
      scaled_high <= total * total_reciprocal[14:8];

      mean[4] <= scaled[29:16];

      offset <= {1'b0, target, 4'd0} - {1'b0, mean[4]};
      mean[5] <= mean[4];

      weighted_low <= offset * $signed({1'b0, fixed_stage[5][27:20]});
      weighted_high <= offset * $signed({1'b0, fixed_stage[5][35:28]});
      mean[6] <= mean[5];

      product <= 31'(weighted_low) + (31'(weighted_high) <<< 8);
      mean[7] <= mean[6];

      result <= mean[7] + product[28:15] + SOL_W'(product[14]);
    end

    assign solution[channel] = result;
  end

  assign word = {solution[1], solution[0], fixed_stage[8]};

endmodule
