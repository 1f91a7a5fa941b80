`timescale 1ns/1ps

// Self-checking testbench of the tile alone, against the specification's arithmetic
module bgs_tile_tb;
  import bgs_pkg::*;

  // figures of the interface
  localparam int SPLAT_DONE_LATENCY = 72;
  localparam int NORMALIZE_DONE_LATENCY = 1628;
  localparam int ITERATE_DONE_LATENCY = (LANES == 1) ? 1615 : 815;
  localparam int REFILL_FIRST = 6;
  localparam int EDGE_FIRST = (LANES == 1) ? 62 : 34;
  localparam int EDGE_PERIOD = 64 / LANES;
  localparam int EDGE_BEATS = 8 / LANES;
  localparam int ROW_MIN_CYCLES = 128;
  localparam int RESET_CYCLES = 16;
  localparam int EDGE_W = LANES * PAIR_W;

  // bench limits
  localparam int MAX_ERRORS = 12;
  localparam int MAX_CYCLES = 200_000;
  localparam int SUM_LIMIT = (1 << SUM_UV) - 1;
  localparam int WEIGHT_LIMIT = (1 << SUM_W) - 1;

  // run settings
  string test_name = "frames";
  string revision = "base";
  int seed = 1;
  int tile = 1;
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
  logic                core_rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic [1:0]          scan_in = '0;
  wire  [1:0]          scan_out;
  logic [1:0]          cfg_tile_index = '0;
  logic [3:0]          cfg_shift = '0;
  logic [15:0]         cfg_lambda = '0;
  logic                ctl_valid = 1'b0;
  logic [2:0]          ctl_cmd = '0;
  logic [4:0]          ctl_row = '0;
  wire                 ctl_done;
  logic                upd_valid = 1'b0;
  logic                upd_last = 1'b0;
  logic [4:0]          upd_col = '0;
  logic [2:0]          upd_z = '0;
  logic [7:0]          upd_conf = '0;
  logic [9:0]          upd_u = '0;
  logic [9:0]          upd_v = '0;
  logic [7:0]          upd_dither = '0;
  logic [4:0]          upd_row = '0;
  wire                 rfl_valid;
  wire  [PAIR_W-1:0]   rfl_data;
  wire                 edge_w_tx_valid;
  wire  [EDGE_W-1:0]   edge_w_tx_data;
  logic                edge_w_rx_valid = 1'b0;
  logic [EDGE_W-1:0]   edge_w_rx_data = '0;
  wire                 edge_e_tx_valid;
  wire  [EDGE_W-1:0]   edge_e_tx_data;
  logic                edge_e_rx_valid = 1'b0;
  logic [EDGE_W-1:0]   edge_e_rx_data = '0;

  bgs_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_tile_index (cfg_tile_index),
    .cfg_shift      (cfg_shift),
    .cfg_lambda     (cfg_lambda),
    .ctl_valid      (ctl_valid),
    .ctl_cmd        (ctl_cmd),
    .ctl_row        (ctl_row),
    .ctl_done       (ctl_done),
    .upd_valid      (upd_valid),
    .upd_last       (upd_last),
    .upd_col        (upd_col),
    .upd_z          (upd_z),
    .upd_conf       (upd_conf),
    .upd_u          (upd_u),
    .upd_v          (upd_v),
    .upd_dither     (upd_dither),
    .upd_row        (upd_row),
    .rfl_valid      (rfl_valid),
    .rfl_data       (rfl_data),
    .edge_w_tx_valid(edge_w_tx_valid),
    .edge_w_tx_data (edge_w_tx_data),
    .edge_w_rx_valid(edge_w_rx_valid),
    .edge_w_rx_data (edge_w_rx_data),
    .edge_e_tx_valid(edge_e_tx_valid),
    .edge_e_tx_data (edge_e_tx_data),
    .edge_e_rx_valid(edge_e_rx_valid),
    .edge_e_rx_data (edge_e_rx_data)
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
  // Reference grid of the stripe. A vertex is y * 64 + x * 8 + z, with x the
  // local column; the flat loops keep Verilator from unrolling them.

  localparam int VERTICES = 24 * 64;

  int shift = 0;
  int lambda = 0;
  int sum_u [VERTICES];
  int sum_v [VERTICES];
  int weight [VERTICES];
  int target_u [VERTICES];
  int target_v [VERTICES];
  int alpha [VERTICES];
  int doubled_u [VERTICES];
  int doubled_v [VERTICES];
  int solution_u [VERTICES];
  int solution_v [VERTICES];
  int previous_u [VERTICES];
  int previous_v [VERTICES];

  // The neighbours' edge columns of one iteration, y * 8 + z: west holds the
  // west tile's x = 7 solutions, east the east tile's x = 0 solutions.
  int west_u [24 * 8];
  int west_v [24 * 8];
  int east_u [24 * 8];
  int east_v [24 * 8];

  function automatic int vertex_of(int x, int y, int z);
    return y * 64 + x * 8 + z;
  endfunction

  function automatic int neighbours(int x, int y, int z);
    int count;
    int global_x;
    global_x = 8 * tile + x;
    count = 6;
    if (global_x == 0 || global_x == 31) count--;
    if (y == 0 || y == 23) count--;
    if (z == 0 || z == 7) count--;
    return count;
  endfunction

  function automatic void clear_sums();
    for (int i = 0; i < VERTICES; i++) begin
      sum_u[i] = 0;
      sum_v[i] = 0;
      weight[i] = 0;
    end
  endfunction

  function automatic int doubled_quotient(int sum, int total);
    longint dividend;
    longint quotient;
    dividend = longint'(sum) << (shift + 1);
    quotient = dividend / longint'(total);
    return (quotient > 2047) ? 2047 : int'(quotient);
  endfunction

  function automatic int target_of(int doubled);
    int rounded;
    if (revision == "base") return doubled >> 1;
    rounded = (doubled + 1) >> 1;
    if (revision == "full") return (rounded > 1023) ? 1023 : rounded;
    if (rounded < 64) return 64;
    if (rounded > 960) return 960;
    return rounded;
  endfunction

  function automatic void normalize_model();
    longint scaled;
    int count;
    for (int i = 0; i < VERTICES; i++) begin
      count = neighbours((i / 8) % 8, i / 64, i % 8);
      if (weight[i] == 0) begin
        doubled_u[i] = -1;
        doubled_v[i] = -1;
        target_u[i] = 512;
        target_v[i] = 512;
        alpha[i] = 0;
      end else begin
        doubled_u[i] = doubled_quotient(sum_u[i], weight[i]);
        doubled_v[i] = doubled_quotient(sum_v[i], weight[i]);
        target_u[i] = target_of(doubled_u[i]);
        target_v[i] = target_of(doubled_v[i]);
        scaled = 64'd32768 * longint'(weight[i]);
        alpha[i] = int'(scaled / (longint'(weight[i]) + longint'(count) * longint'(lambda)));
      end
      solution_u[i] = target_u[i] << 4;
      solution_v[i] = target_v[i] << 4;
    end
  endfunction

  function automatic int reciprocal(int count);
    case (count)
      3: return 21845;
      4: return 16384;
      5: return 13107;
      default: return 10923;
    endcase
  endfunction

  function automatic int jacobi_value(int total, int count, int target, int weight_alpha);
    longint mean;
    longint value;
    mean = (longint'(total) * longint'(reciprocal(count)) + 64'd32768) >>> 16;
    value = 64'd32768 * mean + longint'(weight_alpha) * ((longint'(target) << 4) - mean) + 64'd16384;
    return int'(value >>> 15);
  endfunction

  // one iteration from the previous solutions and the neighbours' columns
  function automatic void iterate_model();
    int x;
    int y;
    int z;
    int total_u;
    int total_v;
    int count;
    for (int i = 0; i < VERTICES; i++) begin
      previous_u[i] = solution_u[i];
      previous_v[i] = solution_v[i];
    end
    for (int i = 0; i < VERTICES; i++) begin
      y = i / 64;
      x = (i / 8) % 8;
      z = i % 8;
      total_u = 0;
      total_v = 0;
      count = 0;
      if (x > 0) begin
        total_u += previous_u[i-8];
        total_v += previous_v[i-8];
        count++;
      end else if (tile > 0) begin
        total_u += west_u[y*8+z];
        total_v += west_v[y*8+z];
        count++;
      end
      if (x < 7) begin
        total_u += previous_u[i+8];
        total_v += previous_v[i+8];
        count++;
      end else if (tile < 3) begin
        total_u += east_u[y*8+z];
        total_v += east_v[y*8+z];
        count++;
      end
      if (y > 0) begin
        total_u += previous_u[i-64];
        total_v += previous_v[i-64];
        count++;
      end
      if (y < 23) begin
        total_u += previous_u[i+64];
        total_v += previous_v[i+64];
        count++;
      end
      if (z > 0) begin
        total_u += previous_u[i-1];
        total_v += previous_v[i-1];
        count++;
      end
      if (z < 7) begin
        total_u += previous_u[i+1];
        total_v += previous_v[i+1];
        count++;
      end
      solution_u[i] = jacobi_value(total_u, count, target_u[i], alpha[i]);
      solution_v[i] = jacobi_value(total_v, count, target_v[i], alpha[i]);
    end
  endfunction

  function automatic void new_edge_columns();
    for (int i = 0; i < 24 * 8; i++) begin
      west_u[i] = rand_below(16384);
      west_v[i] = rand_below(16384);
      east_u[i] = rand_below(16384);
      east_v[i] = rand_below(16384);
    end
  endfunction

  function automatic logic [PAIR_W-1:0] pair(int u, int v);
    return {SOL_W'(v), SOL_W'(u)};
  endfunction

  // ---------------------------------------------------------------------
  // What the tile must do, cycle by cycle

  int done_due [$];
  int refill_start = -1000;
  int refill_row = 0;
  int iterate_start = -100_000;
  bit iterating = 1'b0;
  bit refill_either = 1'b0;
  int refill_old_words = 0;
  int refill_new_words = 0;
  int words_checked = 0;
  int beats_checked = 0;
  int dones_seen = 0;

  // Targets that the refills after a normalize read back, by their Q2. The
  // bands are where revision full differs from round.
  bit targets_in_grid = 1'b0;
  int targets_low = 0;
  int targets_high = 0;
  int targets_saturated = 0;

  function automatic void count_target(int doubled);
    if (doubled < 0) return;
    if (doubled < 127) targets_low++;
    if (doubled >= 1921) targets_high++;
    if (doubled == 2047) targets_saturated++;
  endfunction

  // outputs hold their reset values from the second edge with core_rst_n low,
  // because the tile registers its reset input
  int reset_from = 1 << 30;

  function automatic void check_outputs();
    int beat;
    int index;
    int vertex;
    int x;
    int z;
    int plane;
    bit done_wanted;
    bit refill_wanted;
    logic [PAIR_W-1:0] word;
    logic [PAIR_W-1:0] old_word;

    // ctl_done
    done_wanted = done_due.size() > 0 && done_due[0] == cycle;
    if (done_wanted) begin
      void'(done_due.pop_front());
      dones_seen++;
    end
    if (ctl_done !== done_wanted)
      fail($sformatf("ctl_done is %b, expected %b", ctl_done, done_wanted));
    if (done_due.size() > 0 && done_due[0] < cycle) fail("the bench lost an expected ctl_done");

    // refill words in the skewed order
    refill_wanted = cycle >= refill_start + REFILL_FIRST && cycle < refill_start + REFILL_FIRST + 64;
    if (rfl_valid !== refill_wanted)
      fail($sformatf("rfl_valid is %b, expected %b (REFILL of row %0d at cycle %0d)", rfl_valid, refill_wanted,
                     refill_row, refill_start));
    if (refill_wanted && rfl_valid) begin
      index = cycle - refill_start - REFILL_FIRST;
      vertex = (index + 16 * tile) % 64;
      x = 2 * ((vertex >> 2) & 3) + (vertex >> 5);
      z = 2 * (vertex & 3) + ((vertex >> 4) & 1);
      word = pair(solution_u[vertex_of(x, refill_row, z)], solution_v[vertex_of(x, refill_row, z)]);
      old_word = pair(previous_u[vertex_of(x, refill_row, z)], previous_v[vertex_of(x, refill_row, z)]);
      words_checked++;
      if (refill_either && rfl_data === word) begin
        refill_new_words++;
      end else if (refill_either && rfl_data === old_word) begin
        refill_old_words++;
      end else if (rfl_data !== word) begin
        fail($sformatf("refill of row %0d, vertex x %0d z %0d: V %0d U %0d, expected V %0d U %0d%s", refill_row, x, z,
                       rfl_data[27:14], rfl_data[13:0], word[27:14], word[13:0],
                       refill_either ? $sformatf(" or V %0d U %0d", old_word[27:14], old_word[13:0]) : ""));
      end else if (targets_in_grid) begin
        count_target(doubled_u[vertex_of(x, refill_row, z)]);
        count_target(doubled_v[vertex_of(x, refill_row, z)]);
      end
    end

    // edge columns, each plane's x = 0 and x = 7 solutions before the iteration
    beat = cycle - iterate_start - EDGE_FIRST;
    plane = beat / EDGE_PERIOD;
    beat = beat % EDGE_PERIOD;
    if (iterating && cycle >= iterate_start + EDGE_FIRST && plane < 24 && beat < EDGE_BEATS) begin
      beats_checked++;
      if (tile > 0 && edge_w_tx_valid !== 1'b1)
        fail($sformatf("edge_w_tx_valid low in beat %0d of plane %0d", beat, plane));
      if (tile < 3 && edge_e_tx_valid !== 1'b1)
        fail($sformatf("edge_e_tx_valid low in beat %0d of plane %0d", beat, plane));
      for (int lane = 0; lane < LANES; lane++) begin
        z = LANES * beat + lane;
        word = pair(solution_u[vertex_of(0, plane, z)], solution_v[vertex_of(0, plane, z)]);
        if (tile > 0 && edge_w_tx_data[lane*PAIR_W +: PAIR_W] !== word)
          fail($sformatf("west edge, plane %0d z %0d: V %0d U %0d, expected V %0d U %0d", plane, z,
                         edge_w_tx_data[lane*PAIR_W+14 +: 14], edge_w_tx_data[lane*PAIR_W +: 14], word[27:14],
                         word[13:0]));
        word = pair(solution_u[vertex_of(7, plane, z)], solution_v[vertex_of(7, plane, z)]);
        if (tile < 3 && edge_e_tx_data[lane*PAIR_W +: PAIR_W] !== word)
          fail($sformatf("east edge, plane %0d z %0d: V %0d U %0d, expected V %0d U %0d", plane, z,
                         edge_e_tx_data[lane*PAIR_W+14 +: 14], edge_e_tx_data[lane*PAIR_W +: 14], word[27:14],
                         word[13:0]));
      end
    end else begin
      if (tile > 0 && edge_w_tx_valid !== 1'b0) fail("edge_w_tx_valid high outside the column beats");
      if (tile < 3 && edge_e_tx_valid !== 1'b0) fail("edge_e_tx_valid high outside the column beats");
    end
  endfunction

  // ---------------------------------------------------------------------
  // Stimulus, driven at the falling edge for the next rising edge

  localparam int NO_COMMAND = 0;

  int command_request = NO_COMMAND;
  int command_request_row = 0;
  int command_cycle = 0;
  int commands_driven = 0;
  int reset_request = 0;
  int reset_release_cycle = 0;

  // splat stream
  bit splatting = 1'b0;
  int splat_row = 0;
  int row_cycle = 0;
  int row_length = 0;
  int special_x = 0;
  int special_y = 0;
  int special_z = 0;
  int recent_x [4];
  int recent_z [4];

  function automatic void junk_payloads();
    logic [31:0] noise;
    noise = rand32();
    ctl_cmd = noise[2:0];
    ctl_row = noise[7:3];
    noise = rand32();
    upd_last = noise[0];
    upd_col = noise[5:1];
    upd_z = noise[8:6];
    upd_conf = noise[16:9];
    upd_u = noise[26:17];
    noise = rand32();
    upd_v = noise[9:0];
    upd_dither = noise[17:10];
    upd_row = noise[22:18];
    edge_w_rx_data = EDGE_W'({rand32(), rand32()});
    edge_e_rx_data = EDGE_W'({rand32(), rand32()});
    scan_in = 2'(rand32());
  endfunction

  function automatic int pick_value();
    int roll;
    roll = rand_below(100);
    if (roll < 10) return 1023;
    if (roll < 15) return 0;
    return rand_below(1024);
  endfunction

  function automatic int pick_confidence();
    int roll;
    roll = rand_below(100);
    if (roll < 10) return 255;
    if (roll < 20) return 1;
    if (roll < 27) return 0;
    return rand_below(256);
  endfunction

  // One update, or the last of a row. Repeats of a vertex from the last four
  // cycles exercise the forwarded sums. Sums are kept below their limits.
  function automatic void drive_update(bit last);
    int x;
    int z;
    int column;
    int confidence;
    int u;
    int v;
    int dither;
    int vertex;
    int quotient_u;
    int quotient_v;
    bit own;
    int back;
    own = chance(65);
    back = rand_below(4);
    if (own && chance(30) && recent_x[back] >= 0) begin
      x = recent_x[back];
      z = recent_z[back];
    end else begin
      x = rand_below(8);
      z = rand_below(8);
    end
    column = own ? 8 * tile + x : (8 * (tile + 1 + rand_below(3)) + x) % 32;
    confidence = pick_confidence();
    u = pick_value();
    v = pick_value();
    dither = rand_below(1 << shift);
    if (own && splat_row == special_y && x == special_x && z == special_z) begin
      confidence = 1;
      u = 1023;
      v = 1023;
      if (shift > 0) dither = 1 + rand_below((1 << shift) - 1);
    end
    quotient_u = (confidence * u + dither) >> shift;
    quotient_v = (confidence * v + dither) >> shift;
    vertex = vertex_of(x, splat_row, z);
    if (own && (sum_u[vertex] + quotient_u > SUM_LIMIT || sum_v[vertex] + quotient_v > SUM_LIMIT ||
                weight[vertex] + confidence > WEIGHT_LIMIT)) begin
      confidence = 0;
      quotient_u = 0;
      quotient_v = 0;
    end
    if (own) begin
      sum_u[vertex] += quotient_u;
      sum_v[vertex] += quotient_v;
      weight[vertex] += confidence;
      for (int i = 3; i > 0; i--) begin
        recent_x[i] = recent_x[i-1];
        recent_z[i] = recent_z[i-1];
      end
      recent_x[0] = x;
      recent_z[0] = z;
    end
    upd_valid = 1'b1;
    upd_last = last;
    upd_col = 5'(column);
    upd_z = 3'(z);
    upd_conf = 8'(confidence);
    upd_u = 10'(u);
    upd_v = 10'(v);
    upd_dither = 8'(dither);
    upd_row = 5'(splat_row);
  endfunction

  function automatic void drive_splat();
    if (!splatting || cycle <= command_cycle) return;
    if (row_cycle == row_length - 1) begin
      drive_update(1'b1);
      splat_row++;
      row_cycle = 0;
      row_length = ROW_MIN_CYCLES + rand_below(24);
      if (splat_row == 24) begin
        splatting = 1'b0;
        done_due.push_back(cycle + SPLAT_DONE_LATENCY);
      end
    end else begin
      if (chance(75)) drive_update(1'b0);
      row_cycle++;
    end
  endfunction

  // the neighbours' columns in the beats at which they send them
  function automatic void drive_edges();
    int beat;
    int plane;
    int z;
    if (!iterating || cycle < iterate_start + EDGE_FIRST) return;
    beat = cycle - iterate_start - EDGE_FIRST;
    plane = beat / EDGE_PERIOD;
    beat = beat % EDGE_PERIOD;
    if (plane >= 24 || beat >= EDGE_BEATS) return;
    for (int lane = 0; lane < LANES; lane++) begin
      z = LANES * beat + lane;
      edge_w_rx_data[lane*PAIR_W +: PAIR_W] = pair(west_u[plane*8+z], west_v[plane*8+z]);
      edge_e_rx_data[lane*PAIR_W +: PAIR_W] = pair(east_u[plane*8+z], east_v[plane*8+z]);
    end
    edge_w_rx_valid = tile > 0;
    edge_e_rx_valid = tile < 3;
  endfunction

  always @(negedge core_clk) begin : cycle_process
    cycle = posedges + 1;

    if (cycle >= reset_from) begin
      done_due.delete();
      refill_start = -1000;
      iterating = 1'b0;
      splatting = 1'b0;
    end
    if (cycle > RESET_CYCLES + 2) check_outputs();

    // inputs; valids low and payloads random unless something is sent
    ctl_valid = 1'b0;
    upd_valid = 1'b0;
    edge_w_rx_valid = 1'b0;
    edge_e_rx_valid = 1'b0;
    junk_payloads();

    if (reset_request > 0) begin
      if (core_rst_n) reset_from = cycle + 2;
      core_rst_n = 1'b0;
      reset_request--;
      if (reset_request == 0) reset_release_cycle = cycle + 1;
    end else begin
      core_rst_n = 1'b1;
    end

    if (core_rst_n && command_request != NO_COMMAND) begin
      ctl_valid = 1'b1;
      ctl_cmd = 3'(command_request);
      ctl_row = 5'(command_request_row);
      command_cycle = cycle;
      command_request = NO_COMMAND;
      commands_driven++;
    end
    drive_splat();
    drive_edges();
  end

  // ---------------------------------------------------------------------
  // Commands, each issued by the main process and driven at the next edge

  task automatic wait_cycles(int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic command(int code, int row);
    int driven;
    driven = commands_driven;
    command_request_row = row;
    command_request = code;
    wait (commands_driven != driven);
  endtask

  task automatic wait_done();
    wait (done_due.size() == 0);
    wait_cycles(2 + rand_below(4));
  endtask

  task automatic new_frame();
    shift = rand_below(9);
    lambda = chance(10) ? 0 : rand_below(65536);
    cfg_shift = 4'(shift);
    cfg_lambda = 16'(lambda);
    clear_sums();

    // One vertex takes only confidence-1 pixels at 1023 with a dither above
    // 0, so that its quotient reaches 1024 and must saturate.
    special_x = rand_below(8);
    special_y = rand_below(24);
    special_z = rand_below(8);
    for (int i = 0; i < 4; i++) begin
      recent_x[i] = -1;
      recent_z[i] = 0;
    end
    wait_cycles(2);
  endtask

  task automatic splat();
    splat_row = 0;
    row_cycle = 0;
    row_length = ROW_MIN_CYCLES + rand_below(24);
    command(int'(CMD_SPLAT), 0);
    splatting = 1'b1;
    wait (!splatting);
    wait_done();
  endtask

  task automatic normalize();
    command(int'(CMD_NORMALIZE), 0);
    done_due.push_back(command_cycle + NORMALIZE_DONE_LATENCY);
    normalize_model();
    targets_in_grid = 1'b1;
    wait_done();
  endtask

  task automatic iterate();
    targets_in_grid = 1'b0;
    new_edge_columns();
    command(int'(CMD_ITERATE), 0);
    iterate_start = command_cycle;
    iterating = 1'b1;
    done_due.push_back(command_cycle + ITERATE_DONE_LATENCY);
    wait_done();
    iterate_model();
    iterating = 1'b0;
  endtask

  task automatic refill(int row);
    refill_row = row;
    command(int'(CMD_REFILL), row);
    refill_start = command_cycle;
    wait (cycle >= refill_start + REFILL_FIRST + 64 + 4);
    wait_cycles(rand_below(6));
  endtask

  task automatic refill_all();
    for (int row = 0; row < 24; row++) refill(row);
  endtask

  task automatic core_reset(int cycles);
    reset_request = cycles;
    wait (reset_request == 0);
    reset_from = 1 << 30;
  endtask

  // An iteration cut by a core reset in mid-stream. Memories are not
  // cleared, so every word read back afterwards holds either its value
  // before the iteration or the one the iteration writes.
  task automatic iterate_with_reset();
    int offset;
    int length;
    offset = 200 + rand_below(ITERATE_DONE_LATENCY - 400);
    length = RESET_CYCLES + rand_below(5);
    targets_in_grid = 1'b0;
    new_edge_columns();
    command(int'(CMD_ITERATE), 0);
    iterate_start = command_cycle;
    iterating = 1'b1;
    done_due.push_back(command_cycle + ITERATE_DONE_LATENCY);
    wait_cycles(offset);
    core_reset(length);
    iterate_model();
    $display("core reset %0d cycles into an iteration, %0d cycles long", offset, length);

    // the first cycle out of reset is the second with core_rst_n high
    wait (cycle >= reset_release_cycle);
    refill_either = 1'b1;
    refill_old_words = 0;
    refill_new_words = 0;
    refill_all();
    refill_either = 1'b0;
    $display("after the reset: %0d words of the iteration, %0d from before it", refill_new_words, refill_old_words);
  endtask

  task automatic frame(int iterations);
    new_frame();
    splat();
    normalize();
    refill_all();
    for (int i = 0; i < iterations; i++) begin
      iterate();
      refill_all();
    end
    $display("frame: shift %0d, lambda %0d, %0d iterations, done at cycle %0d", shift, lambda, iterations, cycle);
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("rev=%s", text)) revision = text;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if ($value$plusargs("tile=%d", tile)) cfg_tile_index = 2'(tile);
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (revision != "base" && revision != "round" && revision != "full") begin
      $display("BENCH FAIL: unknown revision %s", revision);
      $finish;
    end
    if (tile < 0 || tile > 3) begin
      $display("BENCH FAIL: no tile %0d", tile);
      $finish;
    end
    $display("test %s, tile %0d, seed %0d, %0d lanes, period %0.3f ns", test_name, tile, seed, LANES, period);

    core_reset(RESET_CYCLES + 2);
    wait (cycle >= reset_release_cycle);
    case (test_name)
      "frames": begin
        frame(2);
        iterate_with_reset();
        frame(1);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    wait_cycles(2 * NORMALIZE_DONE_LATENCY);

    $display("%0d refill words, %0d edge beats and %0d ctl_done pulses checked", words_checked, beats_checked,
             dones_seen);
    $display("targets checked with Q2 below 127: %0d, from 1921: %0d, at 2047: %0d", targets_low, targets_high,
             targets_saturated);
    if (errors == 0) begin
      $display("%s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in %s", errors, test_name);
    end
    $finish;
  end

endmodule
