`timescale 1ns/1ps

// Splat row accumulator against reference sums per vertex and row
module tile_splat_tb;

  // The tile's ctl_done comes 72 cycles after the port cycle of upd_last for
  // row 23. Its input and output port registers take two of them.
  localparam int DONE_LATENCY = 70;
  localparam int ROW_CYCLES = 128;
  localparam int RESET_CYCLES = 16;
  localparam int ROWS = 24;
  localparam int VERTICES = 64;
  localparam int MAX_CYCLES = 100000;

  // clock
  logic clk = 1'b0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  // accumulator inputs, as from the tile's port registers
  logic        rst_n = 1'b0;
  logic [1:0]  tile_index = '0;
  logic [3:0]  shift = '0;
  logic        start = 1'b0;
  logic        update_valid = 1'b0;
  logic        update_last = 1'b0;
  logic [4:0]  update_column = '0;
  logic [2:0]  update_z = '0;
  logic [7:0]  update_confidence = '0;
  logic [9:0]  update_u = '0;
  logic [9:0]  update_v = '0;
  logic [7:0]  update_dither = '0;
  logic [4:0]  update_row = '0;

  // accumulator, its clock gate and its two register files
  logic        gated_clk;
  logic        busy;
  logic        clock_enable;
  logic        done;
  logic        rf_read_enable [2];
  logic [5:0]  rf_read_address [2];
  logic [63:0] rf_read_data [2];
  logic        rf_write_enable [2];
  logic [5:0]  rf_write_address;
  logic [63:0] rf_write_data;
  logic        bank_write_valid;
  logic [4:0]  bank_write_plane;
  logic [5:0]  bank_write_vertex;
  logic [63:0] bank_write_data;

  clock_gate u_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (clock_enable),
    .scan_en  (1'b0),
    .gated_clk(gated_clk)
  );

  tile_splat u_splat (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .tile_index       (tile_index),
    .shift            (shift),
    .start            (start),
    .update_valid     (update_valid),
    .update_last      (update_last),
    .update_column    (update_column),
    .update_z         (update_z),
    .update_confidence(update_confidence),
    .update_u         (update_u),
    .update_v         (update_v),
    .update_dither    (update_dither),
    .update_row       (update_row),
    .busy             (busy),
    .clock_enable     (clock_enable),
    .done             (done),
    .rf_read_enable   (rf_read_enable),
    .rf_read_address  (rf_read_address),
    .rf_read_data     (rf_read_data),
    .rf_write_enable  (rf_write_enable),
    .rf_write_address (rf_write_address),
    .rf_write_data    (rf_write_data),
    .bank_write_valid (bank_write_valid),
    .bank_write_plane (bank_write_plane),
    .bank_write_vertex(bank_write_vertex),
    .bank_write_data  (bank_write_data)
  );

  tile_delay_rf u_rf0 (
    .clk          (clk),
    .read_enable  (rf_read_enable[0]),
    .read_address (rf_read_address[0]),
    .read_data    (rf_read_data[0]),
    .write_enable (rf_write_enable[0]),
    .write_address(rf_write_address),
    .write_data   (rf_write_data)
  );

  tile_delay_rf u_rf1 (
    .clk          (clk),
    .read_enable  (rf_read_enable[1]),
    .read_address (rf_read_address[1]),
    .read_data    (rf_read_data[1]),
    .write_enable (rf_write_enable[1]),
    .write_address(rf_write_address),
    .write_data   (rf_write_data)
  );

  // reference state, indexed by row * 64 + vertex
  logic [63:0] expected [ROWS * VERTICES];
  bit          flushed [ROWS * VERTICES];
  int          last_accept [ROWS * VERTICES];
  bit          row_ended [ROWS];
  int          row_words [ROWS];
  bit          frame_open = 1'b0;
  bit          done_due = 1'b0;
  int          done_cycle = 0;
  int          previous_end_cycle = -1;

  // results and coverage
  int errors = 0;
  int frames_done = 0;
  int updates_accepted = 0;
  int words_checked = 0;
  int repeats [1:4] = '{0, 0, 0, 0};
  int repeats_other_file = 0;
  int rows_ending_on_zero = 0;
  int rows_of_minimum_length = 0;
  int starts_in_flight = 0;
  int resets_in_flight = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [63:0] add_update(input logic [63:0] word, input int confidence,
                                             input int u, input int v, input int dither,
                                             input int product_shift);
    logic [21:0] sum_v;
    logic [21:0] sum_u;
    logic [19:0] weight;

    sum_v = word[63:42] + 22'((confidence * v + dither) >> product_shift);
    sum_u = word[41:20] + 22'((confidence * u + dither) >> product_shift);
    weight = word[19:0] + 20'(confidence);
    return {sum_v, sum_u, weight};
  endfunction

  task automatic open_frame();
    for (int i = 0; i < ROWS * VERTICES; i++) begin
      expected[i] = '0;
      flushed[i] = 1'b0;
      last_accept[i] = -100;
    end
    for (int r = 0; r < ROWS; r++) begin
      row_ended[r] = 1'b0;
      row_words[r] = 0;
    end
    frame_open = 1'b1;
    done_due = 1'b0;
    previous_end_cycle = -1;
  endtask

  task automatic abandon_frame();
    for (int r = 0; r < ROWS; r++) begin
      row_ended[r] = 1'b0;
    end
    frame_open = 1'b0;
    done_due = 1'b0;
  endtask

  // Monitor. Inputs and outputs are sampled mid-cycle, and a start or a reset
  // takes effect on the cycles after the one that carries it.
  always @(negedge clk) begin
    int plane;
    int vertex;
    int index;

    cycle++;

    // outputs known once the first reset edge has passed
    if (cycle > 1 && ($isunknown(bank_write_valid) || $isunknown(done))) begin
      fail("bank_write_valid or done unknown");
    end

    // accepted updates
    if (frame_open && rst_n && update_valid && update_column[4:3] == tile_index) begin
      plane = int'(update_row);
      vertex = int'({update_column[2:0], update_z});
      index = plane * VERTICES + vertex;
      if (plane >= ROWS || row_ended[plane]) begin
        fail($sformatf("stimulus: update to row %0d after its end", plane));
      end else begin
        expected[index] = add_update(expected[index], int'(update_confidence), int'(update_u),
                                     int'(update_v), int'(update_dither), int'(shift));
        updates_accepted++;
        if (cycle - last_accept[index] <= 4) begin
          repeats[cycle - last_accept[index]]++;
        end
        if (plane > 0 && cycle - last_accept[index - VERTICES] <= 4) begin
          repeats_other_file++;
        end
        last_accept[index] = cycle;
      end
    end

    // flush words
    if (bank_write_valid === 1'b1) begin
      plane = int'(bank_write_plane);
      vertex = int'(bank_write_vertex);
      index = plane * VERTICES + vertex;
      if (plane >= ROWS || !row_ended[plane]) begin
        fail($sformatf("write to plane %0d vertex %0d, whose row has not ended", plane, vertex));
      end else if (flushed[index]) begin
        fail($sformatf("second write to plane %0d vertex %0d", plane, vertex));
      end else begin
        flushed[index] = 1'b1;
        row_words[plane]++;
        words_checked++;
        if (bank_write_data !== expected[index]) begin
          fail($sformatf("plane %0d vertex %0d: wrote %h, expected %h", plane, vertex,
                         bank_write_data, expected[index]));
        end
      end
    end

    // row ends
    if (frame_open && rst_n && update_valid && update_last) begin
      plane = int'(update_row);
      if (plane >= ROWS || row_ended[plane] || (plane > 0 && !row_ended[plane - 1])) begin
        fail($sformatf("stimulus: row %0d ends out of order", plane));
      end else begin
        if (previous_end_cycle >= 0 && cycle - previous_end_cycle < ROW_CYCLES) begin
          fail("stimulus: rows closer than 128 cycles");
        end
        if (previous_end_cycle >= 0 && cycle - previous_end_cycle == ROW_CYCLES) begin
          rows_of_minimum_length++;
        end
        if (update_column[4:3] == tile_index && update_column[2:0] == 3'd0 && update_z == 3'd0) begin
          rows_ending_on_zero++;
        end
        if (plane > 0 && row_words[plane - 1] != VERTICES) begin
          fail($sformatf("row %0d ends before the flush of row %0d (%0d words)", plane, plane - 1,
                         row_words[plane - 1]));
        end
        row_ended[plane] = 1'b1;
        previous_end_cycle = cycle;
        if (plane == ROWS - 1) begin
          done_due = 1'b1;
          done_cycle = cycle + DONE_LATENCY;
        end
      end
    end

    // done
    if (done === 1'b1) begin
      if (!done_due) begin
        fail("done with no frame due");
      end else if (cycle != done_cycle) begin
        fail($sformatf("done at cycle %0d, expected at %0d", cycle, done_cycle));
      end else begin
        for (int r = 0; r < ROWS; r++) begin
          if (row_words[r] != VERTICES) begin
            fail($sformatf("done with %0d words of row %0d", row_words[r], r));
          end
        end
        frames_done++;
      end
      done_due = 1'b0;
      frame_open = 1'b0;
    end else if (done_due && cycle >= done_cycle) begin
      fail($sformatf("no done at cycle %0d", done_cycle));
      done_due = 1'b0;
    end

    // start and reset
    if (rst_n !== 1'b1) begin
      if (frame_open) begin
        resets_in_flight++;
      end
      abandon_frame();
    end else if (start) begin
      if (frame_open) begin
        starts_in_flight++;
      end
      open_frame();
    end
  end

  // stimulus random numbers (xorshift, seeded by +seed=N)
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // Stimulus program, one entry per cycle, written before the run. Frames
  // are timed from the specified done latency, not from the outputs.
  typedef struct packed {
    logic       reset_n;
    logic       start;
    logic [3:0] shift;
    logic [1:0] tile_index;
    logic       valid;
    logic       last;
    logic [4:0] column;
    logic [2:0] z;
    logic [7:0] confidence;
    logic [9:0] u;
    logic [9:0] v;
    logic [7:0] dither;
    logic [4:0] row;
  } cycle_inputs;

  cycle_inputs stimulus [MAX_CYCLES];
  cycle_inputs next = '0;
  int          stimulus_length = 0;

  // generator state
  localparam int BUBBLE = -1;
  localparam int OTHER = -2;
  localparam int FILL = -3;
  localparam int ROW_END = -4;

  int drive_row = 0;
  int row_cycles = 0;
  int last_row_end = 0;
  int planned [ROWS * VERTICES];
  int cap = 16;
  bit recent_mine [1:4];
  int recent_vertex [1:4];
  int bubble_percent = 10;
  int other_percent = 30;
  int repeat_percent = 40;
  int pool = 8;
  bit maximum_values = 1'b0;
  bit shortest_rows = 1'b0;

  // One cycle: a bubble, an update to another tile, or an update to this
  // tile's vertex. A vertex that already has as many updates as a legal cell
  // holds is swapped for the next one, so no sum can overflow.
  function automatic void step(input int action, input bit last);
    int vertex;
    int index;

    if (stimulus_length == MAX_CYCLES) begin
      $fatal(1, "stimulus longer than %0d cycles", MAX_CYCLES);
    end
    next.valid = action != BUBBLE;
    next.last = last;
    next.row = 5'(drive_row);
    if (action >= 0) begin
      vertex = action;
      index = drive_row * VERTICES + vertex;
      for (int tries = 0; tries < VERTICES && planned[index] >= cap; tries++) begin
        vertex = (vertex + 1) % VERTICES;
        index = drive_row * VERTICES + vertex;
      end
      planned[index]++;
      next.column = {next.tile_index, 3'(vertex >> 3)};
      next.z = 3'(vertex);
    end else begin
      vertex = 0;
      next.column = {2'(int'(next.tile_index) + 1 + random_below(3)), 3'(random_below(8))};
      next.z = 3'(random_below(8));
    end
    if (maximum_values || random_below(8) == 0) begin
      next.confidence = 8'd255;
      next.u = 10'd1023;
      next.v = 10'd1023;
    end else begin
      next.confidence = 8'(random_below(256));
      next.u = 10'(random_below(1024));
      next.v = 10'(random_below(1024));
    end
    next.dither = 8'(random_below(1 << next.shift));
    if (last) begin
      last_row_end = stimulus_length;
    end
    stimulus[stimulus_length] = next;
    stimulus_length++;

    for (int d = 4; d > 1; d--) begin
      recent_mine[d] = recent_mine[d - 1];
      recent_vertex[d] = recent_vertex[d - 1];
    end
    recent_mine[1] = action >= 0;
    recent_vertex[1] = vertex;
    row_cycles++;
    next.start = 1'b0;
  endfunction

  function automatic void idle(input int cycles);
    repeat (cycles) begin
      step(BUBBLE, 1'b0);
    end
  endfunction

  function automatic int pick_vertex();
    int distance;

    if (random_below(100) < repeat_percent) begin
      distance = 1 + random_below(4);
      if (recent_mine[distance]) begin
        return recent_vertex[distance];
      end
    end
    if (random_below(4) == 0) begin
      return random_below(VERTICES);
    end
    return random_below(pool);
  endfunction

  function automatic int random_action();
    int choice;

    choice = random_below(100);
    if (choice < bubble_percent) begin
      return BUBBLE;
    end
    if (choice < bubble_percent + other_percent) begin
      return OTHER;
    end
    return pick_vertex();
  endfunction

  function automatic void fill_row(input int cycles);
    while (row_cycles < cycles) begin
      step(random_action(), 1'b0);
    end
  endfunction

  function automatic void begin_frame(input int product_shift, input int index, input int gap);
    next.shift = 4'(product_shift);
    next.tile_index = 2'(index);
    next.start = 1'b1;
    cap = product_shift == 0 ? 16 : 1 << (product_shift + 4);
    for (int i = 0; i < ROWS * VERTICES; i++) begin
      planned[i] = 0;
    end
    drive_row = 0;
    row_cycles = 0;
    idle(1 + gap);
    for (int d = 1; d <= 4; d++) begin
      recent_mine[d] = 1'b0;
    end
  endfunction

  // idle until the cycle after done, plus the given number of cycles
  function automatic void wait_done(input int extra);
    idle(last_row_end + DONE_LATENCY + extra + 1 - stimulus_length);
  endfunction

  // Rows of random length from 128 cycles. A row ends on this tile's vertex
  // 0, often just after other updates of vertex 0, on another of its
  // vertices, or on another tile's column.
  function automatic void random_rows(input int last_row);
    int length;
    int ending;
    int action;

    while (drive_row <= last_row) begin
      length = shortest_rows || random_below(2) == 0 ? ROW_CYCLES : ROW_CYCLES + random_below(96);
      ending = random_below(10);
      fill_row(length - 3);
      for (int tail = 2; tail >= 0; tail--) begin
        if (tail == 0) begin
          action = ending < 5 ? 0 : ending < 7 ? pick_vertex() : OTHER;
        end else if (ending < 3 && random_below(2) == 0) begin
          action = 0;
        end else begin
          action = random_action();
        end
        step(action, tail == 0);
      end
      drive_row++;
      row_cycles = 0;
    end
  endfunction

  function automatic void random_frame(input int product_shift, input int index);
    begin_frame(product_shift, index, random_below(3));
    random_rows(ROWS - 1);
    wait_done(1 + random_below(8));
  endfunction

  // Directed rows of 128 cycles. Numbers are this tile's vertices, and the
  // action before ROW_END ends the row.
  localparam int DIRECTED_LENGTH = 70;
  localparam int DIRECTED [DIRECTED_LENGTH] = '{
    // repeats of vertex 5 one to four cycles apart
    5, 5, 5, 5, BUBBLE, 5, OTHER, 9, 5, 9, 12, 33, 5, 9, 12, 33, 5, 9, 12, 33,
    BUBBLE, BUBBLE, BUBBLE, 33, FILL, OTHER, ROW_END,
    // vertex 0 in each of the last four cycles
    FILL, 0, 0, 0, 0, ROW_END,
    // vertex 0 of the new file right after the swap, and an end on vertex 0
    // three cycles after its previous update
    0, 0, 1, 0, FILL, 0, 1, OTHER, 0, ROW_END,
    // vertex 0 three cycles after the swap, and an end on vertex 0 two
    // cycles after its previous update
    BUBBLE, 2, 0, FILL, 0, 8, 0, ROW_END,
    // vertex 0 four cycles before an end on vertex 0
    0, BUBBLE, 0, FILL, 0, 1, 2, 3, 0, ROW_END,
    // vertex 0 in the last cycle before an end on another tile's column
    FILL, 0, OTHER, ROW_END,
    // an end on vertex 1 after repeats
    FILL, 1, 1, 1, ROW_END
  };

  function automatic void directed_frame();
    int tail;

    begin_frame(0, 1, 0);
    for (int i = 0; i < DIRECTED_LENGTH; i++) begin
      if (DIRECTED[i] == FILL) begin
        tail = 0;
        while (DIRECTED[i + 1 + tail] != ROW_END) begin
          tail++;
        end
        fill_row(ROW_CYCLES - tail);
      end else if (DIRECTED[i] == ROW_END) begin
        drive_row++;
        row_cycles = 0;
      end else begin
        step(DIRECTED[i], DIRECTED[i + 1] == ROW_END);
      end
    end

    // sixteen updates of the largest value to one vertex
    maximum_values = 1'b1;
    for (int i = 0; i < 16; i++) begin
      step(20, 1'b0);
    end
    maximum_values = 1'b0;
    fill_row(ROW_CYCLES - 1);
    step(OTHER, 1'b1);
    drive_row++;
    row_cycles = 0;

    // the other rows at the minimum length, dense
    bubble_percent = 0;
    other_percent = 10;
    repeat_percent = 60;
    pool = 4;
    shortest_rows = 1'b1;
    random_rows(ROWS - 1);
    shortest_rows = 1'b0;
    wait_done(4);
  endfunction

  function automatic void write_program();
    // power-up: every register and both register files start unknown or random
    next.reset_n = 1'b0;
    idle(RESET_CYCLES);
    next.reset_n = 1'b1;
    idle(4);

    directed_frame();

    // random frames over the product shifts and tile positions
    for (int frame = 0; frame < 9; frame++) begin
      bubble_percent = random_below(4) == 0 ? 0 : random_below(30);
      other_percent = random_below(60);
      repeat_percent = random_below(80);
      pool = 1 + random_below(16);
      random_frame(frame, (frame + 2) % 4);
    end

    // SPLAT again while updates and a flush are in flight, which the
    // partition rules never do, so the new frame must start from zero
    for (int attempt = 0; attempt < 2; attempt++) begin
      begin_frame(3, 2, 0);
      if (attempt == 0) begin
        random_rows(4);
        fill_row(10);
      end
      step(7, 1'b0);
      step(7, 1'b0);
    end
    random_rows(ROWS - 1);
    wait_done(3);

    // core reset while updates and a flush are in flight, then a new frame
    begin_frame(5, 3, 1);
    random_rows(6);
    fill_row(6);
    step(0, 1'b0);
    step(0, 1'b0);
    next.reset_n = 1'b0;
    idle(RESET_CYCLES);
    next.reset_n = 1'b1;
    idle(20);
    random_frame(5, 3);

    // SPLAT in the cycle after done
    begin_frame(8, 0, 0);
    random_rows(ROWS - 1);
    wait_done(0);
    begin_frame(1, 0, 0);
    random_rows(ROWS - 1);
    wait_done(8);
  endfunction

  // run
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    write_program();

    // Inputs change a fifth of a cycle after the edge. With Verilator, a
    // change at the edge itself reaches the flops behind the clock gate in
    // the same edge.
    for (int i = 0; i < stimulus_length; i++) begin
      @(posedge clk);
      #0.2;
      rst_n = stimulus[i].reset_n;
      start = stimulus[i].start;
      shift = stimulus[i].shift;
      tile_index = stimulus[i].tile_index;
      update_valid = stimulus[i].valid;
      update_last = stimulus[i].last;
      update_column = stimulus[i].column;
      update_z = stimulus[i].z;
      update_confidence = stimulus[i].confidence;
      update_u = stimulus[i].u;
      update_v = stimulus[i].v;
      update_dither = stimulus[i].dither;
      update_row = stimulus[i].row;
    end
    @(posedge clk);
    @(posedge clk);

    // every case must have been reached
    $display("frames %0d, updates %0d, words %0d, cycles %0d", frames_done, updates_accepted,
             words_checked, cycle);
    $display("repeats 1 to 4 cycles apart %0d %0d %0d %0d, across a file swap %0d",
             repeats[1], repeats[2], repeats[3], repeats[4], repeats_other_file);
    $display("rows ending on vertex 0 %0d, rows of 128 cycles %0d, starts and resets in flight %0d %0d",
             rows_ending_on_zero, rows_of_minimum_length, starts_in_flight, resets_in_flight);
    if (frames_done != 14) begin
      fail($sformatf("%0d frames done, expected 14", frames_done));
    end
    if (repeats[1] == 0 || repeats[2] == 0 || repeats[3] == 0 || repeats[4] == 0
        || repeats_other_file == 0 || rows_ending_on_zero == 0 || rows_of_minimum_length == 0
        || starts_in_flight == 0 || resets_in_flight == 0) begin
      fail("a case was not reached");
    end

    if (errors == 0) begin
      $display("PASS tile_splat");
    end else begin
      $display("FAIL tile_splat: %0d errors", errors);
    end
    $finish;
  end

endmodule
