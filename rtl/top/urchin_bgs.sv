// Urchin-BGS top level: bus slave, crossings, sequencer, stream edges and
// the partition buses
module urchin_bgs
  import bgs_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        splat_valid,
  output logic        splat_ready,
  input  logic [9:0]  splat_luma,
  input  logic [9:0]  splat_u,
  input  logic [9:0]  splat_v,
  input  logic [7:0]  splat_conf,
  input  logic        slice_in_valid,
  output logic        slice_in_ready,
  input  logic [9:0]  slice_in_luma,
  output logic        slice_out_valid,
  input  logic        slice_out_ready,
  output logic [19:0] slice_out_chroma,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int EDGE_W = PAIR_W * LANES;

  // resets
  logic       rst_n_top;
  logic [4:0] rst_n_partition;

  // fabric side
  logic        core_in_reset;
  logic        fabric_busy;
  logic        fabric_accept;
  logic        acknowledge;
  logic        done;
  logic        request_toggle;
  logic [6:0]  fabric_cell_w;
  logic [6:0]  fabric_cell_h;
  logic [15:0] fabric_lambda;
  logic [3:0]  fabric_iterations;

  // core side
  logic        start;
  logic        accept;
  logic        acknowledge_toggle;
  logic        done_toggle;
  logic [6:0]  cfg_cell_w;
  logic [6:0]  cfg_cell_h;
  logic [15:0] cfg_lambda;
  logic [3:0]  cfg_iterations;
  logic [3:0]  cfg_shift;
  logic        sequencer_idle;
  logic        busy;
  logic        frame_done;
  logic        splat_open;
  logic        slice_open;
  logic        refill_request;
  logic [4:0]  refill_row;
  logic        slice_finished;

  // control bus
  logic       ctl_tile_valid;
  logic       ctl_unit_valid;
  logic [2:0] ctl_cmd;
  logic [4:0] ctl_row;
  logic       unit_ctl_valid;
  logic [2:0] unit_ctl_cmd;
  logic [4:0] unit_ctl_row;
  logic       unit_ctl_done;
  logic       unit_done;
  logic [3:0] tile_ctl_valid;
  logic [2:0] tile_ctl_cmd [4];
  logic [4:0] tile_ctl_row [4];
  logic [3:0] tile_ctl_done;
  logic [3:0] tile_done;

  // splat pixels
  logic       spl_valid;
  logic [9:0] spl_luma;
  logic [9:0] spl_u;
  logic [9:0] spl_v;
  logic [7:0] spl_conf;

  // update bus
  logic       upd_valid;
  logic       upd_last;
  logic [4:0] upd_col;
  logic [2:0] upd_z;
  logic [7:0] upd_conf;
  logic [9:0] upd_u;
  logic [9:0] upd_v;
  logic [7:0] upd_dither;
  logic [4:0] upd_row;
  logic [3:0] tile_upd_valid;
  logic [3:0] tile_upd_last;
  logic [4:0] tile_upd_col [4];
  logic [2:0] tile_upd_z [4];
  logic [7:0] tile_upd_conf [4];
  logic [9:0] tile_upd_u [4];
  logic [9:0] tile_upd_v [4];
  logic [7:0] tile_upd_dither [4];
  logic [4:0] tile_upd_row [4];

  // refill bus
  logic [3:0]   tile_rfl_valid;
  logic [27:0]  tile_rfl_data [4];
  logic [3:0]   unit_rfl_valid;
  logic [111:0] unit_rfl_data;

  // slice pixels
  logic        slc_in_valid;
  logic [9:0]  slc_in_luma;
  logic        slc_out_valid;
  logic [19:0] slc_out_chroma;

  // edge exchange
  logic [3:0]        edge_w_tx_valid;
  logic [EDGE_W-1:0] edge_w_tx_data [4];
  logic [3:0]        edge_e_tx_valid;
  logic [EDGE_W-1:0] edge_e_tx_data [4];

  // core reset
  bgs_reset_sync u_reset_sync (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rst_n_top      (rst_n_top),
    .rst_n_partition(rst_n_partition)
  );

  // bus slave and fabric half of the crossings
  bgs_ahb_regs u_ahb_regs (
    .fabric_clk    (fabric_clk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .core_in_reset (core_in_reset),
    .core_busy     (fabric_busy),
    .core_accept   (fabric_accept),
    .acknowledge   (acknowledge),
    .done          (done),
    .request_toggle(request_toggle),
    .cell_w        (fabric_cell_w),
    .cell_h        (fabric_cell_h),
    .lambda        (fabric_lambda),
    .iterations    (fabric_iterations)
  );

  bgs_fabric_sync u_fabric_sync (
    .fabric_clk        (fabric_clk),
    .hresetn           (hresetn),
    .core_rst_n        (rst_n_top),
    .core_busy         (busy),
    .core_accept       (accept),
    .acknowledge_toggle(acknowledge_toggle),
    .done_toggle       (done_toggle),
    .core_in_reset     (core_in_reset),
    .busy              (fabric_busy),
    .accept            (fabric_accept),
    .acknowledge       (acknowledge),
    .done              (done)
  );

  // core half of the crossings and the shadows
  bgs_core_sync u_core_sync (
    .core_clk          (core_clk),
    .rst_n             (rst_n_top),
    .scan_en           (scan_en),
    .hresetn           (hresetn),
    .request_toggle    (request_toggle),
    .fabric_cell_w     (fabric_cell_w),
    .fabric_cell_h     (fabric_cell_h),
    .fabric_lambda     (fabric_lambda),
    .fabric_iterations (fabric_iterations),
    .sequencer_idle    (sequencer_idle),
    .frame_done        (frame_done),
    .start             (start),
    .accept            (accept),
    .acknowledge_toggle(acknowledge_toggle),
    .done_toggle       (done_toggle),
    .cell_w            (cfg_cell_w),
    .cell_h            (cfg_cell_h),
    .lambda            (cfg_lambda),
    .iterations        (cfg_iterations)
  );

  // sequencer
  bgs_sequencer u_sequencer (
    .core_clk      (core_clk),
    .rst_n         (rst_n_top),
    .start         (start),
    .cell_w        (cfg_cell_w),
    .cell_h        (cfg_cell_h),
    .iterations    (cfg_iterations),
    .tile_done     (tile_done),
    .unit_done     (unit_done),
    .refill_request(refill_request),
    .refill_row    (refill_row),
    .slice_finished(slice_finished),
    .idle          (sequencer_idle),
    .busy          (busy),
    .frame_done    (frame_done),
    .splat_open    (splat_open),
    .slice_open    (slice_open),
    .ctl_tile_valid(ctl_tile_valid),
    .ctl_unit_valid(ctl_unit_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_row       (ctl_row),
    .cfg_shift     (cfg_shift)
  );

  // stream edges
  bgs_west_edge u_west_edge (
    .core_clk   (core_clk),
    .rst_n      (rst_n_top),
    .cell_w     (cfg_cell_w),
    .cell_h     (cfg_cell_h),
    .splat_open (splat_open),
    .splat_valid(splat_valid),
    .splat_ready(splat_ready),
    .splat_luma (splat_luma),
    .splat_u    (splat_u),
    .splat_v    (splat_v),
    .splat_conf (splat_conf),
    .spl_valid  (spl_valid),
    .spl_luma   (spl_luma),
    .spl_u      (spl_u),
    .spl_v      (spl_v),
    .spl_conf   (spl_conf)
  );

  bgs_east_edge u_east_edge (
    .core_clk        (core_clk),
    .rst_n           (rst_n_top),
    .scan_en         (scan_en),
    .cell_w          (cfg_cell_w),
    .cell_h          (cfg_cell_h),
    .slice_open      (slice_open),
    .unit_done       (unit_done),
    .refill_request  (refill_request),
    .refill_row      (refill_row),
    .slice_finished  (slice_finished),
    .slice_in_valid  (slice_in_valid),
    .slice_in_ready  (slice_in_ready),
    .slice_in_luma   (slice_in_luma),
    .slice_out_valid (slice_out_valid),
    .slice_out_ready (slice_out_ready),
    .slice_out_chroma(slice_out_chroma),
    .slc_in_valid    (slc_in_valid),
    .slc_in_luma     (slc_in_luma),
    .slc_out_valid   (slc_out_valid),
    .slc_out_chroma  (slc_out_chroma)
  );

  // unit buses
  bgs_pipe_stage #(
    .CONTROL_W(1),
    .DATA_W   (8)
  ) u_unit_ctl_stage (
    .core_clk(core_clk),
    .rst_n   (rst_n_top),
    .d       ({ctl_row, ctl_cmd, ctl_unit_valid}),
    .q       ({unit_ctl_row, unit_ctl_cmd, unit_ctl_valid})
  );

  bgs_pipe_stage #(
    .CONTROL_W(1)
  ) u_unit_done_stage (
    .core_clk(core_clk),
    .rst_n   (rst_n_top),
    .d       (unit_ctl_done),
    .q       (unit_done)
  );

  // tile buses, one copy of each stage per tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile_stage
    bgs_pipe_stage #(
      .CONTROL_W(1),
      .DATA_W   (8)
    ) u_ctl_stage (
      .core_clk(core_clk),
      .rst_n   (rst_n_top),
      .d       ({ctl_row, ctl_cmd, ctl_tile_valid}),
      .q       ({tile_ctl_row[t], tile_ctl_cmd[t], tile_ctl_valid[t]})
    );

    bgs_pipe_stage #(
      .CONTROL_W(1)
    ) u_done_stage (
      .core_clk(core_clk),
      .rst_n   (rst_n_top),
      .d       (tile_ctl_done[t]),
      .q       (tile_done[t])
    );

    bgs_pipe_stage #(
      .CONTROL_W(2),
      .DATA_W   (49)
    ) u_update_stage (
      .core_clk(core_clk),
      .rst_n   (rst_n_top),
      .d       ({upd_row, upd_dither, upd_v, upd_u, upd_conf, upd_z, upd_col, upd_last, upd_valid}),
      .q       ({tile_upd_row[t], tile_upd_dither[t], tile_upd_v[t], tile_upd_u[t], tile_upd_conf[t], tile_upd_z[t], tile_upd_col[t], tile_upd_last[t], tile_upd_valid[t]})
    );

    bgs_pipe_stage #(
      .CONTROL_W(1),
      .DATA_W   (28)
    ) u_refill_stage (
      .core_clk(core_clk),
      .rst_n   (rst_n_top),
      .d       ({tile_rfl_data[t], tile_rfl_valid[t]}),
      .q       ({unit_rfl_data[28*t+27:28*t], unit_rfl_valid[t]})
    );
  end

  // splat-and-slice unit
  bgs_splat_slice u_splat_slice (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n_partition[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .cfg_cell_w    (cfg_cell_w),
    .cfg_cell_h    (cfg_cell_h),
    .cfg_shift     (cfg_shift),
    .ctl_valid     (unit_ctl_valid),
    .ctl_cmd       (unit_ctl_cmd),
    .ctl_row       (unit_ctl_row),
    .ctl_done      (unit_ctl_done),
    .spl_valid     (spl_valid),
    .spl_luma      (spl_luma),
    .spl_u         (spl_u),
    .spl_v         (spl_v),
    .spl_conf      (spl_conf),
    .upd_valid     (upd_valid),
    .upd_last      (upd_last),
    .upd_col       (upd_col),
    .upd_z         (upd_z),
    .upd_conf      (upd_conf),
    .upd_u         (upd_u),
    .upd_v         (upd_v),
    .upd_dither    (upd_dither),
    .upd_row       (upd_row),
    .rfl_valid     (unit_rfl_valid),
    .rfl_data      (unit_rfl_data),
    .slc_in_valid  (slc_in_valid),
    .slc_in_luma   (slc_in_luma),
    .slc_out_valid (slc_out_valid),
    .slc_out_chroma(slc_out_chroma)
  );

  // tiles, west to east, with the edge ports joined directly

  bgs_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n_partition[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .cfg_tile_index (2'd0),
    .cfg_shift      (cfg_shift),
    .cfg_lambda     (cfg_lambda),
    .ctl_valid      (tile_ctl_valid[0]),
    .ctl_cmd        (tile_ctl_cmd[0]),
    .ctl_row        (tile_ctl_row[0]),
    .ctl_done       (tile_ctl_done[0]),
    .upd_valid      (tile_upd_valid[0]),
    .upd_last       (tile_upd_last[0]),
    .upd_col        (tile_upd_col[0]),
    .upd_z          (tile_upd_z[0]),
    .upd_conf       (tile_upd_conf[0]),
    .upd_u          (tile_upd_u[0]),
    .upd_v          (tile_upd_v[0]),
    .upd_dither     (tile_upd_dither[0]),
    .upd_row        (tile_upd_row[0]),
    .rfl_valid      (tile_rfl_valid[0]),
    .rfl_data       (tile_rfl_data[0]),
    .edge_w_tx_valid(edge_w_tx_valid[0]),
    .edge_w_tx_data (edge_w_tx_data[0]),
    .edge_w_rx_valid(1'b0),
    .edge_w_rx_data ('0),
    .edge_e_tx_valid(edge_e_tx_valid[0]),
    .edge_e_tx_data (edge_e_tx_data[0]),
    .edge_e_rx_valid(edge_w_tx_valid[1]),
    .edge_e_rx_data (edge_w_tx_data[1])
  );

  bgs_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n_partition[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .cfg_tile_index (2'd1),
    .cfg_shift      (cfg_shift),
    .cfg_lambda     (cfg_lambda),
    .ctl_valid      (tile_ctl_valid[1]),
    .ctl_cmd        (tile_ctl_cmd[1]),
    .ctl_row        (tile_ctl_row[1]),
    .ctl_done       (tile_ctl_done[1]),
    .upd_valid      (tile_upd_valid[1]),
    .upd_last       (tile_upd_last[1]),
    .upd_col        (tile_upd_col[1]),
    .upd_z          (tile_upd_z[1]),
    .upd_conf       (tile_upd_conf[1]),
    .upd_u          (tile_upd_u[1]),
    .upd_v          (tile_upd_v[1]),
    .upd_dither     (tile_upd_dither[1]),
    .upd_row        (tile_upd_row[1]),
    .rfl_valid      (tile_rfl_valid[1]),
    .rfl_data       (tile_rfl_data[1]),
    .edge_w_tx_valid(edge_w_tx_valid[1]),
    .edge_w_tx_data (edge_w_tx_data[1]),
    .edge_w_rx_valid(edge_e_tx_valid[0]),
    .edge_w_rx_data (edge_e_tx_data[0]),
    .edge_e_tx_valid(edge_e_tx_valid[1]),
    .edge_e_tx_data (edge_e_tx_data[1]),
    .edge_e_rx_valid(edge_w_tx_valid[2]),
    .edge_e_rx_data (edge_w_tx_data[2])
  );

  bgs_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n_partition[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .cfg_tile_index (2'd2),
    .cfg_shift      (cfg_shift),
    .cfg_lambda     (cfg_lambda),
    .ctl_valid      (tile_ctl_valid[2]),
    .ctl_cmd        (tile_ctl_cmd[2]),
    .ctl_row        (tile_ctl_row[2]),
    .ctl_done       (tile_ctl_done[2]),
    .upd_valid      (tile_upd_valid[2]),
    .upd_last       (tile_upd_last[2]),
    .upd_col        (tile_upd_col[2]),
    .upd_z          (tile_upd_z[2]),
    .upd_conf       (tile_upd_conf[2]),
    .upd_u          (tile_upd_u[2]),
    .upd_v          (tile_upd_v[2]),
    .upd_dither     (tile_upd_dither[2]),
    .upd_row        (tile_upd_row[2]),
    .rfl_valid      (tile_rfl_valid[2]),
    .rfl_data       (tile_rfl_data[2]),
    .edge_w_tx_valid(edge_w_tx_valid[2]),
    .edge_w_tx_data (edge_w_tx_data[2]),
    .edge_w_rx_valid(edge_e_tx_valid[1]),
    .edge_w_rx_data (edge_e_tx_data[1]),
    .edge_e_tx_valid(edge_e_tx_valid[2]),
    .edge_e_tx_data (edge_e_tx_data[2]),
    .edge_e_rx_valid(edge_w_tx_valid[3]),
    .edge_e_rx_data (edge_w_tx_data[3])
  );

  bgs_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n_partition[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .cfg_tile_index (2'd3),
    .cfg_shift      (cfg_shift),
    .cfg_lambda     (cfg_lambda),
    .ctl_valid      (tile_ctl_valid[3]),
    .ctl_cmd        (tile_ctl_cmd[3]),
    .ctl_row        (tile_ctl_row[3]),
    .ctl_done       (tile_ctl_done[3]),
    .upd_valid      (tile_upd_valid[3]),
    .upd_last       (tile_upd_last[3]),
    .upd_col        (tile_upd_col[3]),
    .upd_z          (tile_upd_z[3]),
    .upd_conf       (tile_upd_conf[3]),
    .upd_u          (tile_upd_u[3]),
    .upd_v          (tile_upd_v[3]),
    .upd_dither     (tile_upd_dither[3]),
    .upd_row        (tile_upd_row[3]),
    .rfl_valid      (tile_rfl_valid[3]),
    .rfl_data       (tile_rfl_data[3]),
    .edge_w_tx_valid(edge_w_tx_valid[3]),
    .edge_w_tx_data (edge_w_tx_data[3]),
    .edge_w_rx_valid(edge_e_tx_valid[2]),
    .edge_w_rx_data (edge_e_tx_data[2]),
    .edge_e_tx_valid(edge_e_tx_valid[3]),
    .edge_e_tx_data (edge_e_tx_data[3]),
    .edge_e_rx_valid(1'b0),
    .edge_e_rx_data ('0)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[11:10] = 2'b00;

endmodule
