// Urchin-BGS tile: the x-stripe of eight grid columns, 24 rows and 8 levels. The
// tile accumulates the splat updates of its stripe row by row, normalizes the stripe
// in place, runs Jacobi iterations with its neighbours over the edge ports and
// returns solution rows on the refill bus. Every port is registered here, and one
// engine at a time drives the six banks and the two register files.
module bgs_tile
  import bgs_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic [1:0]              cfg_tile_index,
  input  logic [3:0]              cfg_shift,
  input  logic [15:0]             cfg_lambda,
  input  logic                    ctl_valid,
  input  logic [2:0]              ctl_cmd,
  input  logic [4:0]              ctl_row,
  output logic                    ctl_done,
  input  logic                    upd_valid,
  input  logic                    upd_last,
  input  logic [4:0]              upd_col,
  input  logic [2:0]              upd_z,
  input  logic [7:0]              upd_conf,
  input  logic [9:0]              upd_u,
  input  logic [9:0]              upd_v,
  input  logic [7:0]              upd_dither,
  input  logic [4:0]              upd_row,
  output logic                    rfl_valid,
  output logic [PAIR_W-1:0]       rfl_data,
  output logic                    edge_w_tx_valid,
  output logic [LANES*PAIR_W-1:0] edge_w_tx_data,
  input  logic                    edge_w_rx_valid,
  input  logic [LANES*PAIR_W-1:0] edge_w_rx_data,
  output logic                    edge_e_tx_valid,
  output logic [LANES*PAIR_W-1:0] edge_e_tx_data,
  input  logic                    edge_e_rx_valid,
  input  logic [LANES*PAIR_W-1:0] edge_e_rx_data
);

  localparam int EDGE_W = LANES * PAIR_W;

  // Chains are stitched by the flow, and scan_en goes straight to the clock gates.
  assign scan_out = 2'b00;

  // reset, one register after the port
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input registers
  logic [1:0]        tile_index;
  logic [3:0]        shift;
  logic [15:0]       lambda;
  logic              command_valid;
  logic [2:0]        command;
  logic [4:0]        command_row;
  logic              update_valid;
  logic              update_last;
  logic [4:0]        update_column;
  logic [2:0]        update_z;
  logic [7:0]        update_confidence;
  logic [9:0]        update_u;
  logic [9:0]        update_v;
  logic [7:0]        update_dither;
  logic [4:0]        update_row;
  logic              west_receive_valid;
  logic [EDGE_W-1:0] west_receive_data;
  logic              east_receive_valid;
  logic [EDGE_W-1:0] east_receive_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      update_valid <= 1'b0;
      update_last <= 1'b0;
      west_receive_valid <= 1'b0;
      east_receive_valid <= 1'b0;
    end else begin
      command_valid <= ctl_valid;
      update_valid <= upd_valid;
      update_last <= upd_last;
      west_receive_valid <= edge_w_rx_valid;
      east_receive_valid <= edge_e_rx_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tile_index <= cfg_tile_index;
    shift <= cfg_shift;
    lambda <= cfg_lambda;
    command <= ctl_cmd;
    command_row <= ctl_row;
    update_column <= upd_col;
    update_z <= upd_z;
    update_confidence <= upd_conf;
    update_u <= upd_u;
    update_v <= upd_v;
    update_dither <= upd_dither;
    update_row <= upd_row;
    west_receive_data <= edge_w_rx_data;
    east_receive_data <= edge_e_rx_data;
  end

  // commands
  logic start_splat;
  logic start_normalize;
  logic start_iterate;
  logic start_refill;

  assign start_splat = command_valid && command == CMD_SPLAT;
  assign start_normalize = command_valid && command == CMD_NORMALIZE;
  assign start_iterate = command_valid && command == CMD_ITERATE;
  assign start_refill = command_valid && command == CMD_REFILL;

  // memories
  logic        bank_enable [6];
  logic        bank_write_enable [6];
  logic [7:0]  bank_address [6];
  logic [63:0] bank_write_data [6];
  logic [63:0] bank_read_data [6];
  logic        rf_read_enable [2];
  logic [5:0]  rf_read_address [2];
  logic [63:0] rf_read_data [2];
  logic        rf_write_enable [2];
  logic [5:0]  rf_write_address [2];
  logic [63:0] rf_write_data [2];

  tile_bank u_bank0 (
    .clk         (core_clk),
    .enable      (bank_enable[0]),
    .write_enable(bank_write_enable[0]),
    .address     (bank_address[0]),
    .write_data  (bank_write_data[0]),
    .read_data   (bank_read_data[0])
  );

  tile_bank u_bank1 (
    .clk         (core_clk),
    .enable      (bank_enable[1]),
    .write_enable(bank_write_enable[1]),
    .address     (bank_address[1]),
    .write_data  (bank_write_data[1]),
    .read_data   (bank_read_data[1])
  );

  tile_bank u_bank2 (
    .clk         (core_clk),
    .enable      (bank_enable[2]),
    .write_enable(bank_write_enable[2]),
    .address     (bank_address[2]),
    .write_data  (bank_write_data[2]),
    .read_data   (bank_read_data[2])
  );

  tile_bank u_bank3 (
    .clk         (core_clk),
    .enable      (bank_enable[3]),
    .write_enable(bank_write_enable[3]),
    .address     (bank_address[3]),
    .write_data  (bank_write_data[3]),
    .read_data   (bank_read_data[3])
  );

  tile_bank u_bank4 (
    .clk         (core_clk),
    .enable      (bank_enable[4]),
    .write_enable(bank_write_enable[4]),
    .address     (bank_address[4]),
    .write_data  (bank_write_data[4]),
    .read_data   (bank_read_data[4])
  );

  tile_bank u_bank5 (
    .clk         (core_clk),
    .enable      (bank_enable[5]),
    .write_enable(bank_write_enable[5]),
    .address     (bank_address[5]),
    .write_data  (bank_write_data[5]),
    .read_data   (bank_read_data[5])
  );

  tile_delay_rf u_rf0 (
    .clk          (core_clk),
    .read_enable  (rf_read_enable[0]),
    .read_address (rf_read_address[0]),
    .read_data    (rf_read_data[0]),
    .write_enable (rf_write_enable[0]),
    .write_address(rf_write_address[0]),
    .write_data   (rf_write_data[0])
  );

  tile_delay_rf u_rf1 (
    .clk          (core_clk),
    .read_enable  (rf_read_enable[1]),
    .read_address (rf_read_address[1]),
    .read_data    (rf_read_data[1]),
    .write_enable (rf_write_enable[1]),
    .write_address(rf_write_address[1]),
    .write_data   (rf_write_data[1])
  );

  // clock gates
  logic splat_clock_enable;
  logic normalize_clock_enable;
  logic jacobi_clock_enable;
  logic splat_clk;
  logic normalize_clk;
  logic jacobi_clk;

  clock_gate u_splat_gate (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .enable   (splat_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(splat_clk)
  );

  clock_gate u_normalize_gate (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .enable   (normalize_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(normalize_clk)
  );

  clock_gate u_jacobi_gate (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .enable   (jacobi_clock_enable),
    .scan_en  (scan_en),
    .gated_clk(jacobi_clk)
  );

  // splat
  logic        splat_busy;
  logic        splat_done;
  logic        splat_rf_read_enable [2];
  logic [5:0]  splat_rf_read_address [2];
  logic        splat_rf_write_enable [2];
  logic [5:0]  splat_rf_write_address;
  logic [63:0] splat_rf_write_data;
  logic        splat_write_valid;
  logic [4:0]  splat_write_plane;
  logic [5:0]  splat_write_vertex;
  logic [63:0] splat_write_data;

  tile_splat u_splat (
    .clk              (core_clk),
    .gated_clk        (splat_clk),
    .rst_n            (rst_n),
    .tile_index       (tile_index),
    .shift            (shift),
    .start            (start_splat),
    .update_valid     (update_valid),
    .update_last      (update_last),
    .update_column    (update_column),
    .update_z         (update_z),
    .update_confidence(update_confidence),
    .update_u         (update_u),
    .update_v         (update_v),
    .update_dither    (update_dither),
    .update_row       (update_row),
    .busy             (splat_busy),
    .clock_enable     (splat_clock_enable),
    .done             (splat_done),
    .rf_read_enable   (splat_rf_read_enable),
    .rf_read_address  (splat_rf_read_address),
    .rf_read_data     (rf_read_data),
    .rf_write_enable  (splat_rf_write_enable),
    .rf_write_address (splat_rf_write_address),
    .rf_write_data    (splat_rf_write_data),
    .bank_write_valid (splat_write_valid),
    .bank_write_plane (splat_write_plane),
    .bank_write_vertex(splat_write_vertex),
    .bank_write_data  (splat_write_data)
  );

  // normalize
  logic        normalize_busy;
  logic        normalize_done;
  logic        normalize_read_valid;
  logic [4:0]  normalize_read_plane;
  logic [5:0]  normalize_read_vertex;
  logic        normalize_write_valid;
  logic [4:0]  normalize_write_plane;
  logic [5:0]  normalize_write_vertex;
  logic [63:0] normalize_write_data;
  logic        normalize_rf_read_enable;
  logic [5:0]  normalize_rf_read_address;
  logic        normalize_rf_write_enable;
  logic [5:0]  normalize_rf_write_address;
  logic [63:0] normalize_rf_write_data;
  logic [63:0] single_read_data;

  tile_normalize u_normalize (
    .clk              (core_clk),
    .gated_clk        (normalize_clk),
    .rst_n            (rst_n),
    .tile_index       (tile_index),
    .shift            (shift),
    .lambda           (lambda),
    .start            (start_normalize),
    .busy             (normalize_busy),
    .clock_enable     (normalize_clock_enable),
    .done             (normalize_done),
    .bank_read_valid  (normalize_read_valid),
    .bank_read_plane  (normalize_read_plane),
    .bank_read_vertex (normalize_read_vertex),
    .bank_read_data   (single_read_data),
    .bank_write_valid (normalize_write_valid),
    .bank_write_plane (normalize_write_plane),
    .bank_write_vertex(normalize_write_vertex),
    .bank_write_data  (normalize_write_data),
    .rf_read_enable   (normalize_rf_read_enable),
    .rf_read_address  (normalize_rf_read_address),
    .rf_read_data     (rf_read_data[0]),
    .rf_write_enable  (normalize_rf_write_enable),
    .rf_write_address (normalize_rf_write_address),
    .rf_write_data    (normalize_rf_write_data)
  );

  // Jacobi iterations
  logic              jacobi_done;
  logic              jacobi_read_valid [LANES];
  logic [4:0]        jacobi_read_plane [LANES];
  logic [5:0]        jacobi_read_vertex [LANES];
  logic [63:0]       jacobi_read_data [LANES];
  logic              jacobi_write_valid [LANES];
  logic [4:0]        jacobi_write_plane [LANES];
  logic [5:0]        jacobi_write_vertex [LANES];
  logic [63:0]       jacobi_write_data [LANES];
  logic              jacobi_rf_read_enable [2];
  logic [5:0]        jacobi_rf_read_address [2];
  logic              jacobi_rf_write_enable [2];
  logic [5:0]        jacobi_rf_write_address [2];
  logic [63:0]       jacobi_rf_write_data [2];
  logic              east_send_valid;
  logic [EDGE_W-1:0] east_send_data;
  logic              west_send_valid;
  logic [EDGE_W-1:0] west_send_data;

  tile_jacobi u_jacobi (
    .clk               (core_clk),
    .gated_clk         (jacobi_clk),
    .rst_n             (rst_n),
    .tile_index        (tile_index),
    .start             (start_iterate),
    .clock_enable      (jacobi_clock_enable),
    .done              (jacobi_done),
    .bank_read_valid   (jacobi_read_valid),
    .bank_read_plane   (jacobi_read_plane),
    .bank_read_vertex  (jacobi_read_vertex),
    .bank_read_data    (jacobi_read_data),
    .bank_write_valid  (jacobi_write_valid),
    .bank_write_plane  (jacobi_write_plane),
    .bank_write_vertex (jacobi_write_vertex),
    .bank_write_data   (jacobi_write_data),
    .rf_read_enable    (jacobi_rf_read_enable),
    .rf_read_address   (jacobi_rf_read_address),
    .rf_read_data      (rf_read_data),
    .rf_write_enable   (jacobi_rf_write_enable),
    .rf_write_address  (jacobi_rf_write_address),
    .rf_write_data     (jacobi_rf_write_data),
    .east_send_valid   (east_send_valid),
    .east_send_data    (east_send_data),
    .west_send_valid   (west_send_valid),
    .west_send_data    (west_send_data),
    .west_receive_valid(west_receive_valid),
    .west_receive_data (west_receive_data),
    .east_receive_valid(east_receive_valid),
    .east_receive_data (east_receive_data)
  );

  // refill
  logic        refill_read_valid;
  logic [4:0]  refill_read_plane;
  logic [5:0]  refill_read_vertex;
  logic        refill_word_valid;
  logic [27:0] refill_word;

  tile_refill u_refill (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .tile_index (tile_index),
    .start      (start_refill),
    .row        (command_row),
    .read_valid (refill_read_valid),
    .read_plane (refill_read_plane),
    .read_vertex(refill_read_vertex),
    .read_data  (single_read_data),
    .word_valid (refill_word_valid),
    .word       (refill_word)
  );

  // bank ports
  logic        single_read_valid;
  logic [4:0]  single_read_plane;
  logic [5:0]  single_read_vertex;
  logic        single_write_valid;
  logic [4:0]  single_write_plane;
  logic [5:0]  single_write_vertex;
  logic [63:0] single_write_data;

  assign single_read_valid = normalize_read_valid || refill_read_valid;
  assign single_read_plane = normalize_busy ? normalize_read_plane : refill_read_plane;
  assign single_read_vertex = normalize_busy ? normalize_read_vertex : refill_read_vertex;
  assign single_write_valid = splat_write_valid || normalize_write_valid;
  assign single_write_plane = splat_busy ? splat_write_plane : normalize_write_plane;
  assign single_write_vertex = splat_busy ? splat_write_vertex : normalize_write_vertex;
  assign single_write_data = splat_busy ? splat_write_data : normalize_write_data;

  tile_bank_port u_bank_port (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .lane_read_valid    (jacobi_read_valid),
    .lane_read_plane    (jacobi_read_plane),
    .lane_read_vertex   (jacobi_read_vertex),
    .lane_read_data     (jacobi_read_data),
    .lane_write_valid   (jacobi_write_valid),
    .lane_write_plane   (jacobi_write_plane),
    .lane_write_vertex  (jacobi_write_vertex),
    .lane_write_data    (jacobi_write_data),
    .single_read_valid  (single_read_valid),
    .single_read_plane  (single_read_plane),
    .single_read_vertex (single_read_vertex),
    .single_read_data   (single_read_data),
    .single_write_valid (single_write_valid),
    .single_write_plane (single_write_plane),
    .single_write_vertex(single_write_vertex),
    .single_write_data  (single_write_data),
    .bank_enable        (bank_enable),
    .bank_write_enable  (bank_write_enable),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data)
  );

  // register file ports
  always_comb begin
    for (int file = 0; file < 2; file++) begin
      if (splat_busy) begin
        rf_read_enable[file] = splat_rf_read_enable[file];
        rf_read_address[file] = splat_rf_read_address[file];
        rf_write_enable[file] = splat_rf_write_enable[file];
        rf_write_address[file] = splat_rf_write_address;
        rf_write_data[file] = splat_rf_write_data;
      end else if (normalize_busy && file == 0) begin
        rf_read_enable[file] = normalize_rf_read_enable;
        rf_read_address[file] = normalize_rf_read_address;
        rf_write_enable[file] = normalize_rf_write_enable;
        rf_write_address[file] = normalize_rf_write_address;
        rf_write_data[file] = normalize_rf_write_data;
      end else begin
        rf_read_enable[file] = jacobi_rf_read_enable[file];
        rf_read_address[file] = jacobi_rf_read_address[file];
        rf_write_enable[file] = jacobi_rf_write_enable[file];
        rf_write_address[file] = jacobi_rf_write_address[file];
        rf_write_data[file] = jacobi_rf_write_data[file];
      end
    end
  end

  // output registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctl_done <= 1'b0;
      rfl_valid <= 1'b0;
      edge_w_tx_valid <= 1'b0;
      edge_e_tx_valid <= 1'b0;
    end else begin
      ctl_done <= splat_done || normalize_done || jacobi_done;
      rfl_valid <= refill_word_valid;
      edge_w_tx_valid <= west_send_valid;
      edge_e_tx_valid <= east_send_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    rfl_data <= refill_word;
    edge_w_tx_data <= west_send_data;
    edge_e_tx_data <= east_send_data;
  end

endmodule
