// Core half of the start and done handshakes, with the configuration shadows.
// Every start request gets an answer, in core reset too: the request is
// accepted when the core is out of reset and the sequencer idle, and the
// accept bit is set two cycles before the acknowledge toggle flips, so the
// fabric always reads a settled accept. Only the fabric reset, seen through
// its own synchronizer, clears the request side, and it leaves the sequencer
// alone.
module bgs_core_sync (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hresetn,
  input  logic        request_toggle,
  input  logic [6:0]  fabric_cell_w,
  input  logic [6:0]  fabric_cell_h,
  input  logic [15:0] fabric_lambda,
  input  logic [3:0]  fabric_iterations,
  input  logic        sequencer_idle,
  input  logic        frame_done,
  output logic        start,
  output logic        accept,
  output logic        acknowledge_toggle,
  output logic        done_toggle,
  output logic [6:0]  cell_w,
  output logic [6:0]  cell_h,
  output logic [15:0] lambda,
  output logic [3:0]  iterations
);

  localparam int CONFIG_W = 34;

  logic                fabric_running;
  logic                receive_rst_n;
  logic                request;
  logic [1:0]          acknowledge_delay;
  logic [CONFIG_W-1:0] config_fabric;
  logic [CONFIG_W-1:0] config_synced;
  logic                shadow_clk;

  // fabric reset indication
  sync_2ff u_fabric_reset (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (hresetn),
    .q    (fabric_running)
  );

  assign receive_rst_n = rst_n & fabric_running;

  // start request
  bgs_toggle_receive u_request (
    .clk        (core_clk),
    .rst_n      (fabric_running),
    .toggle     (request_toggle),
    .event_pulse(request)
  );

  assign start = request & sequencer_idle & rst_n;

  // The core reset leaves the answer alone, so that a request taken in the
  // last cycles before the reset still reaches the fabric as accepted.
  always_ff @(posedge core_clk) begin
    if (!fabric_running) begin
      accept <= 1'b0;
      acknowledge_delay <= 2'b00;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (request) begin
        accept <= sequencer_idle & rst_n;
      end
      acknowledge_delay <= {acknowledge_delay[0], request};
      if (acknowledge_delay[1]) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // frame done
  always_ff @(posedge core_clk) begin
    if (!receive_rst_n) begin
      done_toggle <= 1'b0;
    end else if (frame_done) begin
      done_toggle <= ~done_toggle;
    end
  end

  // Configuration levels. The bus holds them while a start waits, so each
  // bit is synchronized on its own and sampled only on a request.
  assign config_fabric = {fabric_iterations, fabric_lambda, fabric_cell_h, fabric_cell_w};

  for (genvar i = 0; i < CONFIG_W; i++) begin : g_config
    sync_2ff u_sync (
      .clk  (core_clk),
      .rst_n(1'b1),
      .d    (config_fabric[i]),
      .q    (config_synced[i])
    );
  end

  // shadows
  clock_gate u_shadow_gate (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      cell_w <= 7'd8;
      cell_h <= 7'd8;
      lambda <= 16'd1024;
      iterations <= 4'd8;
    end else begin
      {iterations, lambda, cell_h, cell_w} <= config_synced;
    end
  end

endmodule
