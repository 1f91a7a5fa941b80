// Splat-and-slice unit. In the splat pass every pixel becomes one word on the
// update bus, addressed to its nearest vertex. In the slice pass the unit
// keeps two grid rows in eight cache macros, one per corner parity, filled
// from the tiles' refill words, and interpolates every luma pixel from the
// eight corners around it, with a fixed latency of eight cycles from the
// input register to the output register.
module bgs_splat_slice
  import bgs_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic [6:0]   cfg_cell_w,
  input  logic [6:0]   cfg_cell_h,
  input  logic [3:0]   cfg_shift,

  input  logic         ctl_valid,
  input  logic [2:0]   ctl_cmd,
  input  logic [4:0]   ctl_row,
  output logic         ctl_done,

  input  logic         spl_valid,
  input  logic [9:0]   spl_luma,
  input  logic [9:0]   spl_u,
  input  logic [9:0]   spl_v,
  input  logic [7:0]   spl_conf,

  output logic         upd_valid,
  output logic         upd_last,
  output logic [4:0]   upd_col,
  output logic [2:0]   upd_z,
  output logic [7:0]   upd_conf,
  output logic [9:0]   upd_u,
  output logic [9:0]   upd_v,
  output logic [7:0]   upd_dither,
  output logic [4:0]   upd_row,

  input  logic [3:0]   rfl_valid,
  input  logic [111:0] rfl_data,

  input  logic         slc_in_valid,
  input  logic [9:0]   slc_in_luma,
  output logic         slc_out_valid,
  output logic [19:0]  slc_out_chroma
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // reset register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // configuration registers
  logic [6:0] cell_w;
  logic [6:0] cell_h;
  logic [3:0] shift;

  always_ff @(posedge core_clk) begin
    cell_w <= cfg_cell_w;
    cell_h <= cfg_cell_h;
    shift <= cfg_shift;
  end

  // command register
  logic       command_valid;
  logic [2:0] command;
  logic       command_row_odd;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= ctl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    command <= ctl_cmd;
    command_row_odd <= ctl_row[0];
  end

  logic splat_start;
  logic slice_start;
  logic refill_start;

  assign splat_start = command_valid && command == CMD_SPLAT;
  assign slice_start = command_valid && command == CMD_SLICE;
  assign refill_start = command_valid && command == CMD_REFILL;

  // splat
  unit_splat u_splat (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cell_w     (cell_w),
    .cell_h     (cell_h),
    .shift      (shift),
    .start      (splat_start),
    .spl_valid  (spl_valid),
    .spl_luma   (spl_luma[9:7]),
    .spl_u      (spl_u),
    .spl_v      (spl_v),
    .spl_conf   (spl_conf),
    .upd_valid  (upd_valid),
    .upd_last   (upd_last),
    .upd_col    (upd_col),
    .upd_z      (upd_z),
    .upd_conf   (upd_conf),
    .upd_u      (upd_u),
    .upd_v      (upd_v),
    .upd_dither (upd_dither),
    .upd_row    (upd_row)
  );

  // reciprocals of the cell size
  logic [22:0] reciprocal_w;
  logic [22:0] reciprocal_h;

  unit_reciprocal u_reciprocal (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (slice_start),
    .cell_w       (cell_w),
    .cell_h       (cell_h),
    .reciprocal_w (reciprocal_w),
    .reciprocal_h (reciprocal_h)
  );

  // slice position and corner addresses
  logic       read_valid;
  logic [5:0] read_address [4];
  logic [8:0] select_x;
  logic [8:0] select_y;
  logic [8:0] select_z;

  unit_slice_position u_position (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (slice_start),
    .cell_w       (cell_w),
    .cell_h       (cell_h),
    .reciprocal_w (reciprocal_w),
    .reciprocal_h (reciprocal_h),
    .slc_in_valid (slc_in_valid),
    .slc_in_luma  (slc_in_luma),
    .read_valid   (read_valid),
    .read_address (read_address),
    .select_x     (select_x),
    .select_y     (select_y),
    .select_z     (select_z)
  );

  // refill writes
  logic [7:0]  write_enable;
  logic [5:0]  write_address [8];
  logic [27:0] write_data [8];

  unit_refill u_refill (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (refill_start),
    .clear         (slice_start),
    .row_odd       (command_row_odd),
    .rfl_valid     (rfl_valid),
    .rfl_data      (rfl_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .ctl_done      (ctl_done)
  );

  // cache clocks
  logic write_any;
  logic access_any;
  logic address_clk;
  logic data_clk;
  logic capture_clk;

  assign write_any = |write_enable;
  assign access_any = write_any | read_valid;

  clock_gate u_address_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (access_any),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  clock_gate u_data_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (write_any),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // slice cache, macro index {x mod 2, y mod 2, z mod 2}
  logic [27:0] corner [8];

  unit_cache_ram u_cache0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_data     (corner[0])
  );

  unit_cache_ram u_cache1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_data     (corner[1])
  );

  unit_cache_ram u_cache2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[0]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_data     (corner[2])
  );

  unit_cache_ram u_cache3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[1]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_data     (corner[3])
  );

  unit_cache_ram u_cache4 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[2]),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .read_data     (corner[4])
  );

  unit_cache_ram u_cache5 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[3]),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .read_data     (corner[5])
  );

  unit_cache_ram u_cache6 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[2]),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .read_data     (corner[6])
  );

  unit_cache_ram u_cache7 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .address_clk   (address_clk),
    .data_clk      (data_clk),
    .capture_clk   (capture_clk),
    .read_valid    (read_valid),
    .read_address  (read_address[3]),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .read_data     (corner[7])
  );

  // trilinear interpolation and output register
  unit_interpolate u_interpolate (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .select_x       (select_x),
    .select_y       (select_y),
    .select_z       (select_z),
    .corner         (corner),
    .capture_clk    (capture_clk),
    .slc_out_valid  (slc_out_valid),
    .slc_out_chroma (slc_out_chroma)
  );

endmodule
