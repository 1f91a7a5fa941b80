`timescale 1ns/1ps

`ifndef LANES
`define LANES 1
`endif

// Reset of a gate netlist from an unknown power-up state
module reset_x_tb;

  // minimum reset lengths
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_FABRIC_EDGES = 8;
  localparam int FABRIC_RESET_FABRIC_CYCLES = 4;
  localparam int FABRIC_RESET_CORE_EDGES = 8;

  // The first check waits for the release to pass the reset registers: one
  // in a partition, and at the top the synchronizer, the distribution
  // register and the partition copy, or STATUS.CORE_RESET in the fabric.
  localparam int PARTITION_RESET_CORE_EDGES = 2;
  localparam int TOP_RESET_CORE_EDGES = 5;
  localparam int TOP_RESET_FABRIC_CYCLES = 6;

  localparam int IDLE_CYCLES = 64;
  localparam int EDGE_BITS = 28 * `LANES;

  // clocks
  bit running = 1'b1;
  logic core_clk = 1'b0;
  int core_edges = 0;

  initial begin
    while (running) begin
      #0.5 core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) core_edges++;

`ifdef LEVEL_urchin_bgs
  logic fabric_clk = 1'b0;
  int fabric_edges = 0;

  // The fabric clock is offset so that no edge of it meets a core edge.
  initial begin
    #0.23;
    while (running) begin
      #1.0 fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge fabric_clk) fabric_edges++;
