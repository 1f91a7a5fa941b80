// Trilinear interpolation of the eight registered corners, one lerp level a
// cycle in x, then y, then z, followed by rounding to 10 bits and the output
// register. Corners are indexed by parity, and the row selects of each level
// already carry the swap for an odd lower corner, so the data are never
// multiplexed. Every stage has its own clock gate, opened by the valid bit of
// the stage before it, and the read-data registers share the gate of stage 3.
module unit_interpolate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [8:0]  select_x,
  input  logic [8:0]  select_y,
  input  logic [8:0]  select_z,
  input  logic [27:0] corner [8],

  output logic        capture_clk,
  output logic        slc_out_valid,
  output logic [19:0] slc_out_chroma
);

  // stage valid bits and clocks
  logic [8:1] valid;
  logic [8:1] enable;
  logic [8:1] stage_clk;

  assign enable = {valid[7:1], read_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= enable;
    end
  end

  for (genvar s = 1; s <= 8; s++) begin : g_stage
    clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // macro address register and macro read
  logic [8:0] s1_select_x;
  logic [8:0] s1_select_y;
  logic [8:0] s1_select_z;
  logic [8:0] s2_select_x;
  logic [8:0] s2_select_y;
  logic [8:0] s2_select_z;

  always_ff @(posedge stage_clk[1]) begin
    s1_select_x <= select_x;
    s1_select_y <= select_y;
    s1_select_z <= select_z;
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_select_x <= s1_select_x;
    s2_select_y <= s1_select_y;
    s2_select_z <= s1_select_z;
  end

  assign capture_clk = stage_clk[3];

  // read-data register
  logic [8:0] s3_select_x;
  logic [8:0] s3_select_y;
  logic [8:0] s3_select_z;

  always_ff @(posedge stage_clk[3]) begin
    s3_select_x <= s2_select_x;
    s3_select_y <= s2_select_y;
    s3_select_z <= s2_select_z;
  end

  // x, corners {0, y, z} and {1, y, z}
  logic [27:0] x_value [4];
  logic [27:0] s4_x [4];
  logic [8:0]  s4_select_y;
  logic [8:0]  s4_select_z;

  for (genvar yz = 0; yz < 4; yz++) begin : g_x
    for (genvar c = 0; c < 2; c++) begin : g_channel
      unit_lerp u_lerp (
        .value0 (corner[yz][14 * c +: 14]),
        .value1 (corner[4 + yz][14 * c +: 14]),
        .select (s3_select_x),
        .result (x_value[yz][14 * c +: 14])
      );
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    for (int yz = 0; yz < 4; yz++) begin
      s4_x[yz] <= x_value[yz];
    end
    s4_select_y <= s3_select_y;
    s4_select_z <= s3_select_z;
  end

  // y
  logic [27:0] y_value [2];
  logic [27:0] s5_y [2];
  logic [8:0]  s5_select_z;

  for (genvar z = 0; z < 2; z++) begin : g_y
    for (genvar c = 0; c < 2; c++) begin : g_channel
      unit_lerp u_lerp (
        .value0 (s4_x[z][14 * c +: 14]),
        .value1 (s4_x[2 + z][14 * c +: 14]),
        .select (s4_select_y),
        .result (y_value[z][14 * c +: 14])
      );
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int z = 0; z < 2; z++) begin
      s5_y[z] <= y_value[z];
    end
    s5_select_z <= s4_select_z;
  end

  // z
  logic [27:0] z_value;
  logic [27:0] s6_z;

  for (genvar c = 0; c < 2; c++) begin : g_z
    unit_lerp u_lerp (
      .value0 (s5_y[0][14 * c +: 14]),
      .value1 (s5_y[1][14 * c +: 14]),
      .select (s5_select_z),
      .result (z_value[14 * c +: 14])
    );
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_z <= z_value;
  end

  // rounding to 10 bits, min(1023, (v + 8) >> 4)
  logic [14:0] rounded [2];
  logic [19:0] chroma;
  logic [19:0] s7_chroma;

  for (genvar c = 0; c < 2; c++) begin : g_round
    assign rounded[c] = {1'b0, s6_z[14 * c +: 14]} + 15'd8;
    assign chroma[10 * c +: 10] = rounded[c][14] ? 10'd1023 : rounded[c][13:4];
  end

  always_ff @(posedge stage_clk[7]) begin
    s7_chroma <= chroma;
  end

  // output register
  always_ff @(posedge stage_clk[8]) begin
    slc_out_chroma <= s7_chroma;
  end

  assign slc_out_valid = valid[8];

endmodule
