`timescale 1ns/1ps

`ifndef URCHIN_TB_MAX_PIXELS
`define URCHIN_TB_MAX_PIXELS (1 << 20)
`endif

// Self-checking top-level testbench of urchin_bgs
module urchin_bgs_tb;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_GEOMETRY = 12'h010;
  localparam logic [11:0] REG_LAMBDA = 12'h014;
  localparam logic [11:0] REG_ITERATIONS = 12'h018;

  // figures of the interface
  localparam int LATENCY = 11;
  localparam int CREDITS = 12;
  localparam int CORE_RESET_CORE_CYCLES = 16;
  localparam int CORE_RESET_FABRIC_EDGES = 8;
  localparam int FABRIC_RESET_FABRIC_CYCLES = 4;
  localparam int FABRIC_RESET_CORE_EDGES = 8;
  localparam int REFILL_MIN_CYCLES = 64;
  localparam int REFILL_MAX_CYCLES = 150;

  // bench limits
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PIXELS = `URCHIN_TB_MAX_PIXELS;
  localparam int MAX_ERRORS = 12;
  localparam int BUS_WAIT_LIMIT = 64;
  localparam int OUT_LOW_CYCLES = 20;
  localparam int SWEEP_OFFSETS = 64;
  localparam int SWEEP_MARGIN = 6;
  localparam logic [63:0] EMPTY_WORD = '1;

  // bus outcomes
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // run settings
  string test_name = "workload";
  string revision = "base";
  string case_name = "";
  int seed = 0;
  real core_period = 1.0;
  real core_drive = 0.2;
  real fabric_period = 2.0;
  real fabric_phase = 0.23;
  real fabric_drive = 0.3;

  // Fabric phases never put a fabric edge on a core edge or drive time
  real fabric_phases [0:7] = '{0.23, 0.41, 0.57, 0.79, 1.13, 1.37, 1.61, 1.83};
  real reset_delay [0:3] = '{0.15, 0.3, 0.6, 0.85};
  logic [11:0] bad_addresses [0:5] = '{12'h01c, 12'h020, 12'h040, 12'h100, 12'h800, 12'hffc};
  logic [31:0] bad_cells [0:5] = '{32'h0801, 32'h0841, 32'h0108, 32'h4108, 32'h0000, 32'h7f7f};

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  int core_posedges = 0;
  int fabric_posedges = 0;
  bit clocks_running = 1'b0;

  initial begin
    wait (clocks_running);
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_running);
    #(fabric_phase);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2.0) fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  always @(posedge core_clk) core_posedges <= core_posedges + 1;
  always @(posedge fabric_clk) fabric_posedges <= fabric_posedges + 1;

  // design ports
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  logic splat_valid = 1'b0;
  logic [9:0] splat_luma = '0;
  logic [9:0] splat_u = '0;
  logic [9:0] splat_v = '0;
  logic [7:0] splat_conf = '0;
  wire splat_ready;
  logic slice_in_valid = 1'b0;
  logic [9:0] slice_in_luma = '0;
  wire slice_in_ready;
  wire slice_out_valid;
  wire [19:0] slice_out_chroma;
  logic slice_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  // The bench stands for the bus interconnect, so hready is the data-phase
  // owner's ready: a second, bench-modelled slave can hold it low.
  logic other_phase = 1'b0;
  logic other_hreadyout = 1'b1;
  assign hready = other_phase ? other_hreadyout : hreadyout;

  urchin_bgs dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .splat_valid     (splat_valid),
    .splat_ready     (splat_ready),
    .splat_luma      (splat_luma),
    .splat_u         (splat_u),
    .splat_v         (splat_v),
    .splat_conf      (splat_conf),
    .slice_in_valid  (slice_in_valid),
    .slice_in_ready  (slice_in_ready),
    .slice_in_luma   (slice_in_luma),
    .slice_out_valid (slice_out_valid),
    .slice_out_ready (slice_out_ready),
    .slice_out_chroma(slice_out_chroma),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------------
  // Verdict

  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (at %0.3f ns, core edge %0d, fabric edge %0d)", message, $realtime,
             core_posedges, fabric_posedges);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void fail_stop(string message);
    fail(message);
    $display("BENCH FAIL: %s cannot go on", test_name);
    $finish;
  endfunction

  task automatic finish_test();
    repeat (4) @(posedge fabric_clk);
    if (errors == 0) begin
      $display("%s done at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in %s", errors, test_name);
    end
    $finish;
  endtask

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
  // Case data

  logic [63:0] cfg_mem [0:MAX_FRAMES-1];
  logic [63:0] splat_mem [0:MAX_PIXELS-1];
  logic [63:0] slice_mem [0:MAX_PIXELS-1];
  logic [63:0] expect_mem [0:MAX_PIXELS-1];
  int frames = 0;
  int case_frames = 0;
  int frame_base [0:MAX_FRAMES-1];
  int total_pixels = 0;

  function automatic int cfg_cell_w(int f);
    return int'(cfg_mem[f][7:0]);
  endfunction

  function automatic int cfg_cell_h(int f);
    return int'(cfg_mem[f][15:8]);
  endfunction

  function automatic int cfg_lambda(int f);
    return int'(cfg_mem[f][31:16]);
  endfunction

  function automatic int cfg_iterations(int f);
    return int'(cfg_mem[f][35:32]);
  endfunction

  function automatic int cfg_pixels(int f);
    return 32 * cfg_cell_w(f) * 24 * cfg_cell_h(f);
  endfunction

  function automatic logic [31:0] geometry_word(int f);
    return {17'd0, cfg_mem[f][14:8], 1'b0, cfg_mem[f][6:0]};
  endfunction

  // Fill the words past the end with a value that no file holds, so
  // short, long and missing files are found.
  function automatic void count_words(string what, int expected, int width, ref logic [63:0] mem [0:MAX_PIXELS-1]);
    int found;
    found = 0;
    while (found < MAX_PIXELS && mem[found] !== EMPTY_WORD) begin
      if ((mem[found] >> width) != 0) begin
        fail($sformatf("%s word %0d (%h) has bits above bit %0d", what, found, mem[found], width - 1));
        return;
      end
      found++;
    end
    if (found != expected) fail($sformatf("%s holds %0d words, the geometry needs %0d", what, found, expected));
  endfunction

  task automatic load_case(string name);
    string folder;
    string expect_file;
    int f;
    folder = {"tests/cases/", name};
    expect_file = {"expect_", revision, ".hex"};
    for (f = 0; f < MAX_FRAMES; f++) cfg_mem[f] = EMPTY_WORD;
    $readmemh({folder, "/cfg.hex"}, cfg_mem);
    frames = 0;
    total_pixels = 0;
    while (frames < MAX_FRAMES && cfg_mem[frames] !== EMPTY_WORD) begin
      if ((cfg_mem[frames] >> 36) != 0) fail($sformatf("%s/cfg.hex word %0d has bits above bit 35", folder, frames));
      if (cfg_cell_w(frames) < 2 || cfg_cell_w(frames) > 64 || cfg_cell_h(frames) < 2 || cfg_cell_h(frames) > 64)
        fail_stop($sformatf("%s frame %0d has an illegal geometry %0d x %0d", folder, frames, cfg_cell_w(frames),
                            cfg_cell_h(frames)));
      frame_base[frames] = total_pixels;
      total_pixels += cfg_pixels(frames);
      frames++;
    end
    if (frames == 0) fail_stop($sformatf("%s/cfg.hex holds no frame", folder));
    if (total_pixels + 1 > MAX_PIXELS) fail_stop($sformatf("%s needs %0d pixels, the bench holds %0d", folder,
                                                         total_pixels, MAX_PIXELS - 1));
    for (int i = 0; i <= total_pixels; i++) begin
      splat_mem[i] = EMPTY_WORD;
      slice_mem[i] = EMPTY_WORD;
      expect_mem[i] = EMPTY_WORD;
    end
    $readmemh({folder, "/splat.hex"}, splat_mem);
    $readmemh({folder, "/slice.hex"}, slice_mem);
    $readmemh({folder, "/", expect_file}, expect_mem);
    count_words({folder, "/splat.hex"}, total_pixels, 38, splat_mem);
    count_words({folder, "/slice.hex"}, total_pixels, 10, slice_mem);
    count_words({folder, "/", expect_file}, total_pixels, 20, expect_mem);
    if (errors != 0) fail_stop($sformatf("case %s could not be read", name));
    case_frames = frames;
    $display("case %s: %0d frames, %0d pixels per pass, %s revision", name, frames, total_pixels, revision);
  endtask

  // ---------------------------------------------------------------------
  // Frames made by the bench

  function automatic int product_shift(int cw, int ch);
    int bits;
    bits = $clog2(cw * ch);
    return (bits > 4) ? bits - 4 : 0;
  endfunction

  function automatic int dither_of(int cx, int cy, int cw, int s);
    int k;
    int d;
    k = (cy * cw + cx) % (1 << s);
    d = 0;
    for (int b = 0; b < s; b++)
      if (k[b]) d |= 1 << (s - 1 - b);
    return d;
  endfunction

  // Every weighted pixel (confidence 1, in the first weighted_lines lines of
  // its cell) sits one code below a step of its dithered product, so every
  // weighted vertex gets a target of exactly steps << s and a wrong dither
  // value moves it. The other levels have no weight, and the slice luma is
  // at most 64, which reads level 0 alone, so every output equals those
  // targets. Iterations are 0 to keep the solution at the target.
  function automatic int add_step_frame(int cw, int ch, int weighted_lines, int steps_u, int steps_v);
    int f;
    int s;
    int d;
    int pixel;
    int target_u;
    int target_v;
    logic [9:0] u;
    logic [9:0] v;
    logic [7:0] confidence;
    f = frames;
    s = product_shift(cw, ch);
    target_u = steps_u << s;
    target_v = steps_v << s;
    if (f >= MAX_FRAMES) fail_stop("no room for a frame made by the bench");
    if (total_pixels + 32 * cw * 24 * ch + 1 > MAX_PIXELS)
      fail_stop($sformatf("a frame of %0d x %0d cells does not fit in the bench's %0d pixels", cw, ch, MAX_PIXELS - 1));
    if (target_u < 64 || target_u > 960 || target_v < 64 || target_v > 960 || target_u + (1 << s) > 1024 ||
        target_v + (1 << s) > 1024)
      fail_stop($sformatf("steps %0d and %0d do not suit a product shift of %0d", steps_u, steps_v, s));
    cfg_mem[f] = {28'd0, 4'd0, 16'd1024, 8'(ch), 8'(cw)};
    frame_base[f] = total_pixels;
    pixel = total_pixels;
    for (int py = 0; py < 24 * ch; py++) begin
      for (int px = 0; px < 32 * cw; px++) begin
        d = dither_of(px % cw, py % ch, cw, s);
        u = 10'(target_u + (1 << s) - 1 - d);
        v = 10'(target_v + (1 << s) - 1 - d);
        confidence = (py % ch < weighted_lines) ? 8'd1 : 8'd0;
        splat_mem[pixel] = {26'd0, confidence, v, u, 10'((7 * px + 13 * py) % 128)};
        slice_mem[pixel] = 64'((px + 3 * py) % 65);
        expect_mem[pixel] = {44'd0, 10'(target_v), 10'(target_u)};
        pixel++;
      end
    end
    splat_mem[pixel] = EMPTY_WORD;
    slice_mem[pixel] = EMPTY_WORD;
    expect_mem[pixel] = EMPTY_WORD;
    total_pixels = pixel;
    frames++;
    $display("frame %0d made by the bench: %0d x %0d cells, product shift %0d, targets V %0d U %0d", f, cw, ch, s,
             target_v, target_u);
    return f;
  endfunction

  // ---------------------------------------------------------------------
  // Frame under test, as the core-side monitor sees it

  int fr_index = 0;
  int fr_base = 0;
  int fr_pixels = 0;
  int fr_cw = 2;
  int fr_ch = 2;
  bit fr_armed = 1'b0;
  bit fr_finished = 1'b0;
  bit fr_abandoned = 1'b0;
  int splat_accepted = 0;
  int slice_accepted = 0;
  int slice_left = 0;
  bit splat_seen = 1'b0;
  bit splat_ready_since_start = 1'b0;
  bit slice_seen = 1'b0;
  bit refill_pending = 1'b0;
  int refill_edge = 0;
  int first_splat_edge = 0;
  int last_splat_edge = 0;
  int first_ready_edge = 0;
  int first_slice_edge = 0;
  int last_slice_edge = 0;
  int latency_min = 0;
  int latency_max = 0;
  int refill_min = 0;
  int refill_max = 0;
  int row_changes = 0;
  int pending_index [$];
  int pending_edge [$];
  bit pair_end_line [0:24*64-1];

  // a waiting task gives up after this core edge
  int deadline = 0;
  bit deadline_passed = 1'b0;

  // core reset as seen at the port
  int core_reset_e0 = 1;
  bit core_checks_on = 1'b0;
  bit core_rules_off = 1'b0;

  // Grid row of the lower corner for a line, from the specification's slice
  // arithmetic: vertices sit at cell centres.
  function automatic int lower_row(int line, int ch);
    int row;
    row = line / ch;
    if (2 * (line % ch) + 1 - ch < 0) row--;
    if (row < 0) row = 0;
    if (row > 22) row = 22;
    return row;
  endfunction

  function automatic void arm_frame(int f);
    int lines;
    fr_index = f;
    fr_base = frame_base[f];
    fr_pixels = cfg_pixels(f);
    fr_cw = cfg_cell_w(f);
    fr_ch = cfg_cell_h(f);
    lines = 24 * fr_ch;
    for (int line = 0; line < lines; line++)
      pair_end_line[line] = (line + 1 < lines) && (lower_row(line, fr_ch) != lower_row(line + 1, fr_ch));
    splat_accepted = 0;
    slice_accepted = 0;
    slice_left = 0;
    splat_seen = 1'b0;
    slice_seen = 1'b0;
    refill_pending = 1'b0;
    first_splat_edge = 0;
    last_splat_edge = 0;
    first_ready_edge = 0;
    first_slice_edge = 0;
    last_slice_edge = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    refill_min = 1 << 30;
    refill_max = 0;
    row_changes = 0;
    pending_index.delete();
    pending_edge.delete();
    fr_finished = 1'b0;
    fr_abandoned = 1'b0;
    fr_armed = 1'b1;
    prepare_drops();
  endfunction

  function automatic void disarm_frame();
    fr_armed = 1'b0;
    pending_index.delete();
    pending_edge.delete();
    refill_pending = 1'b0;
    splat_seen = 1'b0;
    slice_seen = 1'b0;
  endfunction

  function automatic bit pair_end(int pixel);
    int width;
    width = 32 * fr_cw;
    return ((pixel + 1) % width == 0) && pair_end_line[pixel / width];
  endfunction

  // irq as the bench expects it, with a window of free cycles at a change
  bit done_model = 1'b0;
  bit enable_model = 1'b0;
  int irq_free_until = 1;

  function automatic void frame_end_seen();
    fr_finished = 1'b1;
    done_model = 1'b1;
    irq_free_until = fabric_posedges + 10;
  endfunction

  // ---------------------------------------------------------------------
  // Stream drivers, called at the falling edge for the next rising edge

  int splat_stall = 0;
  int splat_pause_at = -1;
  int splat_pause_length = 0;
  int splat_pause_left = 0;
  int splat_burst_edge = 0;
  int slice_stall = 0;
  bit slice_drops = 1'b0;
  int slice_drop_left = 0;
  int drop_at [int];
  int out_stall = 0;
  int out_low_at [$];
  int out_low_left = 0;
  bit junk_streams = 1'b0;

  // Every row-pair end gets one hold of 1 to 3 cycles, before one of the
  // last four pixels of the pair or before the first pixel of the next.
  function automatic void prepare_drops();
    int width;
    int last;
    drop_at.delete();
    slice_drop_left = 0;
    if (!slice_drops) return;
    width = 32 * fr_cw;
    for (int line = 0; line < 24 * fr_ch; line++) begin
      if (pair_end_line[line]) begin
        last = line * width + width - 1;
        drop_at[last - 3 + rand_below(5)] = 1 + rand_below(3);
      end
    end
  endfunction

  function automatic void drive_streams();
    logic [63:0] word;
    bit hold;

    // splat
    hold = 1'b0;
    if (splat_pause_left > 0) begin
      splat_pause_left--;
      hold = 1'b1;
      if (splat_pause_left == 0) splat_burst_edge = core_posedges + 2;
    end else if (splat_pause_at >= 0 && splat_accepted == splat_pause_at) begin
      splat_pause_at = -1;
      splat_pause_left = splat_pause_length - 1;
      hold = 1'b1;
      if (splat_pause_left == 0) splat_burst_edge = core_posedges + 2;
    end else if (splat_stall > 0 && chance(splat_stall)) begin
      hold = 1'b1;
    end
    word = rand32();
    word = {word[31:0], 32'(rand32())};
    if (junk_streams) begin
      splat_valid = word[63];
    end else if (fr_armed && splat_accepted < fr_pixels && !hold) begin
      word = splat_mem[fr_base + splat_accepted];
      splat_valid = 1'b1;
    end else begin
      splat_valid = 1'b0;
    end
    splat_luma = word[9:0];
    splat_u = word[19:10];
    splat_v = word[29:20];
    splat_conf = word[37:30];

    // slice input
    hold = 1'b0;
    if (slice_drop_left > 0) begin
      slice_drop_left--;
      hold = 1'b1;
    end else if (slice_drops && drop_at.exists(slice_accepted)) begin
      slice_drop_left = drop_at[slice_accepted] - 1;
      drop_at.delete(slice_accepted);
      hold = 1'b1;
    end else if (slice_stall > 0 && chance(slice_stall)) begin
      hold = 1'b1;
    end
    word = rand32();
    if (junk_streams) begin
      slice_in_valid = word[31];
    end else if (fr_armed && slice_accepted < fr_pixels && !hold) begin
      word = slice_mem[fr_base + slice_accepted];
      slice_in_valid = 1'b1;
    end else begin
      slice_in_valid = 1'b0;
    end
    slice_in_luma = word[9:0];

    // slice output
    if (junk_streams) begin
      slice_out_ready = chance(50);
    end else if (out_low_left > 0) begin
      out_low_left--;
      slice_out_ready = 1'b0;
    end else if (out_low_at.size() > 0 && slice_accepted >= out_low_at[0]) begin
      void'(out_low_at.pop_front());
      out_low_left = OUT_LOW_CYCLES - 1;
      slice_out_ready = 1'b0;
    end else begin
      slice_out_ready = !(out_stall > 0 && chance(out_stall));
    end

    scan_in = 12'(rand32());
  endfunction

  // ---------------------------------------------------------------------
  // Core-side monitor. It runs at the falling edge, drives the streams for
  // the next rising edge and then reads what that edge will sample. Driving
  // here rather than after the rising edge saves a resume of a process in
  // every cycle.

  always @(negedge core_clk) begin : core_monitor
    int edge_number;
    int outstanding;
    bit expect_valid;
    int pixel;
    logic [19:0] wanted;
    edge_number = core_posedges + 1;

    if (edge_number == core_reset_e0 + 4) begin
      if (fr_armed && !fr_finished) fr_abandoned = 1'b1;
      disarm_frame();
      core_checks_on = 1'b1;
      core_rules_off = 1'b0;
    end
    if (deadline != 0 && edge_number > deadline) deadline_passed = 1'b1;

    drive_streams();

    // Kept over resets and cleared only by the next START, so a frame that
    // a core reset abandons still counts against its START.
    if (splat_ready === 1'b1) splat_ready_since_start = 1'b1;

    if (core_checks_on && !core_rules_off) begin
      outstanding = slice_accepted - slice_left;

      // splat stream
      if (splat_ready) begin
        if (!fr_armed || splat_accepted >= fr_pixels)
          fail($sformatf("splat_ready is high outside a splat pass (%0d of %0d pixels taken, frame %s)", splat_accepted,
                         fr_pixels, fr_armed ? "running" : "not started"));
        splat_seen = 1'b1;
      end else if (fr_armed && splat_seen && splat_accepted < fr_pixels) begin
        fail($sformatf("splat_ready fell after %0d of %0d pixels", splat_accepted, fr_pixels));
        splat_seen = 1'b0;
      end
      if (splat_valid && splat_ready && fr_armed && splat_accepted < fr_pixels) begin
        if (splat_accepted == 0) first_splat_edge = edge_number;
        last_splat_edge = edge_number;
        splat_accepted++;
      end

      // slice input stream
      if (slice_in_ready) begin
        if (!fr_armed || slice_accepted >= fr_pixels)
          fail($sformatf("slice_in_ready is high outside a slice pass (%0d of %0d pixels taken)", slice_accepted,
                         fr_pixels));
        else if (splat_accepted < fr_pixels)
          fail($sformatf("slice_in_ready is high during the splat pass (%0d of %0d pixels)", splat_accepted, fr_pixels));
        else if (refill_pending && edge_number - refill_edge <= REFILL_MIN_CYCLES)
          fail($sformatf("slice_in_ready rose %0d cycles after the last pixel of a row pair (pixel %0d)",
                         edge_number - refill_edge, slice_accepted - 1));
        else if (outstanding >= CREDITS)
          fail($sformatf("slice_in_ready is high with %0d pixels held and no credit", outstanding));
        if (!slice_seen) first_ready_edge = edge_number;
        slice_seen = 1'b1;
        if (refill_pending) begin
          refill_pending = 1'b0;
          if (edge_number - refill_edge < refill_min) refill_min = edge_number - refill_edge;
          if (edge_number - refill_edge > refill_max) refill_max = edge_number - refill_edge;
        end
      end else if (fr_armed && slice_seen && !refill_pending && slice_accepted < fr_pixels && outstanding < CREDITS) begin
        fail($sformatf("slice_in_ready is low with %0d pixels held, between refills (pixel %0d)", outstanding,
                       slice_accepted));
      end
      if (slice_in_valid && slice_in_ready && fr_armed && slice_accepted < fr_pixels) begin
        if (slice_accepted == 0) first_slice_edge = edge_number;
        last_slice_edge = edge_number;
        if (slice_in_luma !== slice_mem[fr_base + slice_accepted][9:0])
          fail("slice_in_luma driven wrong by the bench");
        pending_index.push_back(slice_accepted);
        pending_edge.push_back(edge_number);
        if (pair_end(slice_accepted)) begin
          refill_pending = 1'b1;
          refill_edge = edge_number;
          row_changes++;
        end
        slice_accepted++;
      end
      if (refill_pending && edge_number - refill_edge > 4 * REFILL_MAX_CYCLES)
        fail_stop($sformatf("no refill ended within %0d cycles after pixel %0d", 4 * REFILL_MAX_CYCLES, slice_accepted - 1));

      // slice output stream
      expect_valid = pending_index.size() > 0 && pending_edge[0] + LATENCY <= edge_number;
      if (slice_out_valid !== expect_valid) begin
        if (pending_index.size() == 0)
          fail("slice_out_valid is high with no pixel in flight");
        else if (expect_valid)
          fail($sformatf("slice_out_valid is low, pixel %0d entered at edge %0d and is due since edge %0d",
                         pending_index[0], pending_edge[0], pending_edge[0] + LATENCY));
        else
          fail($sformatf("slice_out_valid is high %0d cycles after pixel %0d entered, before its latency of %0d",
                         edge_number - pending_edge[0], pending_index[0], LATENCY));
      end
      if (slice_out_valid && slice_out_ready && pending_index.size() > 0) begin
        pixel = pending_index.pop_front();
        wanted = expect_mem[fr_base + pixel][19:0];
        if (slice_out_chroma !== wanted)
          fail($sformatf("frame %0d pixel %0d (line %0d, x %0d): chroma V %0d U %0d, expected V %0d U %0d", fr_index,
                         pixel, pixel / (32 * fr_cw), pixel % (32 * fr_cw), slice_out_chroma[19:10],
                         slice_out_chroma[9:0], wanted[19:10], wanted[9:0]));
        if (edge_number - pending_edge[0] < latency_min) latency_min = edge_number - pending_edge[0];
        if (edge_number - pending_edge[0] > latency_max) latency_max = edge_number - pending_edge[0];
        void'(pending_edge.pop_front());
        slice_left++;
        if (slice_left == fr_pixels) frame_end_seen();
      end
      if (slice_accepted - slice_left > CREDITS)
        fail($sformatf("the block holds %0d accepted pixels", slice_accepted - slice_left));
    end
  end

  function automatic void streams_steady();
    splat_stall = 0;
    splat_pause_at = -1;
    slice_stall = 0;
    slice_drops = 1'b0;
    out_stall = 0;
    out_low_at.delete();
    junk_streams = 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // Fabric-side monitor: irq, and the slave's outputs while in reset

  int fabric_reset_f0 = 1;
  bit fabric_checks_on = 1'b0;
  bit hresetn_sampled = 1'b0;

  always @(negedge fabric_clk) begin : fabric_monitor
    int edge_number;
    edge_number = fabric_posedges + 1;
    if (fabric_checks_on) begin
      if (edge_number > irq_free_until && irq !== (done_model & enable_model))
        fail($sformatf("irq is %b, expected %b (IRQ_STATUS.DONE %b, IRQ_ENABLE.DONE %b)", irq, done_model & enable_model,
                       done_model, enable_model));
      if (!hresetn_sampled && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("in bus reset the slave drives hreadyout %b and hresp %b", hreadyout, hresp));
    end
    if (edge_number > fabric_reset_f0) fabric_checks_on = 1'b1;
    hresetn_sampled = hresetn;
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master. A list of transfers runs pipelined: the address phase
  // of one overlaps the data phase of the one before.

  typedef struct {
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_waits;
    int outcome;
    logic [31:0] rdata;
    int waits;
    int address_edge;
    int done_edge;
  } transfer_t;

  transfer_t bus_list [$];
  realtime bus_slot = -1.0;
  int other_wait_left = 0;
  int start_waits_max = 0;

  task automatic bus_align();
    if ($realtime != bus_slot) begin
      @(posedge fabric_clk);
      #(fabric_drive);
      bus_slot = $realtime;
    end
  endtask

  function automatic transfer_t transfer(logic write, logic [11:0] addr, logic [31:0] wdata);
    transfer_t item;
    item.sel = 1'b1;
    item.trans = 2'b10;
    item.write = write;
    item.addr = addr;
    item.size = 3'd2;
    item.wdata = wdata;
    item.other_waits = 0;
    item.outcome = ABORTED;
    item.rdata = '0;
    item.waits = 0;
    item.address_edge = 0;
    item.done_edge = 0;
    return item;
  endfunction

  function automatic void drive_address(transfer_t item);
    hsel = item.sel;
    htrans = item.trans;
    hwrite = item.write;
    haddr = item.addr;
    hsize = item.size;
    hburst = 3'(rand32());
    hprot = 4'(rand32());
  endfunction

  function automatic void drive_idle();
    logic [31:0] noise;
    noise = rand32();
    hsel = noise[0];
    htrans = 2'b00;
    hwrite = noise[1];
    haddr = noise[13:2] & 12'h01c;
    hsize = noise[16:14];
    hburst = noise[19:17];
    hprot = noise[23:20];
  endfunction

  function automatic logic [31:0] read_mask(logic [11:0] addr);
    case (addr)
      REG_STATUS: return 32'h0000_0005;
      REG_IRQ_STATUS: return 32'h0000_0001;
      REG_IRQ_ENABLE: return 32'h0000_0001;
      REG_GEOMETRY: return 32'h0000_7f7f;
      REG_LAMBDA: return 32'h0000_ffff;
      REG_ITERATIONS: return 32'h0000_000f;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit served(transfer_t item);
    return item.sel && item.trans[1] && item.size == 3'd2 && item.addr[1:0] == 2'b00 && item.addr <= REG_ITERATIONS;
  endfunction

  function automatic bit is_start(transfer_t item);
    return served(item) && item.write && item.addr == REG_CTRL && item.wdata[0];
  endfunction

  // A response's wait states, without the first cycle of an ERROR
  function automatic int response_waits(transfer_t item);
    return item.outcome == ERROR ? item.waits - 1 : item.waits;
  endfunction

  function automatic void transfer_done(transfer_t item);
    if (item.outcome == OKAY && !served(item))
      fail($sformatf("%s of 0x%03h with hsize %0d got OKAY, expected ERROR", item.write ? "write" : "read", item.addr,
                     item.size));
    if (item.outcome == ERROR && served(item) && !(item.write && (item.addr == REG_CTRL || item.addr == REG_STATUS)))
      fail($sformatf("%s of register 0x%03h got ERROR", item.write ? "write" : "read", item.addr));
    if (item.outcome == OKAY && !item.write && (item.rdata & ~read_mask(item.addr)) != 0)
      fail($sformatf("read of 0x%03h returned 0x%08h, with bits set outside 0x%08h", item.addr, item.rdata,
                     read_mask(item.addr)));
    if (item.outcome == OKAY && item.write) begin
      if (item.addr == REG_IRQ_ENABLE) begin
        enable_model = item.wdata[0];
        irq_free_until = fabric_posedges + 1;
      end
      if (item.addr == REG_IRQ_STATUS && item.wdata[0]) begin
        done_model = 1'b0;
        irq_free_until = fabric_posedges + 1;
      end
    end
    if (item.outcome == OKAY && is_start(item) && item.waits > start_waits_max)
      start_waits_max = item.waits;
  endfunction

  // The engine is one process, and callers hand it a request: Verilator
  // inlines a timed task at every call, which would repeat the engine and
  // its checks hundreds of times.
  localparam int OP_LIST = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_REG_WRITE = 3;
  localparam int OP_REG_CHECK = 4;
  localparam int OP_REG_READ = 5;

  int bus_requests = 0;
  int bus_completions = 0;
  int bus_op = OP_LIST;
  logic [11:0] bus_op_addr = '0;
  logic [31:0] bus_op_value = '0;
  string bus_op_what = "";
  int bus_op_outcome = OKAY;
  logic [31:0] bus_op_rdata = '0;

  task automatic bus_request(int op, logic [11:0] addr, logic [31:0] value, string what);
    bus_op = op;
    bus_op_addr = addr;
    bus_op_value = value;
    bus_op_what = what;
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  function automatic string outcome_name(int outcome);
    return outcome == OKAY ? "OKAY" : outcome == ERROR ? "ERROR" : "no response";
  endfunction

  initial begin : bus_server
    forever begin
      wait (bus_requests != bus_completions);
      if (bus_op != OP_LIST) begin
        bus_list.delete();
        bus_list.push_back(transfer(bus_op == OP_WRITE || bus_op == OP_REG_WRITE, bus_op_addr, bus_op_value));
      end
      bus_execute();
      bus_op_outcome = bus_list[0].outcome;
      bus_op_rdata = bus_list[0].rdata;
      if (bus_op >= OP_REG_WRITE && bus_op_outcome != OKAY)
        fail($sformatf("%s of 0x%03h: %s %s", bus_op == OP_REG_WRITE ? "write" : "read", bus_op_addr,
                       outcome_name(bus_op_outcome), bus_op_what));
      else if (bus_op == OP_REG_CHECK && bus_op_rdata !== bus_op_value)
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", bus_op_what, bus_op_rdata, bus_op_value));
      bus_completions++;
    end
  end

  task automatic bus_execute();
    int count;
    int next;
    int data;
    int waits;
    bit first_error;
    bit ready_seen;
    bit resp_seen;
    bit reset_seen;
    logic [31:0] rdata_seen;
    count = bus_list.size();
    next = 0;
    data = -1;
    waits = 0;
    first_error = 1'b0;
    bus_align();
    if (next < count) drive_address(bus_list[next]);
    else drive_idle();
    while (next < count || data >= 0) begin
      if (data >= 0 && bus_list[data].write) hwdata = bus_list[data].wdata;
      else hwdata = rand32();
      other_phase = data >= 0 && !bus_list[data].sel;
      other_hreadyout = !(other_phase && other_wait_left > 0);
      if (next < count && bus_list[next].address_edge == 0) begin
        bus_list[next].address_edge = fabric_posedges + 1;
        if (is_start(bus_list[next])) splat_ready_since_start = 1'b0;
      end
      @(negedge fabric_clk);
      ready_seen = hready;
      resp_seen = hresp;
      rdata_seen = hrdata;
      reset_seen = hresetn;
      @(posedge fabric_clk);
      #(fabric_drive);
      bus_slot = $realtime;
      if (!reset_seen) begin
        other_phase = 1'b0;
        drive_idle();
        return;
      end
      if (data >= 0) begin
        if (!bus_list[data].sel) begin
          if (!ready_seen) other_wait_left--;
          else bus_list[data].outcome = OKAY;
        end else if (!bus_list[data].trans[1]) begin
          if (!ready_seen || resp_seen)
            fail($sformatf("an IDLE transfer got hreadyout %b and hresp %b, expected a zero-wait OKAY", ready_seen,
                           resp_seen));
          bus_list[data].outcome = OKAY;
        end else if (!ready_seen) begin
          if (resp_seen) begin
            if (first_error) fail($sformatf("ERROR response to 0x%03h held its first cycle twice", bus_list[data].addr));
            first_error = 1'b1;
          end else if (first_error) begin
            fail($sformatf("ERROR response to 0x%03h lost hresp in its second cycle", bus_list[data].addr));
          end
          waits++;
          if (waits > BUS_WAIT_LIMIT)
            fail_stop($sformatf("%s of 0x%03h had no response after %0d cycles", bus_list[data].write ? "write" : "read",
                                bus_list[data].addr, waits));
        end else begin
          if (resp_seen && !first_error)
            fail($sformatf("ERROR response to 0x%03h lasted one cycle", bus_list[data].addr));
          if (!resp_seen && first_error)
            fail($sformatf("ERROR response to 0x%03h ended with OKAY", bus_list[data].addr));
          bus_list[data].outcome = resp_seen ? ERROR : OKAY;
          bus_list[data].rdata = rdata_seen;
          bus_list[data].waits = waits;
          bus_list[data].done_edge = fabric_posedges;
          transfer_done(bus_list[data]);
        end
      end
      if (ready_seen) begin
        data = (next < count) ? next : -1;
        if (next < count) next++;
        waits = 0;
        first_error = 1'b0;
        if (data >= 0 && !bus_list[data].sel) other_wait_left = bus_list[data].other_waits;
        if (next < count) drive_address(bus_list[next]);
        else drive_idle();
      end
    end
    other_phase = 1'b0;
  endtask

  task automatic bus_run();
    bus_request(OP_LIST, '0, '0, "");
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] value, output int outcome);
    bus_request(OP_WRITE, addr, value, "");
    outcome = bus_op_outcome;
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] value, output int outcome);
    bus_request(OP_READ, addr, '0, "");
    outcome = bus_op_outcome;
    value = bus_op_rdata;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    bus_request(OP_REG_WRITE, addr, value, "");
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    bus_request(OP_REG_CHECK, addr, expected, what);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bus_request(OP_REG_READ, addr, '0, "");
    value = bus_op_rdata;
  endtask

  task automatic bus_idle(int cycles);
    bus_align();
    repeat (cycles) begin
      drive_idle();
      hwdata = rand32();
      @(posedge fabric_clk);
      #(fabric_drive);
      bus_slot = $realtime;
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(core_drive);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  int core_release_fabric_edge = 0;
  int fabric_release_edge = 0;

  // Drop core_rst_n now, which must be away from a rising edge
  function automatic void core_reset_fall();
    core_rst_n = 1'b0;
    core_reset_e0 = core_posedges + 1;
  endfunction

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * reset_delay[rand_below(4)]);
    core_reset_fall();
  endtask

  // Release after at least the given core edges sampled low (from E0) and
  // fabric edges since fabric_at_fall
  task automatic core_reset_release(int core_cycles, int fabric_edges, int fabric_at_fall);
    while (core_posedges - core_reset_e0 + 1 < core_cycles || fabric_posedges - fabric_at_fall < fabric_edges) begin
      @(posedge core_clk);
      #(core_drive);
    end
    core_rst_n = 1'b1;
    core_release_fabric_edge = fabric_posedges;
  endtask

  task automatic core_reset_pulse(int core_cycles, int fabric_edges);
    int fabric_at_fall;
    core_reset_assert();
    fabric_at_fall = fabric_posedges;
    core_reset_release(core_cycles, fabric_edges, fabric_at_fall);
  endtask

  // As above, with a read of STATUS while the reset is held
  task automatic core_reset_observed(int core_cycles, int fabric_edges);
    int fabric_at_fall;
    int effect_fabric;
    logic [31:0] status;
    core_reset_assert();
    fabric_at_fall = fabric_posedges;
    fork
      core_reset_release(core_cycles, fabric_edges, fabric_at_fall);
      begin
        while (core_posedges < core_reset_e0 + 3) @(posedge core_clk);
        #(core_drive);
        effect_fabric = fabric_posedges;
        bus_idle(1);
        while (fabric_posedges < effect_fabric + 3) bus_idle(1);
        reg_read(REG_STATUS, status);
        if (core_rst_n == 1'b0 && !status[2])
          fail($sformatf("STATUS.CORE_RESET reads 0 %0d fabric cycles after the core reset took effect",
                         fabric_posedges - effect_fabric));
      end
    join
    wait_core_reset_clear();
  endtask

  // Poll STATUS after a core reset release until CORE_RESET clears
  task automatic wait_core_reset_clear();
    logic [31:0] status;
    status = 32'h4;
    while (status[2]) begin
      reg_read(REG_STATUS, status);
      if (status[2] && fabric_posedges > core_release_fabric_edge + 7)
        fail_stop($sformatf("STATUS.CORE_RESET still reads 1 %0d fabric cycles after core_rst_n rose",
                            fabric_posedges - core_release_fabric_edge));
    end
    if (status[0]) fail("STATUS.BUSY reads 1 after a core reset");
  endtask

  task automatic fabric_reset_pulse(int fabric_cycles, int core_edges);
    int core_at_fall;
    @(posedge fabric_clk);
    #(fabric_drive);
    hresetn = 1'b0;
    fabric_reset_f0 = fabric_posedges + 1;
    core_at_fall = core_posedges;
    done_model = 1'b0;
    enable_model = 1'b0;
    irq_free_until = fabric_reset_f0;
    do begin
      @(posedge fabric_clk);
      #(fabric_drive);
    end while (fabric_posedges - fabric_reset_f0 + 1 < fabric_cycles || core_posedges - core_at_fall < core_edges);
    hresetn = 1'b1;
    bus_slot = $realtime;
    fabric_release_edge = fabric_posedges;
  endtask

  task automatic both_resets_pulse();
    fork
      core_reset_pulse(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES);
      fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
    join
  endtask

  // Registers at their reset values, the first read in the first bus cycle
  task automatic check_reset_values();
    reg_check(REG_GEOMETRY, 32'h0000_0808, "GEOMETRY after reset");
    reg_check(REG_LAMBDA, 32'd1024, "LAMBDA after reset");
    reg_check(REG_ITERATIONS, 32'd8, "ITERATIONS after reset");
    reg_check(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    reg_check(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    reg_check(REG_CTRL, 32'd0, "CTRL");
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_e0 = 1;
    fabric_reset_f0 = 1;
    clocks_running = 1'b1;
    repeat (CORE_RESET_CORE_CYCLES + 4) @(posedge core_clk);
    while (fabric_posedges < CORE_RESET_FABRIC_EDGES + 2) @(posedge core_clk);
    @(posedge fabric_clk);
    #(fabric_drive);
    hresetn = 1'b1;
    bus_slot = $realtime;
    fabric_release_edge = fabric_posedges;
    reg_check(REG_STATUS, 32'h0000_0004, "STATUS with the core in reset");
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    core_release_fabric_edge = fabric_posedges;
    wait_core_reset_clear();
  endtask

  // ---------------------------------------------------------------------
  // Frames

  int frame_budget = 0;
  int frame_gap [0:MAX_FRAMES-1];

  function automatic int budget_of(int f);
    return 3 * cfg_pixels(f) + (cfg_iterations(f) + 2) * 3000 + 24 * 400 + 4000;
  endfunction

  function automatic int gap_guess(int f);
    return frame_gap[f] > 0 ? frame_gap[f] : 1700 * (cfg_iterations(f) + 1);
  endfunction

  function automatic void set_deadline(int cycles);
    deadline = core_posedges + cycles;
    deadline_passed = 1'b0;
  endfunction

  // Frame steps run in a process of their own, for the same reason as the
  // bus engine. The bodies below are called only by that process.
  localparam int STEP_PROGRAM = 0;
  localparam int STEP_START = 1;
  localparam int STEP_START_OKAY = 2;
  localparam int STEP_WAIT = 3;
  localparam int STEP_CLOSE = 4;
  localparam int STEP_RUN = 5;
  localparam int STEP_MAYBE = 6;
  localparam int STEP_SPLAT_COUNT = 7;
  localparam int STEP_SLICE_COUNT = 8;

  int frame_requests = 0;
  int frame_completions = 0;
  int frame_step = STEP_RUN;
  int frame_step_index = 0;
  bit frame_step_program = 1'b0;
  int frame_step_outcome = OKAY;

  task automatic frame_request(int step, int f, bit reprogram);
    frame_step = step;
    frame_step_index = f;
    frame_step_program = reprogram;
    frame_requests++;
    wait (frame_completions == frame_requests);
  endtask

  task automatic program_frame(int f);
    frame_request(STEP_PROGRAM, f, 1'b1);
  endtask

  task automatic wait_splat(int count);
    frame_request(STEP_SPLAT_COUNT, count, 1'b0);
  endtask

  task automatic wait_slice(int count);
    frame_request(STEP_SLICE_COUNT, count, 1'b0);
  endtask

  // START for frame f; the monitor is armed first, because splat_ready can
  // rise before the response is back.
  task automatic start_frame(input int f, output int outcome);
    frame_request(STEP_START, f, 1'b0);
    outcome = frame_step_outcome;
  endtask

  task automatic start_expect_okay(int f);
    frame_request(STEP_START_OKAY, f, 1'b0);
  endtask

  task automatic wait_frame();
    frame_request(STEP_WAIT, fr_index, 1'b0);
  endtask

  // After the last output BUSY falls and DONE is set; clear it
  task automatic close_frame();
    frame_request(STEP_CLOSE, fr_index, 1'b0);
  endtask

  task automatic run_frame(int f, bit reprogram);
    frame_request(STEP_RUN, f, reprogram);
  endtask

  // A frame that may or may not have started, after a bus reset in its START
  task automatic finish_maybe_started(int f);
    frame_request(STEP_MAYBE, f, 1'b0);
  endtask

  task automatic program_body(int f);
    reg_write(REG_GEOMETRY, geometry_word(f));
    reg_write(REG_LAMBDA, 32'(cfg_lambda(f)));
    reg_write(REG_ITERATIONS, 32'(cfg_iterations(f)));
  endtask

  task automatic start_body(input int f, output int outcome);
    arm_frame(f);
    bus_write(REG_CTRL, 32'd1, outcome);
    if (outcome == ERROR && splat_ready_since_start)
      fail($sformatf("splat_ready rose for a START that got ERROR (splat pixels taken: %0d)", splat_accepted));
    if (outcome != OKAY) disarm_frame();
  endtask

  task automatic start_okay_body(int f);
    int outcome;
    logic [31:0] status;
    frame_budget = budget_of(f);
    start_body(f, outcome);
    if (outcome != OKAY) fail_stop($sformatf("START of frame %0d got %s", f, outcome_name(outcome)));
    reg_read(REG_STATUS, status);
    if (!status[0] && !fr_abandoned) fail("STATUS.BUSY reads 0 in the access after an OKAY START");
  endtask

  task automatic wait_body();
    set_deadline(frame_budget);
    wait (fr_finished || fr_abandoned || deadline_passed);
    deadline = 0;
    if (deadline_passed)
      fail_stop($sformatf("frame %0d did not end in %0d cycles (%0d splat, %0d slice in, %0d out of %0d)", fr_index,
                          frame_budget, splat_accepted, slice_accepted, slice_left, fr_pixels));
    if (fr_finished) frame_gap[fr_index] = first_ready_edge - last_splat_edge;
  endtask

  task automatic close_body();
    bus_align();
    while (fabric_posedges <= irq_free_until) bus_idle(1);
    reg_check(REG_STATUS, 32'h0, "STATUS after a frame");
    reg_check(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a frame");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_check(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a write of 0");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of 1");
  endtask

  initial begin : frame_server
    forever begin
      wait (frame_requests != frame_completions);
      case (frame_step)
        STEP_PROGRAM: program_body(frame_step_index);
        STEP_START: start_body(frame_step_index, frame_step_outcome);
        STEP_START_OKAY: start_okay_body(frame_step_index);
        STEP_WAIT: wait_body();
        STEP_CLOSE: close_body();
        STEP_SPLAT_COUNT: begin
          set_deadline(frame_budget);
          wait (splat_accepted >= frame_step_index || fr_abandoned || deadline_passed);
          deadline = 0;
          if (deadline_passed)
            fail_stop($sformatf("splat pass stuck at %0d of %0d pixels", splat_accepted, fr_pixels));
        end
        STEP_SLICE_COUNT: begin
          set_deadline(frame_budget);
          wait (slice_accepted >= frame_step_index || fr_abandoned || deadline_passed);
          deadline = 0;
          if (deadline_passed)
            fail_stop($sformatf("slice pass stuck at %0d of %0d pixels", slice_accepted, fr_pixels));
        end
        STEP_MAYBE: begin
          frame_budget = budget_of(frame_step_index);
          set_deadline(400);
          wait (splat_seen || deadline_passed);
          deadline = 0;
          if (!splat_seen) begin
            disarm_frame();
          end else begin
            wait_body();
            if (fr_abandoned) fail_stop($sformatf("frame %0d was abandoned", frame_step_index));
            close_body();
          end
        end
        default: begin
          if (frame_step_program) program_body(frame_step_index);
          start_okay_body(frame_step_index);
          wait_body();
          if (fr_abandoned) fail_stop($sformatf("frame %0d was abandoned", frame_step_index));
          close_body();
        end
      endcase
      frame_completions++;
    end
  end

  task automatic expect_idle(string where);
    logic [31:0] status;
    bus_idle(4);
    reg_read(REG_STATUS, status);
    if (status[0]) fail($sformatf("STATUS.BUSY reads 1 %s", where));
  endtask

  task automatic print_frame(int f);
    $display("frame %0d: %0d x %0d cells, %0d iterations, splat edges %0d..%0d, slice %0d..%0d, gap %0d, latency %0d..%0d, refill %0d..%0d",
             f, fr_cw, fr_ch, cfg_iterations(f), first_splat_edge, last_splat_edge, first_slice_edge, last_slice_edge,
             first_ready_edge - last_splat_edge, latency_min, latency_max, refill_min, refill_max);
  endtask

  task automatic check_frame_shape(int f);
    if (row_changes != 22) fail($sformatf("frame %0d had %0d row-pair changes, expected 22", f, row_changes));
  endtask

  // ---------------------------------------------------------------------
  // Data tests

  task automatic test_workload();
    streams_steady();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int f = 0; f < frames; f++) begin
      run_frame(f, 1'b1);
      print_frame(f);
      check_frame_shape(f);
      if (last_splat_edge - first_splat_edge + 1 != fr_pixels)
        fail($sformatf("frame %0d splat took %0d cycles for %0d pixels", f, last_splat_edge - first_splat_edge + 1,
                       fr_pixels));
      if (latency_min != LATENCY || latency_max != LATENCY)
        fail($sformatf("frame %0d slice latency %0d to %0d, expected %0d", f, latency_min, latency_max, LATENCY));
      if (refill_max > REFILL_MAX_CYCLES) fail($sformatf("frame %0d refill took %0d cycles", f, refill_max));
      if (f == 0) begin
        $display("FIGURE splat_pixels %0d", fr_pixels);
        $display("FIGURE splat_cycles %0d", last_splat_edge - first_splat_edge + 1);
        $display("FIGURE slice_pixels %0d", fr_pixels);
        $display("FIGURE slice_cycles %0d", last_slice_edge - first_slice_edge + 1);
        $display("FIGURE grid_rows 24");
        $display("FIGURE slice_latency_cycles %0d", latency_max);
        $display("FIGURE refill_cycles %0d", refill_max);
      end
    end
    if (frames < 2 || cfg_iterations(0) == cfg_iterations(1) || cfg_mem[0][15:0] != cfg_mem[1][15:0])
      fail("the workload case needs two frames of one geometry and different iteration counts");
    else
      $display("FIGURE iteration_cycles %0.1f", real'(frame_gap[0] - frame_gap[1]) /
               real'(cfg_iterations(0) - cfg_iterations(1)));
  endtask

  // Reset defaults and nothing but START
  task automatic test_defaults();
    streams_steady();
    if (geometry_word(0) != 32'h0808 || cfg_lambda(0) != 1024 || cfg_iterations(0) != 8)
      fail_stop("the defaults case is not at the reset values of the registers");
    reg_check(REG_GEOMETRY, 32'h0000_0808, "GEOMETRY after reset");
    reg_check(REG_LAMBDA, 32'd1024, "LAMBDA after reset");
    reg_check(REG_ITERATIONS, 32'd8, "ITERATIONS after reset");
    run_frame(0, 1'b0);
    print_frame(0);
    check_frame_shape(0);
  endtask

  // Frames of a case, the odd ones with stalls on all three streams
  task automatic test_frames(int stall_percent);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int f = 0; f < case_frames; f++) begin
      streams_steady();
      if (f % 2 == 1) begin
        splat_stall = stall_percent;
        slice_stall = stall_percent;
        out_stall = stall_percent;
      end
      run_frame(f, 1'b1);
      print_frame(f);
      check_frame_shape(f);
    end
  endtask

  // Cells of 41 x 25 pixels, the smallest with a product shift of 7, where
  // bit 6 of the dither index first counts. Outputs come only after the
  // whole splat pass, so the first two slice lines are judged and a core
  // reset then abandons the frame to keep the run short.
  task automatic test_large_cells(int f);
    int judged;
    int fabric_at_fall;
    streams_steady();
    program_frame(f);
    start_expect_okay(f);
    judged = 2 * 32 * cfg_cell_w(f);
    wait_slice(judged);
    for (int i = 0; i < 4 * LATENCY && slice_left < judged; i++) core_wait(1);
    if (slice_left < judged) fail($sformatf("%0d of the first %0d slice outputs came out", slice_left, judged));
    core_reset_assert();
    fabric_at_fall = fabric_posedges;
    while (core_posedges < core_reset_e0 + 4) core_wait(1);
    if (!fr_abandoned) fail("a core reset in the slice pass did not end the frame");
    core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
    wait_core_reset_clear();
    $display("frame %0d: %0d x %0d cells, splat edges %0d..%0d, %0d slice outputs judged, then abandoned", f, fr_cw,
             fr_ch, first_splat_edge, last_splat_edge, judged);
  endtask

  // Output held off for 20 cycles at chosen places, then random stalls
  task automatic test_credits();
    int width;
    int boundary;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int f = 0; f < frames; f++) begin
      streams_steady();
      arm_frame(f);
      disarm_frame();
      width = 32 * cfg_cell_w(f);
      boundary = 0;
      while (!pair_end_line[boundary]) boundary++;
      boundary = (boundary + 1) * width - 1;
      out_low_at = '{1, 40, boundary - 6, boundary + 1, boundary + 1 + width / 2, cfg_pixels(f) / 2,
                     cfg_pixels(f) - 12, cfg_pixels(f) - 1};
      out_low_at.sort();
      run_frame(f, 1'b1);
      print_frame(f);
      check_frame_shape(f);
      streams_steady();
      out_stall = 50;
      slice_stall = 20;
      run_frame(f, 1'b0);
      print_frame(f);
      if (f == 0) begin
        streams_steady();
        out_stall = 85;
        run_frame(f, 1'b0);
        print_frame(f);
      end
    end
  endtask

  // slice_in_valid dropped for 1 to 3 cycles near every row-pair end
  task automatic test_refill();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int f = 0; f < frames; f++) begin
      streams_steady();
      slice_drops = 1'b1;
      run_frame(f, 1'b1);
      print_frame(f);
      check_frame_shape(f);
      if (f == 0) begin
        streams_steady();
        slice_drops = 1'b1;
        out_stall = 30;
        run_frame(f, 1'b0);
        print_frame(f);
      end
    end
  endtask

  // Each frame's registers are written while the frame before runs
  task automatic test_geometry();
    int outcome;
    reg_write(REG_IRQ_ENABLE, 32'h1);
    program_frame(0);
    for (int f = 0; f < frames; f++) begin
      streams_steady();
      if (f % 3 == 2) begin
        splat_stall = 10;
        out_stall = 10;
      end
      start_expect_okay(f);
      if (f + 1 < frames) program_frame(f + 1);
      bus_write(REG_CTRL, 32'd1, outcome);
      if (outcome != ERROR) fail($sformatf("START while frame %0d runs got %s", f, outcome_name(outcome)));
      wait_frame();
      if (fr_abandoned) fail_stop($sformatf("frame %0d was abandoned", f));
      close_frame();
      print_frame(f);
      check_frame_shape(f);
    end
  endtask

  // ---------------------------------------------------------------------
  // Bus protocol, registers and START errors

  task automatic test_bus();
    int outcome;
    logic [31:0] value;
    int f;
    int g;
    int fabric_at_fall;
    transfer_t item;

    // Back-to-back accesses from the first cycle after a bus reset
    fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
    bus_list.delete();
    bus_list.push_back(transfer(1'b1, REG_GEOMETRY, 32'h0000_1203));
    bus_list.push_back(transfer(1'b0, REG_GEOMETRY, '0));
    bus_list.push_back(transfer(1'b1, REG_LAMBDA, 32'h0000_5a5a));
    bus_list.push_back(transfer(1'b0, REG_LAMBDA, '0));
    bus_list.push_back(transfer(1'b0, REG_ITERATIONS, '0));
    bus_list.push_back(transfer(1'b0, REG_IRQ_ENABLE, '0));
    bus_run();
    if (bus_list[0].address_edge != fabric_release_edge + 1) fail("the bench missed the first bus cycle after reset");
    if (bus_list[0].outcome != OKAY || bus_list[2].outcome != OKAY) fail("writes right after a bus reset were refused");
    if (bus_list[1].outcome != OKAY || bus_list[1].rdata != 32'h0000_1203)
      fail($sformatf("GEOMETRY read right after its write: 0x%08h", bus_list[1].rdata));
    if (bus_list[3].outcome != OKAY || bus_list[3].rdata != 32'h0000_5a5a)
      fail($sformatf("LAMBDA read right after its write: 0x%08h", bus_list[3].rdata));
    if (bus_list[4].rdata != 32'd8) fail($sformatf("ITERATIONS after reset: 0x%08h", bus_list[4].rdata));
    if (bus_list[5].rdata != 32'd0) fail($sformatf("IRQ_ENABLE after reset: 0x%08h", bus_list[5].rdata));

    // Reset values, again from the first cycle
    fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
    check_reset_values();
    reg_check(REG_STATUS, 32'h0, "STATUS after reset");

    // Unlisted bits read as 0 and ignore writes
    reg_write(REG_GEOMETRY, 32'hffff_ffff);
    reg_check(REG_GEOMETRY, 32'h0000_7f7f, "GEOMETRY after all ones");
    reg_write(REG_LAMBDA, 32'hffff_ffff);
    reg_check(REG_LAMBDA, 32'h0000_ffff, "LAMBDA after all ones");
    reg_write(REG_ITERATIONS, 32'hffff_fff5);
    reg_check(REG_ITERATIONS, 32'h0000_0005, "ITERATIONS after 0xfffffff5");
    reg_write(REG_IRQ_ENABLE, 32'hffff_fffe);
    reg_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after 0xfffffffe");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    reg_check(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after 1");
    reg_write(REG_GEOMETRY, 32'h0000_2a15);
    reg_check(REG_GEOMETRY, 32'h0000_2a15, "GEOMETRY");
    reg_write(REG_LAMBDA, 32'h0000_8001);
    reg_check(REG_LAMBDA, 32'h0000_8001, "LAMBDA");

    // Refused accesses get ERROR and have no effect
    foreach (bad_addresses[i]) begin
      bus_write(bad_addresses[i], 32'h0000_0303, outcome);
      if (outcome != ERROR) fail($sformatf("write to 0x%03h got %s", bad_addresses[i], outcome_name(outcome)));
      bus_read(bad_addresses[i], value, outcome);
      if (outcome != ERROR) fail($sformatf("read of 0x%03h got %s", bad_addresses[i], outcome_name(outcome)));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_list.delete();
      item = transfer(1'b1, REG_GEOMETRY, 32'h0000_0404);
      item.size = 3'(size);
      bus_list.push_back(item);
      item = transfer(1'b0, REG_LAMBDA, '0);
      item.size = 3'(size);
      bus_list.push_back(item);
      bus_run();
      if (bus_list[0].outcome != ERROR || bus_list[1].outcome != ERROR)
        fail($sformatf("accesses with hsize %0d got %s and %s", size, outcome_name(bus_list[0].outcome),
                       outcome_name(bus_list[1].outcome)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_write(REG_GEOMETRY + 12'(offset), 32'h0000_0404, outcome);
      if (outcome != ERROR) fail($sformatf("write to 0x%03h got %s", REG_GEOMETRY + 12'(offset), outcome_name(outcome)));
      bus_read(REG_LAMBDA + 12'(offset), value, outcome);
      if (outcome != ERROR) fail($sformatf("read of 0x%03h got %s", REG_LAMBDA + 12'(offset), outcome_name(outcome)));
    end
    reg_check(REG_GEOMETRY, 32'h0000_2a15, "GEOMETRY after refused writes");
    reg_check(REG_LAMBDA, 32'h0000_8001, "LAMBDA after refused writes");

    // Transfers that are not for this slave, or are IDLE or BUSY
    bus_list.delete();
    item = transfer(1'b1, REG_GEOMETRY, 32'h0000_0606);
    item.sel = 1'b0;
    bus_list.push_back(item);
    item = transfer(1'b1, REG_GEOMETRY, 32'h0000_0707);
    item.trans = 2'b00;
    bus_list.push_back(item);
    item = transfer(1'b1, REG_LAMBDA, 32'h0000_0808);
    item.trans = 2'b01;
    bus_list.push_back(item);
    bus_list.push_back(transfer(1'b0, REG_GEOMETRY, '0));
    bus_run();
    if (bus_list[3].rdata != 32'h0000_2a15)
      fail($sformatf("GEOMETRY changed by a transfer that was not for it: 0x%08h", bus_list[3].rdata));
    reg_check(REG_LAMBDA, 32'h0000_8001, "LAMBDA after a BUSY transfer");

    // Another slave holds hready low while this slave's address phase waits
    bus_list.delete();
    item = transfer(1'b0, REG_GEOMETRY, '0);
    item.sel = 1'b0;
    item.other_waits = 3;
    bus_list.push_back(item);
    bus_list.push_back(transfer(1'b1, REG_GEOMETRY, 32'h0000_0b09));
    item = transfer(1'b1, REG_LAMBDA, 32'h0000_1111);
    item.sel = 1'b0;
    item.other_waits = 2;
    bus_list.push_back(item);
    bus_list.push_back(transfer(1'b0, REG_GEOMETRY, '0));
    bus_list.push_back(transfer(1'b1, REG_IRQ_STATUS, 32'h1));
    bus_list.push_back(transfer(1'b0, REG_LAMBDA, '0));
    bus_run();
    if (bus_list[3].rdata != 32'h0000_0b09)
      fail($sformatf("GEOMETRY after a write behind a waited slave: 0x%08h", bus_list[3].rdata));
    if (bus_list[5].rdata != 32'h0000_8001)
      fail($sformatf("LAMBDA changed by another slave's write: 0x%08h", bus_list[5].rdata));

    // A write to STATUS and a write of 0 to START have no effect
    bus_write(REG_STATUS, 32'hffff_ffff, outcome);
    reg_check(REG_STATUS, 32'h0, "STATUS after a write");
    program_frame(0);
    arm_frame(0);
    bus_write(REG_CTRL, 32'd0, outcome);
    if (outcome != OKAY) fail($sformatf("a write of 0 to START got %s", outcome_name(outcome)));
    core_wait(100);
    if (splat_seen) fail("a write of 0 to START started a frame");
    disarm_frame();
    expect_idle("after a write of 0 to START");

    // Illegal geometry
    foreach (bad_cells[i]) begin
      reg_write(REG_GEOMETRY, bad_cells[i]);
      start_frame(0, outcome);
      if (outcome != ERROR) fail($sformatf("START with GEOMETRY 0x%04h got %s", bad_cells[i], outcome_name(outcome)));
      core_wait(60);
      expect_idle($sformatf("after START with GEOMETRY 0x%04h", bad_cells[i]));
    end

    // START while a frame runs; writes during a frame apply to the next
    streams_steady();
    f = 0;
    g = (f + 1) % frames;
    program_frame(f);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    start_expect_okay(f);
    bus_write(REG_CTRL, 32'd1, outcome);
    if (outcome != ERROR) fail($sformatf("START while a frame runs got %s", outcome_name(outcome)));
    reg_write(REG_GEOMETRY, 32'h0000_0505);
    reg_write(REG_LAMBDA, 32'h0000_1234);
    reg_write(REG_ITERATIONS, 32'h0000_0003);
    wait_splat(fr_pixels / 2);
    bus_list.delete();
    bus_list.push_back(transfer(1'b1, REG_CTRL, 32'd1));
    bus_list.push_back(transfer(1'b0, REG_STATUS, '0));
    bus_run();
    if (bus_list[0].outcome != ERROR) fail("START during the splat pass got OKAY");
    if (bus_list[0].waits > start_waits_max + 2)
      fail($sformatf("START during a frame waited %0d cycles for its ERROR, an OKAY START %0d", bus_list[0].waits,
                     start_waits_max));
    if (bus_list[1].rdata != 32'h1) fail($sformatf("STATUS during a frame: 0x%08h", bus_list[1].rdata));
    program_frame(g);
    wait_slice(fr_pixels / 3);
    bus_write(REG_CTRL, 32'd1, outcome);
    if (outcome != ERROR) fail("START during the slice pass got OKAY");
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS during a frame");
    wait_frame();
    close_frame();
    print_frame(f);
    check_frame_shape(f);

    // The next frame runs with the registers written during the last one;
    // irq follows IRQ_ENABLE as a level
    f = g;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    start_expect_okay(f);
    wait_frame();
    bus_align();
    while (fabric_posedges <= irq_free_until) bus_idle(1);
    reg_check(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    bus_idle(3);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    bus_idle(3);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    close_frame();
    print_frame(f);

    // START while the core is in reset
    core_reset_assert();
    fabric_at_fall = fabric_posedges;
    while (core_posedges < core_reset_e0 + 3) core_wait(1);
    bus_idle(4);
    reg_check(REG_STATUS, 32'h4, "STATUS in core reset");
    start_frame(f, outcome);
    if (outcome != ERROR) fail($sformatf("START while STATUS.CORE_RESET is 1 got %s", outcome_name(outcome)));
    reg_check(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE in core reset");
    core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
    wait_core_reset_clear();
    core_wait(40);
    reg_check(REG_GEOMETRY, geometry_word(f), "GEOMETRY after a core reset");

    // A bus reset while START waits resets the master too: no response
    for (int delay = 0; delay < start_waits_max; delay += 2) begin
      f = (f + 1) % frames;
      program_frame(f);
      arm_frame(f);
      bus_align();
      fork
        bus_write(REG_CTRL, 32'd1, outcome);
        begin
          repeat (delay) @(posedge fabric_clk);
          fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
        end
      join
      if (outcome != ABORTED && bus_list[0].done_edge >= fabric_reset_f0)
        fail($sformatf("START answered %s although the bus reset came first", outcome_name(outcome)));
      reg_check(REG_GEOMETRY, 32'h0000_0808, "GEOMETRY in the first cycle after a bus reset");
      $display("bus reset %0d cycles into START: %s", delay + 1, outcome_name(outcome));
      finish_maybe_started(f);
      if (!fr_armed) begin
        program_frame(f);
        run_frame(f, 1'b0);
      end
      print_frame(f);
    end
  endtask

  // ---------------------------------------------------------------------
  // Reset tests

  // Traffic with no frame to judge: random register accesses, START among
  // them when a core reset follows, and junk on the streams
  task automatic random_traffic(int accesses, bit with_start);
    int outcome;
    logic [31:0] value;
    logic [11:0] addr;
    core_rules_off = with_start;
    junk_streams = 1'b1;
    for (int i = 0; i < accesses; i++) begin
      addr = 12'(rand_below(9) * 4);
      if (addr == REG_CTRL && !with_start) addr = REG_LAMBDA;
      if (chance(60)) bus_write(addr, rand32() & 32'h0000_4f4f, outcome);
      else bus_read(addr, value, outcome);
      if (chance(30)) bus_idle(rand_below(5));
    end
    junk_streams = 1'b0;
  endtask

  // A core reset in a phase of a frame, junk on the streams until it is
  // released, a START soon after, and a whole frame. Registers keep their
  // values over a core reset.
  task automatic core_reset_in_frame(int f, string phase);
    int outcome;
    int fabric_at_fall;
    streams_steady();
    program_frame(f);
    start_expect_okay(f);
    if (phase == "splat") wait_splat(fr_pixels / 3);
    if (phase == "iterate") begin
      wait_splat(fr_pixels);
      core_wait(gap_guess(f) / 2);
    end
    if (phase == "slice") wait_slice(fr_pixels / 2);
    core_reset_assert();
    fabric_at_fall = fabric_posedges;
    while (core_posedges < core_reset_e0 + 4) core_wait(1);
    if (!fr_abandoned) fail($sformatf("a core reset in the %s phase did not end the frame", phase));
    if (phase == "iterate" && first_ready_edge != 0) fail("the reset meant for the iterations came in the slice pass");
    junk_streams = 1'b1;
    core_reset_release(CORE_RESET_CORE_CYCLES + 4, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
    core_wait(2);
    junk_streams = 1'b0;
    start_frame(f, outcome);
    $display("core reset in the %s phase: START right after the release got %s", phase, outcome_name(outcome));
    if (outcome == OKAY) begin
      wait_frame();
      if (fr_abandoned) fail_stop("frame abandoned");
      close_frame();
    end else begin
      wait_core_reset_clear();
      run_frame(f, 1'b0);
    end
    reg_check(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE over a core reset");
    print_frame(f);
  endtask

  // A bus reset in a phase of a frame: the frame runs on and ends well
  task automatic fabric_reset_in_frame(int f, string phase);
    streams_steady();
    program_frame(f);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    start_expect_okay(f);
    if (phase == "splat") wait_splat(fr_pixels / 3);
    if (phase == "iterate") begin
      wait_splat(fr_pixels);
      core_wait(gap_guess(f) / 2);
    end
    if (phase == "slice") wait_slice(fr_pixels / 2);
    fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
    check_reset_values();
    reg_check(REG_STATUS, 32'h1, "STATUS after a bus reset in a frame");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    wait_frame();
    if (fr_abandoned) fail_stop("frame abandoned by a bus reset");
    close_frame();
    print_frame(f);
  endtask

  // STARTs against a core reset, one per reset offset, for judging a sweep
  int swept_offset [$];
  int swept_outcome [$];
  int swept_waits [$];
  int swept_taken [$];
  int swept_first [$];
  int swept_earliest [$];

  // The request toggle flips once the slave has seen the START's data, at
  // the end of the first data-phase cycle, and passes four core flops
  // (Urchin-BGS specification, Clocks and resets). The core therefore
  // samples it at data_core + 4 at the earliest, data_core being the first
  // core edge after that fabric edge, and OKAY needs E0 >= data_core + 2.
  function automatic void record_start(int offset, transfer_t item, int address_core, int data_core);
    swept_offset.push_back(offset);
    swept_outcome.push_back(item.outcome);
    swept_waits.push_back(response_waits(item));
    swept_taken.push_back(splat_accepted);
    swept_first.push_back(splat_accepted > 0 ? first_splat_edge - address_core : -1);
    swept_earliest.push_back(data_core + 2 - address_core);
  endfunction

  // Every START of a sweep has the same timing against both clocks, so the
  // core samples each request at the same edge after the address phase.
  // The outcome then turns from ERROR to OKAY once as the reset moves later,
  // every response comes after the same wait, and an OKAY frame takes one
  // splat pixel per cycle from the edge at which the last START's frame
  // took its first, up to E0 + 3. ERROR with a frame is judged per START.
  function automatic void judge_start_sweep(string sweep);
    int last;
    int ready_cycle;
    int waits;
    int expected;
    int okay_from;
    string early;
    string turned;
    string waited;
    string pixels;
    last = swept_outcome.size() - 1;
    if (last < 0 || swept_outcome[last] != OKAY || swept_first[last] < 0) begin
      fail($sformatf("%s: the last START did not get OKAY and run its frame", sweep));
    end else begin
      ready_cycle = swept_first[last];
      waits = swept_waits[last];
      okay_from = -1;
      early = "";
      turned = "";
      waited = "";
      pixels = "";
      for (int i = 0; i <= last; i++) begin
        if (swept_waits[i] != waits) waited = {waited, $sformatf(" %0d (%0d)", swept_offset[i], swept_waits[i])};
        if (swept_outcome[i] == OKAY && swept_offset[i] < swept_earliest[i])
          early = {early, $sformatf(" %0d", swept_offset[i])};
        if (swept_outcome[i] == ERROR && okay_from >= 0) turned = {turned, $sformatf(" %0d", swept_offset[i])};
        if (swept_outcome[i] == OKAY) begin
          if (okay_from < 0) okay_from = swept_offset[i];
          expected = swept_offset[i] + 3 - ready_cycle + 1;
          if (expected < 0) expected = 0;
          if (swept_taken[i] != expected || (expected > 0 && swept_first[i] != ready_cycle))
            pixels = {pixels, $sformatf(" %0d (%0d from cycle %0d, expected %0d)", swept_offset[i], swept_taken[i],
                                        swept_first[i], expected)};
        end
      end
      if (waited != "")
        fail($sformatf("%s: START waited other than the last START's %0d cycles, with the reset at cycle (waits)%s",
                       sweep, waits, waited));
      if (early != "")
        fail($sformatf("%s: START got OKAY with the reset at cycles%s, before the core can sample it", sweep, early));
      if (turned != "")
        fail($sformatf("%s: START got ERROR with the reset at cycles%s, later than one that got OKAY", sweep, turned));
      if (pixels != "")
        fail($sformatf("%s: OKAY frames took splat pixels other than from cycle %0d on, with the reset at cycle%s",
                       sweep, ready_cycle, pixels));
      $display("%s: %0d STARTs, OKAY from reset cycle %0d, splat_ready from cycle %0d, wait states %0d", sweep,
               last + 1, okay_from, ready_cycle, waits);
    end
    swept_offset.delete();
    swept_outcome.delete();
    swept_waits.delete();
    swept_taken.delete();
    swept_first.delete();
    swept_earliest.delete();
  endfunction

  // START, and a minimum-length reset whose first sampled edge comes a given
  // number of core cycles after the START's address phase. Kind 0 is the
  // core reset, 1 the bus reset, 2 both.
  task automatic handshake_reset(int f, int kind, int offset);
    int outcome;
    int address_edge;
    int address_core;
    int data_core;
    transfer_t start_transfer;
    bit reset_fell;
    logic [31:0] status;
    streams_steady();
    program_frame(f);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    arm_frame(f);
    frame_budget = budget_of(f);
    bus_align();
    address_edge = fabric_posedges + 1;
    reset_fell = 1'b0;
    fork
      begin
        bus_write(REG_CTRL, 32'd1, outcome);
        start_transfer = bus_list[0];
        if (outcome == OKAY && kind == 0) begin
          reg_read(REG_STATUS, status);
          if (!status[0] && (!reset_fell || core_posedges < core_reset_e0 + 3))
            fail("STATUS.BUSY reads 0 in the access after an OKAY START");
        end
      end
      begin
        int fabric_at_fall;
        while (fabric_posedges < address_edge) @(negedge core_clk);
        address_core = core_posedges + 1;
        while (core_posedges + 1 < address_core + offset) @(negedge core_clk);
        if (kind == 1) begin
          fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
        end else begin
          core_reset_fall();
          reset_fell = 1'b1;
          fabric_at_fall = fabric_posedges;
          if (kind == 0) begin
            core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
          end else begin
            fork
              core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
              fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
            join
          end
        end
      end
      begin
        wait (fabric_posedges == address_edge + 1);
        data_core = core_posedges + 1;
      end
    join
    $display("reset kind %0d at core cycle %0d of START: %s, frame %0sstarted", kind, offset, outcome_name(outcome),
             splat_ready_since_start ? "" : "not ");
    if (start_transfer.address_edge != address_edge)
      fail_stop("the START's address phase came later than the reset assumed");
    if (kind == 1 && outcome == ERROR) fail("START got ERROR because of a bus reset");
    if (outcome == ERROR && splat_ready_since_start)
      fail($sformatf("START got ERROR with reset kind %0d at core cycle %0d, but splat_ready rose (pixels taken: %0d)",
                     kind, offset, splat_accepted));
    if (kind == 0) record_start(offset, start_transfer, address_core, data_core);
    if (kind != 0) check_reset_values();
    if (kind == 1) begin
      finish_maybe_started(f);
      if (fr_armed) return;
    end else begin
      wait_core_reset_clear();
      if (fr_armed) fail("a frame ran on through a core reset");
    end
    core_wait(40);
    expect_idle("after a reset in a START handshake");
    program_frame(f);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_frame(f, 1'b0);
  endtask

  // A reset near the end of a frame, while its done event crosses to the
  // bus side. The event may be dropped, so DONE is read and accepted either
  // way, with IRQ_ENABLE clear so that irq must stay low. The frame of the
  // next call is the whole frame after this reset, so only the last call,
  // or one whose frame was abandoned, runs a frame of its own.
  task automatic done_reset(int f, bit core, int offset, bit last);
    logic [31:0] value;
    streams_steady();
    program_frame(f);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    start_expect_okay(f);
    wait_slice(fr_pixels);
    while (core_posedges + 1 < last_slice_edge + offset) @(negedge core_clk);
    if (core) begin
      core_reset_fall();
      core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_posedges);
    end else begin
      fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
    end
    if (!fr_finished && !fr_abandoned) wait_frame();
    bus_align();
    while (fabric_posedges <= irq_free_until) bus_idle(1);
    if (core) wait_core_reset_clear();
    reg_read(REG_IRQ_STATUS, value);
    $display("reset of the %0s at %0d cycles after the last slice input: frame %0s, DONE %0d", core ? "core" : "bus",
             offset, fr_finished ? "ended" : "abandoned", value[0]);
    if (fr_abandoned && value[0]) fail("DONE set for a frame that a core reset abandoned");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write of 1");
    expect_idle("after a reset at the end of a frame");
    if (last || fr_abandoned) begin
      reg_write(REG_IRQ_ENABLE, 32'h1);
      run_frame(f, 1'b1);
    end
  endtask

  task automatic test_resets();
    int f;
    int handshake;
    f = 0;
    streams_steady();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_frame(f, 1'b1);
    print_frame(f);

    // Each reset alone, in each phase of a frame
    fabric_reset_in_frame(f, "splat");
    fabric_reset_in_frame(f, "iterate");
    fabric_reset_in_frame(f, "slice");
    core_reset_in_frame(f, "splat");
    core_reset_in_frame(f, "iterate");
    core_reset_in_frame(f, "slice");

    // Minimum lengths from a random state
    random_traffic(24, 1'b1);
    core_reset_observed(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES);
    streams_steady();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_frame(f, 1'b1);
    random_traffic(24, 1'b0);
    fabric_reset_pulse(FABRIC_RESET_FABRIC_CYCLES, FABRIC_RESET_CORE_EDGES);
    check_reset_values();
    streams_steady();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_frame(f, 1'b1);
    random_traffic(24, 1'b1);
    both_resets_pulse();
    check_reset_values();
    wait_core_reset_clear();
    streams_steady();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    run_frame(f, 1'b1);

    // The bus reset and both resets in each fabric cycle of a start
    // handshake; the core reset alone is swept in core cycles by core_reset
    handshake = 2 * start_waits_max + 8;
    $display("START waits %0d fabric cycles; sweep of %0d core cycles", start_waits_max, handshake);
    for (int offset = 0; offset < handshake; offset += 2) handshake_reset(f, 1, offset);
    for (int offset = 1; offset < handshake; offset += 2) handshake_reset(f, 2, offset);

    // Each reset across the done handshake
    for (int offset = 1; offset <= 25; offset += 6) done_reset(f, 1'b0, offset, 1'b0);
    for (int offset = 8; offset <= 16; offset += 2) done_reset(f, 1'b1, offset, offset == 16);
  endtask

  // The core reset swept over a pixel burst at the end of grid row 0 and
  // over a start handshake, a START swept over the release, a reset one
  // pixel into a cell before a frame that reads the first dither values, and
  // the reset swept over the core's taking of a START with a pixel on offer
  task automatic test_core_reset();
    int f;
    int outcome;
    int target;
    int okays;
    int fabric_at_fall;
    f = 0;
    streams_steady();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    program_frame(f);
    run_frame(f, 1'b0);

    for (int offset = -1; offset <= 9; offset++) begin
      streams_steady();
      splat_pause_at = 32 * cfg_cell_w(f) * cfg_cell_h(f) - 5;
      splat_pause_length = 3;
      splat_burst_edge = 0;
      start_expect_okay(f);
      set_deadline(frame_budget);
      wait (splat_burst_edge != 0 || deadline_passed);
      deadline = 0;
      if (deadline_passed) fail_stop("the splat burst never came");
      target = splat_burst_edge + offset;
      if (core_posedges + 1 > target) fail_stop("the bench is late for its reset edge");
      while (core_posedges + 1 < target) @(negedge core_clk);
      core_reset_fall();
      fabric_at_fall = fabric_posedges;
      while (core_posedges < core_reset_e0 + 4) core_wait(1);
      junk_streams = 1'b1;
      core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
      $display("core reset at cycle %0d of a splat burst", offset);
      core_wait(2);
      junk_streams = 1'b0;
      wait_core_reset_clear();
      streams_steady();
      run_frame(f, 1'b0);
    end

    for (int offset = 0; offset < 2 * start_waits_max + 8; offset++) handshake_reset(f, 0, offset);
    judge_start_sweep("core reset in a START handshake");

    // START in each fabric cycle after the release; the release itself is
    // put at a fabric drive time, away from core edges
    okays = 0;
    for (int offset = 0; offset <= 9 && okays < 2; offset++) begin
      streams_steady();
      core_reset_assert();
      fabric_at_fall = fabric_posedges;
      bus_align();
      while (core_posedges - core_reset_e0 + 1 < CORE_RESET_CORE_CYCLES ||
             fabric_posedges - fabric_at_fall < CORE_RESET_FABRIC_EDGES) bus_idle(1);
      core_rst_n = 1'b1;
      core_release_fabric_edge = fabric_posedges;
      if (offset > 0) bus_idle(offset);
      start_frame(f, outcome);
      $display("START in fabric cycle %0d after the core reset release: %s (wait states: %0d)", offset + 1,
               outcome_name(outcome), response_waits(bus_list[0]));
      if (outcome == ERROR && response_waits(bus_list[0]) != 1)
        fail($sformatf("START refused in core reset after %0d wait states, not one", response_waits(bus_list[0])));
      if (outcome == OKAY) begin
        wait_frame();
        if (fr_abandoned) fail_stop("frame abandoned");
        close_frame();
        okays++;
      end else if (bus_list[0].address_edge > core_release_fabric_edge + 7) begin
        fail($sformatf("START refused %0d fabric cycles after the core reset release", offset + 1));
      end
    end
    if (okays == 0) fail("no START succeeded after a core reset release");

    // A core reset one pixel into a cell, then a whole frame whose first
    // cell line is weighted. A dither index left over from the abandoned
    // frame moves the target of vertex (0, 0, 0).
    f = cell_reset_frame;
    streams_steady();
    splat_pause_at = 1;
    splat_pause_length = 1000;
    program_frame(f);
    start_expect_okay(f);
    wait_splat(1);
    core_wait(30);
    core_reset_assert();
    fabric_at_fall = fabric_posedges;
    while (core_posedges < core_reset_e0 + 4) core_wait(1);
    if (!fr_abandoned) fail("a core reset in the splat pass did not end the frame");
    core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
    $display("core reset after %0d splat pixels of frame %0d", splat_accepted, f);
    wait_core_reset_clear();
    streams_steady();
    splat_pause_left = 0;
    run_frame(f, 1'b0);
    print_frame(f);
    check_frame_shape(f);

    start_reset_sweep(0);
  endtask

  // START against a core reset whose first sampled edge moves one core cycle
  // per START, from the first core edge after the address phase until the
  // reset falls well after an OKAY, with a splat pixel on offer. Each START
  // goes through start_body, so its own ERROR check sees every frame that
  // rose before the response.
  task automatic start_reset_sweep(int f);
    int response;
    int answered_edge;
    int address_edge;
    int address_core;
    int data_core;
    int fabric_at_fall;
    bit ready_at_response;
    bit well_after;
    transfer_t start_transfer;
    streams_steady();
    program_frame(f);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    well_after = 1'b0;

    for (int offset = 0; offset < SWEEP_OFFSETS && !well_after; offset++) begin
      bus_align();
      address_edge = fabric_posedges + 1;
      fork
        begin
          start_frame(f, response);
          answered_edge = core_posedges;
          ready_at_response = splat_ready_since_start;
          start_transfer = bus_list[0];
        end
        begin
          while (fabric_posedges < address_edge) @(negedge core_clk);
          address_core = core_posedges + 1;
          while (core_posedges + 1 < address_core + offset) @(negedge core_clk);
          core_reset_fall();
          fabric_at_fall = fabric_posedges;
          core_reset_release(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_EDGES, fabric_at_fall);
        end
        begin
          wait (fabric_posedges == address_edge + 1);
          data_core = core_posedges + 1;
        end
      join
      if (start_transfer.address_edge != address_edge)
        fail_stop("the START's address phase came later than the reset assumed");
      wait_core_reset_clear();

      $display("START with the core reset at cycle %0d: %s at cycle %0d, splat pixels taken %0d%s", offset,
               outcome_name(response), answered_edge - address_core, splat_accepted,
               splat_accepted > 0 ? $sformatf(" from cycle %0d", first_splat_edge - address_core) : "");
      if (response == ERROR && splat_ready_since_start && !ready_at_response)
        fail($sformatf("splat_ready rose after ERROR for a START with the core reset at cycle %0d", offset));
      record_start(offset, start_transfer, address_core, data_core);
      well_after = response == OKAY && answered_edge + SWEEP_MARGIN <= core_reset_e0;
      bus_idle(4);
    end
    if (!well_after) fail_stop($sformatf("no START of %0d got OKAY well before its core reset", SWEEP_OFFSETS));
    judge_start_sweep("START sweep");

    // abandoned frames set no DONE
    reg_check(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the START sweep");
  endtask

  // ---------------------------------------------------------------------
  // Main

  int watchdog_cycles = 0;
  int large_frame = 0;
  int cell_reset_frame = 0;

  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && core_posedges > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, %s still running after %0d core cycles", test_name, watchdog_cycles);
      $finish;
    end
  end

  initial begin
    string text;
    int total_budget;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("rev=%s", text)) revision = text;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (revision != "base" && revision != "round" && revision != "full")
      fail_stop($sformatf("unknown revision %s", revision));
    if (seed < 0) seed = -seed;
    core_drive = 0.2 * core_period;
    fabric_phase = fabric_phases[seed % 8];
    for (int f = 0; f < MAX_FRAMES; f++) frame_gap[f] = 0;
    case_name = (test_name == "core_reset") ? "resets" : test_name;
    load_case(case_name);
    if (test_name == "dither") large_frame = add_step_frame(41, 25, 25, 3, 5);
    if (test_name == "core_reset") cell_reset_frame = add_step_frame(3, 6, 1, 50, 100);
    total_budget = 0;
    for (int f = 0; f < frames; f++) total_budget += budget_of(f);
    watchdog_cycles = 100 * total_budget + 200_000;
    $display("test %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns from %0.3f ns", test_name, seed,
             core_period, fabric_period, fabric_phase);

    power_up();
    case (test_name)
      "workload": test_workload();
      "defaults": test_defaults();
      "credits": test_credits();
      "refill": test_refill();
      "geometry": test_geometry();
      "bus": test_bus();
      "resets": test_resets();
      "core_reset": test_core_reset();
      "dither": begin
        test_frames(25);
        test_large_cells(large_frame);
      end
      default: test_frames(25);
    endcase
    finish_test();
  end

endmodule