`endif

  // resets asserted from power-up, functional mode
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;

  // the level, its idle inputs and its control outputs
`ifdef LEVEL_bgs_tile
  localparam string LEVEL = "bgs_tile";
  localparam int OUTPUTS = 4;

  wire [1:0] scan_out;
  wire ctl_done;
  wire rfl_valid;
  wire [27:0] rfl_data;
  wire edge_w_tx_valid;
  wire [EDGE_BITS-1:0] edge_w_tx_data;
  wire edge_e_tx_valid;
  wire [EDGE_BITS-1:0] edge_e_tx_data;

  bgs_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .cfg_tile_index (2'd0),
    .cfg_shift      (4'd0),
    .cfg_lambda     (16'd1024),
    .ctl_valid      (1'b0),
    .ctl_cmd        (3'd0),
    .ctl_row        (5'd0),
    .ctl_done       (ctl_done),
    .upd_valid      (1'b0),
    .upd_last       (1'b0),
    .upd_col        (5'd0),
    .upd_z          (3'd0),
    .upd_conf       (8'd0),
    .upd_u          (10'd0),
    .upd_v          (10'd0),
    .upd_dither     (8'd0),
    .upd_row        (5'd0),
    .rfl_valid      (rfl_valid),
    .rfl_data       (rfl_data),
    .edge_w_tx_valid(edge_w_tx_valid),
    .edge_w_tx_data (edge_w_tx_data),
    .edge_w_rx_valid(1'b0),
    .edge_w_rx_data ({EDGE_BITS{1'b0}}),
    .edge_e_tx_valid(edge_e_tx_valid),
    .edge_e_tx_data (edge_e_tx_data),
    .edge_e_rx_valid(1'b0),
    .edge_e_rx_data ({EDGE_BITS{1'b0}})
  );

  wire [OUTPUTS-1:0] control = {edge_e_tx_valid, edge_w_tx_valid, rfl_valid, ctl_done};
  string names [OUTPUTS];

  initial begin
    names[0] = "ctl_done";
    names[1] = "rfl_valid";
    names[2] = "edge_w_tx_valid";
    names[3] = "edge_e_tx_valid";
  end
`endif

`ifdef LEVEL_bgs_splat_slice
  localparam string LEVEL = "bgs_splat_slice";
  localparam int OUTPUTS = 3;

  wire [1:0] scan_out;
  wire ctl_done;
  wire upd_valid;
  wire upd_last;
  wire [4:0] upd_col;
  wire [2:0] upd_z;
  wire [7:0] upd_conf;
  wire [9:0] upd_u;
  wire [9:0] upd_v;
  wire [7:0] upd_dither;
  wire [4:0] upd_row;
  wire slc_out_valid;
  wire [19:0] slc_out_chroma;

  bgs_splat_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .cfg_cell_w    (7'd8),
    .cfg_cell_h    (7'd8),
    .cfg_shift     (4'd0),
    .ctl_valid     (1'b0),
    .ctl_cmd       (3'd0),
    .ctl_row       (5'd0),
    .ctl_done      (ctl_done),
    .spl_valid     (1'b0),
    .spl_luma      (10'd0),
    .spl_u         (10'd0),
    .spl_v         (10'd0),
    .spl_conf      (8'd0),
    .upd_valid     (upd_valid),
    .upd_last      (upd_last),
    .upd_col       (upd_col),
    .upd_z         (upd_z),
    .upd_conf      (upd_conf),
    .upd_u         (upd_u),
    .upd_v         (upd_v),
    .upd_dither    (upd_dither),
    .upd_row       (upd_row),
    .rfl_valid     (4'd0),
    .rfl_data      (112'd0),
    .slc_in_valid  (1'b0),
    .slc_in_luma   (10'd0),
    .slc_out_valid (slc_out_valid),
    .slc_out_chroma(slc_out_chroma)
  );

  wire [OUTPUTS-1:0] control = {slc_out_valid, upd_valid, ctl_done};
  string names [OUTPUTS];

  initial begin
    names[0] = "ctl_done";
    names[1] = "upd_valid";
    names[2] = "slc_out_valid";
  end
`endif

`ifdef LEVEL_urchin_bgs
  localparam string LEVEL = "urchin_bgs";
  localparam int OUTPUTS = 6;

  logic hresetn = 1'b0;

  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire splat_ready;
  wire slice_in_ready;
  wire slice_out_valid;
  wire [19:0] slice_out_chroma;
  wire [11:0] scan_out;

  urchin_bgs dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .hresetn         (hresetn),
    .hsel            (1'b0),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .splat_valid     (1'b0),
    .splat_ready     (splat_ready),
    .splat_luma      (10'd0),
    .splat_u         (10'd0),
    .splat_v         (10'd0),
    .splat_conf      (8'd0),
    .slice_in_valid  (1'b0),
    .slice_in_ready  (slice_in_ready),
    .slice_in_luma   (10'd0),
    .slice_out_valid (slice_out_valid),
    .slice_out_ready (1'b1),
    .slice_out_chroma(slice_out_chroma),
    .scan_en         (scan_en),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  wire [OUTPUTS-1:0] control = {slice_out_valid, slice_in_ready, splat_ready, irq, hresp, hreadyout};
  string names [OUTPUTS];

  initial begin
    names[0] = "hreadyout";
    names[1] = "hresp";
    names[2] = "irq";
    names[3] = "splat_ready";
    names[4] = "slice_in_ready";
    names[5] = "slice_out_valid";
  end
`endif

  // resets
  real core_release = -1.0;
  int core_release_edge;
  int fabric_release_edge;

`ifdef LEVEL_urchin_bgs
  // hresetn is synchronous to the bus clock, so it rises after a fabric edge.
  initial begin
    wait (fabric_edges >= FABRIC_RESET_FABRIC_CYCLES && core_edges >= FABRIC_RESET_CORE_EDGES);
    @(negedge fabric_clk);
    hresetn = 1'b1;
  end

  initial begin
    wait (core_edges >= CORE_RESET_CORE_CYCLES && fabric_edges >= CORE_RESET_FABRIC_EDGES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
    fabric_release_edge = fabric_edges;
    core_release = $realtime;
  end
`else
  initial begin
    wait (core_edges >= CORE_RESET_CORE_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edges;
    core_release = $realtime;
  end
`endif

  // checks
  logic [OUTPUTS-1:0] at_power_up;
  logic [OUTPUTS-1:0] after_reset;
  logic [OUTPUTS-1:0] after_idle;
  real first_unknown [OUTPUTS];

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  initial begin
    int failures;

    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1.0;
    end

    @(posedge core_clk);
    @(negedge core_clk);
    at_power_up = control;

    wait (core_release >= 0.0);
`ifdef LEVEL_urchin_bgs
    wait (hresetn
          && core_edges >= core_release_edge + TOP_RESET_CORE_EDGES
          && fabric_edges >= fabric_release_edge + TOP_RESET_FABRIC_CYCLES);
`else
    wait (core_edges >= core_release_edge + PARTITION_RESET_CORE_EDGES);
`endif
    @(negedge core_clk);
    after_reset = control;
    $display("reset_x %0s: core_rst_n rose at %0.3f ns, first check at %0.3f ns",
             LEVEL, core_release, $realtime);

    for (int cycle = 0; cycle <= IDLE_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
      end
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown(control[i]) && first_unknown[i] < 0.0) begin
          first_unknown[i] = $realtime;
        end
      end
    end
    after_idle = control;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_unknown[i] < 0.0) begin
        $display("%-16s power-up %b, after reset %b, after %0d idle cycles %b, ok",
                 names[i], at_power_up[i], after_reset[i], IDLE_CYCLES, after_idle[i]);
      end else begin
        failures++;
        $display("%-16s power-up %b, after reset %b, after %0d idle cycles %b, unknown at %0.3f ns",
                 names[i], at_power_up[i], after_reset[i], IDLE_CYCLES, after_idle[i],
                 first_unknown[i]);
      end
    end

    // A passing run ends when the clocks stop, so the verdict is the last line.
    if (failures == 0) begin
      $display("PASS reset_x %0s", LEVEL);
      running = 1'b0;
    end else begin
      $display("FAIL reset_x %0s", LEVEL);
      $fatal(1);
    end
  end

endmodule
