// Bank port against its reference, once the read pipeline has filled
module bank_port_equivalence
  import bgs_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic [LANES-1:0]       lane_read_valid_in,
  input logic [LANES-1:0][4:0]  lane_read_plane_in,
  input logic [LANES-1:0][5:0]  lane_read_vertex_in,
  input logic [LANES-1:0]       lane_write_valid_in,
  input logic [LANES-1:0][4:0]  lane_write_plane_in,
  input logic [LANES-1:0][5:0]  lane_write_vertex_in,
  input logic [LANES-1:0][63:0] lane_write_data_in,
  input logic                   single_read_valid,
  input logic [4:0]             single_read_plane,
  input logic [5:0]             single_read_vertex,
  input logic                   single_write_valid,
  input logic [4:0]             single_write_plane,
  input logic [5:0]             single_write_vertex,
  input logic [63:0]            single_write_data,
  input logic [5:0][63:0]       bank_read_data_in
);

  // requests and read data, as the ports take them
  logic        lane_read_valid [LANES];
  logic [4:0]  lane_read_plane [LANES];
  logic [5:0]  lane_read_vertex [LANES];
  logic        lane_write_valid [LANES];
  logic [4:0]  lane_write_plane [LANES];
  logic [5:0]  lane_write_vertex [LANES];
  logic [63:0] lane_write_data [LANES];
  logic [63:0] bank_read_data [6];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_valid[lane] = lane_read_valid_in[lane];
      lane_read_plane[lane] = lane_read_plane_in[lane];
      lane_read_vertex[lane] = lane_read_vertex_in[lane];
      lane_write_valid[lane] = lane_write_valid_in[lane];
      lane_write_plane[lane] = lane_write_plane_in[lane];
      lane_write_vertex[lane] = lane_write_vertex_in[lane];
      lane_write_data[lane] = lane_write_data_in[lane];
    end
    for (int bank = 0; bank < 6; bank++) begin
      bank_read_data[bank] = bank_read_data_in[bank];
    end
  end

  // outputs of each
  logic [63:0] reference_lane_read_data [LANES];
  logic [63:0] reference_single_read_data;
  logic        reference_bank_enable [6];
  logic        reference_bank_write_enable [6];
  logic [7:0]  reference_bank_address [6];
  logic [63:0] reference_bank_write_data [6];
  logic [63:0] revised_lane_read_data [LANES];
  logic [63:0] revised_single_read_data;
  logic        revised_bank_enable [6];
  logic        revised_bank_write_enable [6];
  logic [7:0]  revised_bank_address [6];
  logic [63:0] revised_bank_write_data [6];

  tile_bank_port_prechange reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_read_valid    (lane_read_valid),
    .lane_read_plane    (lane_read_plane),
    .lane_read_vertex   (lane_read_vertex),
    .lane_read_data     (reference_lane_read_data),
    .lane_write_valid   (lane_write_valid),
    .lane_write_plane   (lane_write_plane),
    .lane_write_vertex  (lane_write_vertex),
    .lane_write_data    (lane_write_data),
    .single_read_valid  (single_read_valid),
    .single_read_plane  (single_read_plane),
    .single_read_vertex (single_read_vertex),
    .single_read_data   (reference_single_read_data),
    .single_write_valid (single_write_valid),
    .single_write_plane (single_write_plane),
    .single_write_vertex(single_write_vertex),
    .single_write_data  (single_write_data),
    .bank_enable        (reference_bank_enable),
    .bank_write_enable  (reference_bank_write_enable),
    .bank_address       (reference_bank_address),
    .bank_write_data    (reference_bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  tile_bank_port revised (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_read_valid    (lane_read_valid),
    .lane_read_plane    (lane_read_plane),
    .lane_read_vertex   (lane_read_vertex),
    .lane_read_data     (revised_lane_read_data),
    .lane_write_valid   (lane_write_valid),
    .lane_write_plane   (lane_write_plane),
    .lane_write_vertex  (lane_write_vertex),
    .lane_write_data    (lane_write_data),
    .single_read_valid  (single_read_valid),
    .single_read_plane  (single_read_plane),
    .single_read_vertex (single_read_vertex),
    .single_read_data   (revised_single_read_data),
    .single_write_valid (single_write_valid),
    .single_write_plane (single_write_plane),
    .single_write_vertex(single_write_vertex),
    .single_write_data  (single_write_data),
    .bank_enable        (revised_bank_enable),
    .bank_write_enable  (revised_bank_write_enable),
    .bank_address       (revised_bank_address),
    .bank_write_data    (revised_bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  // Both start from unrelated states. The deepest pipeline, from a request
  // to its read select, is three registers.
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles == 2'd3) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (revised_lane_read_data[lane] == reference_lane_read_data[lane]);
      end
      assert (revised_single_read_data == reference_single_read_data);
      for (int bank = 0; bank < 6; bank++) begin
        assert (revised_bank_enable[bank] == reference_bank_enable[bank]);
        assert (revised_bank_write_enable[bank] == reference_bank_write_enable[bank]);
        assert (revised_bank_address[bank] == reference_bank_address[bank]);
        assert (revised_bank_write_data[bank] == reference_bank_write_data[bank]);
      end
    end
  end

endmodule
