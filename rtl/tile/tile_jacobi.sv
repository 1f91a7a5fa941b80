// Jacobi engine. An iteration streams the stripe plane by plane (y, then x, then z),
// and the bank read of plane y + 1 feeds register file 0, whose output is the centre
// plane y, read a column ahead so that a register window holds every in-plane
// neighbour. Plane y - 1 comes from register file 1 with one lane, and from a flop
// delay line with two lanes, where both register files carry the centre plane. The
// x = 7 column goes east as it is read from the bank and the x = 0 column goes west
// as it leaves register file 0.
module tile_jacobi
  import bgs_pkg::*;
(
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst_n,
  input  logic [1:0]              tile_index,
  input  logic                    start,
  output logic                    clock_enable,
  output logic                    done,
  output logic                    bank_read_valid [LANES],
  output logic [4:0]              bank_read_plane [LANES],
  output logic [5:0]              bank_read_vertex [LANES],
  input  logic [63:0]             bank_read_data [LANES],
  output logic                    bank_write_valid [LANES],
  output logic [4:0]              bank_write_plane [LANES],
  output logic [5:0]              bank_write_vertex [LANES],
  output logic [63:0]             bank_write_data [LANES],
  output logic                    rf_read_enable [2],
  output logic [5:0]              rf_read_address [2],
  input  logic [63:0]             rf_read_data [2],
  output logic                    rf_write_enable [2],
  output logic [5:0]              rf_write_address [2],
  output logic [63:0]             rf_write_data [2],
  output logic                    east_send_valid,
  output logic [LANES*PAIR_W-1:0] east_send_data,
  output logic                    west_send_valid,
  output logic [LANES*PAIR_W-1:0] west_send_data,
  input  logic                    west_receive_valid,
  input  logic [LANES*PAIR_W-1:0] west_receive_data,
  input  logic                    east_receive_valid,
  input  logic [LANES*PAIR_W-1:0] east_receive_data
);

  localparam int SLOTS = 64 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int COLUMN = SLOTS / 8;
  localparam int COLUMN_BITS = $clog2(COLUMN);
  localparam int EDGE_W = LANES * PAIR_W;

  logic finish;
  logic busy;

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

  // read stream over planes 0 to 24, the last only draining the centre delay
  logic                 read_active;
  logic [4:0]           read_plane;
  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_plane <= '0;
      read_slot <= '0;
    end else if (start) begin
      read_active <= 1'b1;
      read_plane <= '0;
      read_slot <= '0;
    end else if (read_active) begin
      read_slot <= read_slot + 1'b1;
      if (read_slot == SLOT_BITS'(SLOTS - 1)) begin
        read_plane <= read_plane + 5'd1;
      end
      if (read_slot == SLOT_BITS'(SLOTS - 1) && read_plane == 5'd24) begin
        read_active <= 1'b0;
      end
    end
  end

  // stream position, delayed to the cycle of the bank read data
  logic                 stream_valid [1:3];
  logic [4:0]           stream_plane [1:3];
  logic [SLOT_BITS-1:0] stream_slot [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stream_valid[1] <= 1'b0;
      stream_valid[2] <= 1'b0;
      stream_valid[3] <= 1'b0;
    end else begin
      stream_valid[1] <= read_active;
      stream_valid[2] <= stream_valid[1];
      stream_valid[3] <= stream_valid[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    stream_plane[1] <= read_plane;
    stream_slot[1] <= read_slot;
    stream_plane[2] <= stream_plane[1];
    stream_slot[2] <= stream_slot[1];
    stream_plane[3] <= stream_plane[2];
    stream_slot[3] <= stream_slot[2];
  end

  logic                   fresh_valid;
  logic                   centre_valid;
  logic [4:0]             centre_plane;
  logic [SLOT_BITS-1:0]   slot;
  logic [2:0]             column_x;
  logic [COLUMN_BITS-1:0] level;

  assign fresh_valid = stream_valid[3] && stream_plane[3] != 5'd24;
  assign centre_valid = stream_valid[3] && stream_plane[3] != 5'd0;
  assign centre_plane = stream_plane[3] - 5'd1;
  assign slot = stream_slot[3];
  assign column_x = slot[SLOT_BITS-1 -: 3];
  assign level = slot[COLUMN_BITS-1:0];

  // centre words from the delay line, read one column ahead of the bank stream
  logic [63:0]       centre_word [LANES];
  logic [PAIR_W-1:0] window [LANES][1:2*COLUMN];
  logic [PAIR_W-1:0] older_solution [LANES];
  logic [35:0]       fixed [LANES];

  logic [SLOT_BITS-1:0] ahead_slot;

  assign ahead_slot = stream_slot[1] + SLOT_BITS'(COLUMN);
  assign rf_read_enable[0] = stream_valid[1];
  assign rf_read_enable[1] = stream_valid[1];
  assign rf_read_address[0] = 6'(ahead_slot);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_centre
    assign centre_word[lane] = rf_read_data[lane];
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      window[lane][1] <= centre_word[lane][63:36];
      for (int index = 2; index <= 2 * COLUMN; index++) begin
        window[lane][index] <= window[lane][index-1];
      end
    end
  end

  if (LANES == 1) begin : g_one_lane
    // Register file 1 holds the centre solution of plane y - 1 beside the alpha and
    // targets of plane y. It is written as the bank word of plane y arrives and read
    // two cycles before that word reaches the centre one plane later.
    assign rf_read_address[1] = stream_slot[1];
    assign rf_write_enable[0] = fresh_valid;
    assign rf_write_address[0] = slot;
    assign rf_write_data[0] = bank_read_data[0];
    assign rf_write_enable[1] = fresh_valid;
    assign rf_write_address[1] = slot;
    assign rf_write_data[1] = {window[0][COLUMN], bank_read_data[0][35:0]};
    assign older_solution[0] = rf_read_data[1][63:36];
    assign fixed[0] = rf_read_data[1][35:0];
  end else begin : g_two_lanes
    logic [35:0]         window_fixed [LANES][1:COLUMN];
    logic [LANES*PAIR_W-1:0] older [SLOTS];

    assign rf_read_address[1] = rf_read_address[0];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign rf_write_enable[lane] = fresh_valid;
      assign rf_write_address[lane] = 6'(slot);
      assign rf_write_data[lane] = bank_read_data[lane];
      assign older_solution[lane] = older[SLOTS-1][lane*PAIR_W +: PAIR_W];
      assign fixed[lane] = window_fixed[lane][COLUMN];
    end

    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        window_fixed[lane][1] <= centre_word[lane][35:0];
        for (int index = 2; index <= COLUMN; index++) begin
          window_fixed[lane][index] <= window_fixed[lane][index-1];
        end
        older[0][lane*PAIR_W +: PAIR_W] <= window[lane][COLUMN];
      end
      for (int index = 1; index < SLOTS; index++) begin
        older[index] <= older[index-1];
      end
    end
  end

  // edge exchange
  logic [EDGE_W-1:0]      west_column [COLUMN];
  logic [EDGE_W-1:0]      east_column [COLUMN];
  logic [COLUMN_BITS-1:0] west_pointer;
  logic [COLUMN_BITS-1:0] east_pointer;

  assign east_send_valid = fresh_valid && column_x == 3'd7;
  assign west_send_valid = east_send_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      east_send_data[lane*PAIR_W +: PAIR_W] = bank_read_data[lane][63:36];
      west_send_data[lane*PAIR_W +: PAIR_W] = centre_word[lane][63:36];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      west_pointer <= '0;
      east_pointer <= '0;
    end else begin
      if (west_receive_valid) begin
        west_pointer <= west_pointer + 1'b1;
      end
      if (east_receive_valid) begin
        east_pointer <= east_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (west_receive_valid) begin
      west_column[west_pointer] <= west_receive_data;
    end
    if (east_receive_valid) begin
      east_column[east_pointer] <= east_receive_data;
    end
  end

  // neighbours and update
  logic [63:0] result_word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [PAIR_W-1:0] neighbour [6];
    logic [5:0]        neighbour_valid;
    logic [2:0]        z;

    if (LANES == 1) begin : g_one
      assign z = level;
      assign neighbour[4] = window[0][COLUMN+1];
      assign neighbour[5] = window[0][COLUMN-1];
    end else if (lane == 0) begin : g_even
      assign z = {level, 1'b0};
      assign neighbour[4] = window[1][COLUMN+1];
      assign neighbour[5] = window[1][COLUMN];
    end else begin : g_odd
      assign z = {level, 1'b1};
      assign neighbour[4] = window[0][COLUMN];
      assign neighbour[5] = window[0][COLUMN-1];
    end

    assign neighbour[0] = column_x == 3'd0 ? west_column[level][lane*PAIR_W +: PAIR_W] : window[lane][2*COLUMN];
    assign neighbour[1] = column_x == 3'd7 ? east_column[level][lane*PAIR_W +: PAIR_W] : centre_word[lane][63:36];
    assign neighbour[2] = older_solution[lane];
    assign neighbour[3] = bank_read_data[lane][63:36];

    assign neighbour_valid[0] = !(column_x == 3'd0 && tile_index == 2'd0);
    assign neighbour_valid[1] = !(column_x == 3'd7 && tile_index == 2'd3);
    assign neighbour_valid[2] = centre_plane != 5'd0;
    assign neighbour_valid[3] = centre_plane != 5'd23;
    assign neighbour_valid[4] = z != 3'd0;
    assign neighbour_valid[5] = z != 3'd7;

    tile_jacobi_lane u_lane (
      .clk            (gated_clk),
      .neighbour      (neighbour),
      .neighbour_valid(neighbour_valid),
      .fixed          (fixed[lane]),
      .word           (result_word[lane])
    );
  end

  // write stream
  localparam int UPDATE_STAGES = 9;

  logic                 update_valid [1:UPDATE_STAGES];
  logic [4:0]           write_plane;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int stage = 1; stage <= UPDATE_STAGES; stage++) begin
        update_valid[stage] <= 1'b0;
      end
    end else begin
      update_valid[1] <= centre_valid;
      for (int stage = 2; stage <= UPDATE_STAGES; stage++) begin
        update_valid[stage] <= update_valid[stage-1];
      end
    end
  end

  assign write_valid = update_valid[UPDATE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      write_plane <= '0;
      write_slot <= '0;
    end else if (write_valid) begin
      write_slot <= write_slot + 1'b1;
      if (write_slot == SLOT_BITS'(SLOTS - 1)) begin
        write_plane <= write_plane + 5'd1;
      end
    end
  end

  assign finish = write_valid && write_plane == 5'd23 && write_slot == SLOT_BITS'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  // bank requests
  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign bank_read_valid[lane] = read_active && read_plane != 5'd24;
    assign bank_read_plane[lane] = read_plane;
    assign bank_write_valid[lane] = write_valid;
    assign bank_write_plane[lane] = write_plane;
    assign bank_write_data[lane] = result_word[lane];

    if (LANES == 1) begin : g_one
      assign bank_read_vertex[lane] = read_slot;
      assign bank_write_vertex[lane] = write_slot;
    end else begin : g_two
      assign bank_read_vertex[lane] = {read_slot, 1'(lane)};
      assign bank_write_vertex[lane] = {write_slot, 1'(lane)};
    end
  end

endmodule
