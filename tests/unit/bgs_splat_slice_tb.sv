`timescale 1ns/1ps

// Testbench of the splat-and-slice unit alone, checking its update bus against the splat arithmetic
module bgs_splat_slice_tb;
  import bgs_pkg::*;

  // An update leaves upd_* one cycle after its pixel is captured, so a pixel
  // sampled at edge n is seen on the bus in the cycle that ends at edge n + 2.
  localparam int UPDATE_LATENCY = 2;
  localparam int RESET_CYCLES = 16;

  // bench limits
  localparam int MAX_ERRORS = 12;
  localparam int MAX_CYCLES = 1_000_000;

  // run settings
  string test_name = "small";
  int seed = 1;
  real period = 1.0;

  // clock and cycle count; a signal driven now is sampled at edge "cycle"
  logic core_clk = 1'b0;
  int posedges = 0;
  int cycle = 1;

  initial begin
    #(period / 2.0);
    forever begin
      core_clk = 1'b1;
      #(period / 2.0) core_clk = 1'b0;
      #(period / 2.0);
    end
  end

  always @(posedge core_clk) posedges <= posedges + 1;

  // design ports
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  wire  [1:0]   scan_out;
  logic [6:0]   cfg_cell_w = 7'd8;
  logic [6:0]   cfg_cell_h = 7'd8;
  logic [3:0]   cfg_shift = '0;
  logic         ctl_valid = 1'b0;
  logic [2:0]   ctl_cmd = '0;
  logic [4:0]   ctl_row = '0;
  wire          ctl_done;
  logic         spl_valid = 1'b0;
  logic [9:0]   spl_luma = '0;
  logic [9:0]   spl_u = '0;
  logic [9:0]   spl_v = '0;
  logic [7:0]   spl_conf = '0;
  wire          upd_valid;
  wire          upd_last;
  wire  [4:0]   upd_col;
  wire  [2:0]   upd_z;
  wire  [7:0]   upd_conf;
  wire  [9:0]   upd_u;
  wire  [9:0]   upd_v;
  wire  [7:0]   upd_dither;
  wire  [4:0]   upd_row;
  logic [3:0]   rfl_valid = '0;
  logic [111:0] rfl_data = '0;
  logic         slc_in_valid = 1'b0;
  logic [9:0]   slc_in_luma = '0;
  wire          slc_out_valid;
  wire  [19:0]  slc_out_chroma;

  bgs_splat_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_cell_w    (cfg_cell_w),
    .cfg_cell_h    (cfg_cell_h),
    .cfg_shift     (cfg_shift),
    .ctl_valid     (ctl_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_row       (ctl_row),
    .ctl_done      (ctl_done),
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
    .rfl_valid     (rfl_valid),
    .rfl_data      (rfl_data),
    .slc_in_valid  (slc_in_valid),
    .slc_in_luma   (slc_in_luma),
    .slc_out_valid (slc_out_valid),
    .slc_out_chroma(slc_out_chroma)
  );

  // ---------------------------------------------------------------------
  // Verdict

  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  always @(posedge core_clk) begin
    if (posedges > MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog, %s still running after %0d cycles", test_name, MAX_CYCLES);
      $finish;
    end
  end

  // Deterministic generator, so a run repeats from its seed alone
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % unsigned'(limit));
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Splat arithmetic of the specification

  int cell_w = 8;
  int cell_h = 8;
  int shift = 0;

  function automatic int product_shift(int width, int height);
    int bits;
    bits = $clog2(width * height);
    return (bits > 4) ? bits - 4 : 0;
  endfunction

  function automatic int dither_of(int x, int y);
    int index;
    int dither;
    index = (y * cell_w + x) % (1 << shift);
    dither = 0;
    for (int b = 0; b < shift; b++)
      if (index[b]) dither |= 1 << (shift - 1 - b);
    return dither;
  endfunction

  // {last, row, dither, v, u, confidence, z, column} of a pixel
  typedef struct packed {
    logic       last;
    logic [4:0] row;
    logic [7:0] dither;
    logic [9:0] v;
    logic [9:0] u;
    logic [7:0] confidence;
    logic [2:0] z;
    logic [4:0] column;
  } update_t;

  function automatic update_t update_of(int pixel, logic [9:0] luma, logic [9:0] u, logic [9:0] v,
                                        logic [7:0] confidence);
    update_t update;
    int px;
    int py;
    px = pixel % (32 * cell_w);
    py = pixel / (32 * cell_w);
    update.last = (px == 32 * cell_w - 1) && (py % cell_h == cell_h - 1);
    update.row = 5'(py / cell_h);
    update.dither = 8'(dither_of(px % cell_w, py % cell_h));
    update.v = v;
    update.u = u;
    update.confidence = confidence;
    update.z = luma[9:7];
    update.column = 5'(px / cell_w);
    return update;
  endfunction

  // ---------------------------------------------------------------------
  // Update bus monitor

  update_t expected [$];
  int expected_cycle [$];
  int reset_from = 1 << 30;
  int updates_checked = 0;
  int lasts_checked = 0;

  function automatic void check_outputs();
    update_t seen;
    update_t wanted;
    bit due;
    due = expected_cycle.size() > 0 && expected_cycle[0] == cycle;
    if (expected_cycle.size() > 0 && expected_cycle[0] < cycle) fail("the bench lost an expected update");
    if (upd_valid !== due) fail($sformatf("upd_valid is %b, expected %b", upd_valid, due));
    if (due) begin
      wanted = expected.pop_front();
      void'(expected_cycle.pop_front());
      seen = {upd_last, upd_row, upd_dither, upd_v, upd_u, upd_conf, upd_z, upd_col};
      if (upd_valid && seen !== wanted)
        fail({$sformatf("update: column %0d row %0d z %0d dither %0d last %b conf %0d U %0d V %0d", seen.column,
                        seen.row, seen.z, seen.dither, seen.last, seen.confidence, seen.u, seen.v),
              $sformatf(", expected column %0d row %0d z %0d dither %0d last %b conf %0d U %0d V %0d", wanted.column,
                        wanted.row, wanted.z, wanted.dither, wanted.last, wanted.confidence, wanted.u, wanted.v)});
      updates_checked++;
      if (wanted.last) lasts_checked++;
    end
    if (ctl_done !== 1'b0) fail("ctl_done pulses with no refill");
    if (slc_out_valid !== 1'b0) fail("slc_out_valid high with no slice pixel");
  endfunction

  // ---------------------------------------------------------------------
  // Stimulus, driven at the falling edge for the next rising edge

  int reset_request = 0;
  int reset_release_cycle = 0;
  int command_request = 0;
  int command_cycle = 0;
  int commands_driven = 0;
  bit streaming = 1'b0;
  int pixel = 0;
  int pixel_end = 0;
  int idle_percent = 0;
  int stream_from = 0;

  function automatic void junk_payloads();
    logic [31:0] noise;
    noise = rand32();
    ctl_cmd = noise[2:0];
    ctl_row = noise[7:3];
    spl_luma = noise[17:8];
    spl_conf = noise[25:18];
    noise = rand32();
    spl_u = noise[9:0];
    spl_v = noise[19:10];
    slc_in_luma = noise[29:20];
    rfl_data = {4{28'(rand32())}};
    scan_in = 2'(rand32());
  endfunction

  always @(negedge core_clk) begin : cycle_process
    update_t update;
    cycle = posedges + 1;

    if (cycle >= reset_from) begin
      expected.delete();
      expected_cycle.delete();
      streaming = 1'b0;
    end
    if (cycle > RESET_CYCLES + 2) check_outputs();

    ctl_valid = 1'b0;
    spl_valid = 1'b0;
    junk_payloads();

    if (reset_request > 0) begin
      if (core_rst_n) reset_from = cycle + 2;
      core_rst_n = 1'b0;
      reset_request--;
      if (reset_request == 0) reset_release_cycle = cycle + 1;
    end else begin
      core_rst_n = 1'b1;
    end

    if (core_rst_n && command_request != 0) begin
      ctl_valid = 1'b1;
      ctl_cmd = 3'(command_request);
      command_cycle = cycle;
      command_request = 0;
      commands_driven++;
    end

    if (streaming && cycle >= stream_from && !chance(idle_percent)) begin
      spl_valid = 1'b1;
      update = update_of(pixel, spl_luma, spl_u, spl_v, spl_conf);
      expected.push_back(update);
      expected_cycle.push_back(cycle + UPDATE_LATENCY);
      pixel++;
      if (pixel == pixel_end) streaming = 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Sequences

  task automatic wait_cycles(int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic command(int code);
    int driven;
    driven = commands_driven;
    command_request = code;
    wait (commands_driven != driven);
  endtask

  task automatic core_reset(int cycles);
    reset_request = cycles;
    wait (reset_request == 0);
    reset_from = 1 << 30;
  endtask

  // SPLAT, then the first pixels of a frame, which always starts at pixel 0
  task automatic stream(int width, int height, int pixels, int idle);
    cell_w = width;
    cell_h = height;
    shift = product_shift(width, height);
    cfg_cell_w = 7'(width);
    cfg_cell_h = 7'(height);
    cfg_shift = 4'(shift);
    wait_cycles(2);
    command(int'(CMD_SPLAT));
    pixel = 0;
    pixel_end = pixels;
    idle_percent = idle;
    stream_from = command_cycle + 1 + rand_below(4);
    streaming = 1'b1;
    wait (!streaming);
    wait_cycles(UPDATE_LATENCY + 2);
    $display("%0d x %0d cells, product shift %0d: %0d pixels, %0d%% idle cycles", width, height, shift, pixel, idle);
  endtask

  task automatic whole_frame(int width, int height, int idle);
    stream(width, height, 32 * width * 24 * height, idle);
  endtask

  // Cells of more than 2,048 pixels have a product shift of 8, the first at
  // which bit 7 of the dither index counts. One grid row and the first lines
  // of the next are enough to see every index bit and the row's end.
  task automatic test_large();
    stream(64, 33, 32 * 64 * 35, 0);
    stream(33, 64, 32 * 33 * 66, 5);
    stream(64, 64, 32 * 64 * 6, 0);
  endtask

  // Whole frames of small cells, a SPLAT that restarts a frame, and a core
  // reset in mid-stream
  task automatic test_small();
    whole_frame(2, 2, 0);
    whole_frame(3, 5, 20);
    stream(41, 25, 32 * 41 * 26, 10);
    stream(7, 3, 1000 + rand_below(2000), 0);
    whole_frame(7, 3, 0);
    stream(64, 2, 5000, 30);
    fork
      stream(16, 9, 32 * 16 * 9 * 24, 0);
      begin
        wait_cycles(3000 + rand_below(1000));
        core_reset(RESET_CYCLES + rand_below(5));
      end
    join
    wait (cycle >= reset_release_cycle);
    whole_frame(5, 4, 0);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period);

    core_reset(RESET_CYCLES + 2);
    wait (cycle >= reset_release_cycle);
    case (test_name)
      "large": test_large();
      "small": test_small();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    wait_cycles(8);

    $display("%0d updates checked, %0d of them the last of a grid row", updates_checked, lasts_checked);
    if (errors == 0) begin
      $display("%s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in %s", errors, test_name);
    end
    $finish;
  end

endmodule
