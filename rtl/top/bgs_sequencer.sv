// Frame sequencer in the core domain.
// A start runs the frame's phases in order: splat, normalize, the Jacobi
// iterations and slice. Each tile command waits until all four tiles have
// pulsed ctl_done, and each refill waits for the unit's ctl_done. During the
// slice pass the east edge asks for the refills and reports when the last
// output has left, which ends the frame.
module bgs_sequencer
  import bgs_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [6:0] cell_w,
  input  logic [6:0] cell_h,
  input  logic [3:0] iterations,
  input  logic [3:0] tile_done,
  input  logic       unit_done,
  input  logic       refill_request,
  input  logic [4:0] refill_row,
  input  logic       slice_finished,
  output logic       idle,
  output logic       busy,
  output logic       frame_done,
  output logic       splat_open,
  output logic       slice_open,
  output logic       ctl_tile_valid,
  output logic       ctl_unit_valid,
  output logic [2:0] ctl_cmd,
  output logic [4:0] ctl_row,
  output logic [3:0] cfg_shift
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_SPLAT,
    STATE_SPLAT_OPEN,
    STATE_SPLAT_WAIT,
    STATE_NORMALIZE,
    STATE_NORMALIZE_WAIT,
    STATE_ITERATE,
    STATE_ITERATE_WAIT,
    STATE_SLICE,
    STATE_REFILL_FIRST,
    STATE_REFILL_FIRST_WAIT,
    STATE_REFILL_SECOND,
    STATE_REFILL_SECOND_WAIT,
    STATE_SLICE_OPEN,
    STATE_SLICE_RUN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  prepare_count;
  logic [3:0]  iterations_left;
  logic [3:0]  done_seen;
  logic        tiles_done;
  logic        tile_command;
  logic        unit_command;
  logic [2:0]  command;
  logic [4:0]  command_row;
  logic [12:0] area;
  logic [12:0] area_minus_one;
  logic [3:0]  area_bits;

  // product shift, two registers behind the shadows
  always_ff @(posedge core_clk) begin
    area <= cell_w * cell_h;
  end

  assign area_minus_one = area - 13'd1;

  always_comb begin
    area_bits = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (area_minus_one[i]) begin
        area_bits = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_shift <= (area_bits > 4'd4) ? area_bits - 4'd4 : 4'd0;
  end

  // tile done pulses
  assign tiles_done = &(done_seen | tile_done);

  // phases
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_PREPARE;
        end
      end
      STATE_PREPARE: begin
        if (prepare_count == 2'd0) begin
          state_next = STATE_SPLAT;
        end
      end
      STATE_SPLAT: begin
        state_next = STATE_SPLAT_OPEN;
      end
      STATE_SPLAT_OPEN: begin
        state_next = STATE_SPLAT_WAIT;
      end
      STATE_SPLAT_WAIT: begin
        if (tiles_done) begin
          state_next = STATE_NORMALIZE;
        end
      end
      STATE_NORMALIZE: begin
        state_next = STATE_NORMALIZE_WAIT;
      end
      STATE_NORMALIZE_WAIT, STATE_ITERATE_WAIT: begin
        if (tiles_done && iterations_left == 4'd0) begin
          state_next = STATE_SLICE;
        end else if (tiles_done) begin
          state_next = STATE_ITERATE;
        end
      end
      STATE_ITERATE: begin
        state_next = STATE_ITERATE_WAIT;
      end
      STATE_SLICE: begin
        state_next = STATE_REFILL_FIRST;
      end
      STATE_REFILL_FIRST: begin
        state_next = STATE_REFILL_FIRST_WAIT;
      end
      STATE_REFILL_FIRST_WAIT: begin
        if (unit_done) begin
          state_next = STATE_REFILL_SECOND;
        end
      end
      STATE_REFILL_SECOND: begin
        state_next = STATE_REFILL_SECOND_WAIT;
      end
      STATE_REFILL_SECOND_WAIT: begin
        if (unit_done) begin
          state_next = STATE_SLICE_OPEN;
        end
      end
      STATE_SLICE_OPEN: begin
        state_next = STATE_SLICE_RUN;
      end
      STATE_SLICE_RUN: begin
        if (slice_finished) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      prepare_count <= 2'd0;
      iterations_left <= 4'd0;
      done_seen <= 4'd0;
    end else begin
      state <= state_next;
      if (start) begin
        busy <= 1'b1;
      end else if (frame_done) begin
        busy <= 1'b0;
      end
      if (start) begin
        prepare_count <= 2'd2;
      end else if (prepare_count != 2'd0) begin
        prepare_count <= prepare_count - 2'd1;
      end
      if (state == STATE_NORMALIZE) begin
        iterations_left <= iterations;
      end else if (state == STATE_ITERATE) begin
        iterations_left <= iterations_left - 4'd1;
      end
      if (tile_command) begin
        done_seen <= 4'd0;
      end else begin
        done_seen <= done_seen | tile_done;
      end
    end
  end

  assign idle = (state == STATE_IDLE);
  assign frame_done = (state == STATE_SLICE_RUN) & slice_finished;
  assign splat_open = (state == STATE_SPLAT_OPEN);
  assign slice_open = (state == STATE_SLICE_OPEN);

  // control bus
  always_comb begin
    tile_command = 1'b0;
    unit_command = 1'b0;
    command = 3'd0;
    command_row = 5'd0;
    case (state)
      STATE_SPLAT: begin
        tile_command = 1'b1;
        unit_command = 1'b1;
        command = CMD_SPLAT;
      end
      STATE_NORMALIZE: begin
        tile_command = 1'b1;
        command = CMD_NORMALIZE;
      end
      STATE_ITERATE: begin
        tile_command = 1'b1;
        command = CMD_ITERATE;
      end
      STATE_SLICE: begin
        unit_command = 1'b1;
        command = CMD_SLICE;
      end
      STATE_REFILL_FIRST: begin
        tile_command = 1'b1;
        unit_command = 1'b1;
        command = CMD_REFILL;
      end
      STATE_REFILL_SECOND: begin
        tile_command = 1'b1;
        unit_command = 1'b1;
        command = CMD_REFILL;
        command_row = 5'd1;
      end
      STATE_SLICE_RUN: begin
        tile_command = refill_request;
        unit_command = refill_request;
        command = CMD_REFILL;
        command_row = refill_row;
      end
      default: begin
        command = 3'd0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctl_tile_valid <= 1'b0;
      ctl_unit_valid <= 1'b0;
    end else begin
      ctl_tile_valid <= tile_command;
      ctl_unit_valid <= unit_command;
    end
    ctl_cmd <= command;
    ctl_row <= command_row;
  end

endmodule
