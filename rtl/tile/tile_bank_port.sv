// Bank ports of the tile. A request names a plane and a vertex {x, z}, the bank map
// for the lane count turns it into a bank and an address, and the macro inputs are
// registered here. Each lane gets the read data of the bank it asked three cycles
// after the request. With two lanes a single request from the normalizer or the
// refill takes the lane of its z parity, because that lane serves those banks.
module tile_bank_port
  import bgs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_read_valid [LANES],
  input  logic [4:0]  lane_read_plane [LANES],
  input  logic [5:0]  lane_read_vertex [LANES],
  output logic [63:0] lane_read_data [LANES],
  input  logic        lane_write_valid [LANES],
  input  logic [4:0]  lane_write_plane [LANES],
  input  logic [5:0]  lane_write_vertex [LANES],
  input  logic [63:0] lane_write_data [LANES],
  input  logic        single_read_valid,
  input  logic [4:0]  single_read_plane,
  input  logic [5:0]  single_read_vertex,
  output logic [63:0] single_read_data,
  input  logic        single_write_valid,
  input  logic [4:0]  single_write_plane,
  input  logic [5:0]  single_write_vertex,
  input  logic [63:0] single_write_data,
  output logic        bank_enable [6],
  output logic        bank_write_enable [6],
  output logic [7:0]  bank_address [6],
  output logic [63:0] bank_write_data [6],
  input  logic [63:0] bank_read_data [6]
);

  localparam int GROUPS = 6 / LANES;

  // bank map
  function automatic logic [5:0] half_plane(input logic [4:0] plane, input logic [5:0] vertex);
    if (LANES == 1) begin
      return {1'b0, plane};
    end
    return {plane, vertex[0]};
  endfunction

  function automatic logic [2:0] bank_of(input logic [5:0] half);
    return 3'(half % 6);
  endfunction

  function automatic logic [7:0] address_of(input logic [5:0] half, input logic [5:0] vertex);
    logic [2:0] row;
    row = 3'(half / 6);
    if (LANES == 1) begin
      return {row[1:0], vertex};
    end
    return {row, vertex[5:3], vertex[2:1]};
  endfunction

  // lane requests
  logic        read_valid [LANES];
  logic [4:0]  read_plane [LANES];
  logic [5:0]  read_vertex [LANES];
  logic        write_valid [LANES];
  logic [4:0]  write_plane [LANES];
  logic [5:0]  write_vertex [LANES];
  logic [63:0] write_data [LANES];
  logic [2:0]  read_bank [LANES];
  logic [7:0]  read_address [LANES];
  logic [2:0]  write_bank [LANES];
  logic [7:0]  write_address [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic single_read_here;
      logic single_write_here;

      single_read_here = single_read_valid && (LANES == 1 || int'(single_read_vertex[0]) == lane);
      single_write_here = single_write_valid && (LANES == 1 || int'(single_write_vertex[0]) == lane);

      read_valid[lane] = lane_read_valid[lane] || single_read_here;
      read_plane[lane] = lane_read_valid[lane] ? lane_read_plane[lane] : single_read_plane;
      read_vertex[lane] = lane_read_valid[lane] ? lane_read_vertex[lane] : single_read_vertex;

      write_valid[lane] = lane_write_valid[lane] || single_write_here;
      write_plane[lane] = lane_write_valid[lane] ? lane_write_plane[lane] : single_write_plane;
      write_vertex[lane] = lane_write_valid[lane] ? lane_write_vertex[lane] : single_write_vertex;
      write_data[lane] = lane_write_valid[lane] ? lane_write_data[lane] : single_write_data;

      read_bank[lane] = bank_of(half_plane(read_plane[lane], read_vertex[lane]));
      read_address[lane] = address_of(half_plane(read_plane[lane], read_vertex[lane]), read_vertex[lane]);
      write_bank[lane] = bank_of(half_plane(write_plane[lane], write_vertex[lane]));
      write_address[lane] = address_of(half_plane(write_plane[lane], write_vertex[lane]), write_vertex[lane]);
    end
  end

  // write data, one register per lane
  logic [63:0] write_data_q [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_data_q[lane] <= write_data[lane];
    end
  end

  // macro inputs
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    localparam int LANE = bank % LANES;

    logic       write_hit;
    logic       read_hit;
    logic       enable_q;
    logic       write_enable_q;
    logic [7:0] address_q;

    assign write_hit = write_valid[LANE] && write_bank[LANE] == 3'(bank);
    assign read_hit = read_valid[LANE] && read_bank[LANE] == 3'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_enable_q <= 1'b0;
      end else begin
        enable_q <= write_hit || read_hit;
        write_enable_q <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      address_q <= write_hit ? write_address[LANE] : read_address[LANE];
    end

    assign bank_enable[bank] = enable_q;
    assign bank_write_enable[bank] = write_enable_q;
    assign bank_address[bank] = address_q;
    assign bank_write_data[bank] = write_data_q[LANE];
  end

  // Read steering, matched to the macro and read register latency. The
  // last stage is one-hot and held once for each 16-bit quarter of the
  // word: the binary group, decoded behind one register, fanned out to six
  // 64-bit muxes across the tile and missed setup by 170 ps at global
  // route. The synthesis settings keep the copies apart.
  localparam int QUARTERS = 4;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_steer
    logic [1:0][2:0] read_group;
    logic [QUARTERS-1:0][GROUPS-1:0] read_select;

    always_ff @(posedge clk) begin
      read_group[0] <= 3'(read_bank[lane] / 3'(LANES));
      read_group[1] <= read_group[0];
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        read_select[quarter] <= GROUPS'(1) << read_group[1];
      end
    end

    always_comb begin
      lane_read_data[lane] = '0;
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        for (int group = 0; group < GROUPS; group++) begin
          lane_read_data[lane][quarter * 16 +: 16] |= bank_read_data[group * LANES + lane][quarter * 16 +: 16]
            & {16{read_select[quarter][group]}};
        end
      end
    end
  end

  if (LANES == 1) begin : g_single_one
    assign single_read_data = lane_read_data[0];
  end else begin : g_single_two
    logic single_lane [3];

    always_ff @(posedge clk) begin
      single_lane[0] <= single_read_vertex[0];
      single_lane[1] <= single_lane[0];
      single_lane[2] <= single_lane[1];
    end

    assign single_read_data = single_lane[2] ? lane_read_data[1] : lane_read_data[0];
  end

endmodule
