// Slice stream edge registers, credits and row-pair tracking.
// The pipeline behind slice_in_ready never stalls, so ready is a flop fed by
// a credit counter with one credit per output FIFO entry. The edge counts
// accepted pixels against the geometry, drops ready after the last pixel of
// each row pair and asks the sequencer for the refill of the next grid row.
// Ready returns when the unit reports the refill written.
module bgs_east_edge (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  cell_w,
  input  logic [6:0]  cell_h,
  input  logic        slice_open,
  input  logic        unit_done,
  output logic        refill_request,
  output logic [4:0]  refill_row,
  output logic        slice_finished,
  input  logic        slice_in_valid,
  output logic        slice_in_ready,
  input  logic [9:0]  slice_in_luma,
  output logic        slice_out_valid,
  input  logic        slice_out_ready,
  output logic [19:0] slice_out_chroma,
  output logic        slc_in_valid,
  output logic [9:0]  slc_in_luma,
  input  logic        slc_out_valid,
  input  logic [19:0] slc_out_chroma
);

  localparam logic [3:0] CREDITS = 4'd12;

  logic [10:0] pixel_last;
  logic [6:0]  cell_line_last;
  logic [6:0]  pair_line;
  logic [10:0] pixels_left;
  logic [6:0]  cell_line;
  logic [4:0]  cell_row;
  logic [6:0]  next_cell_line;
  logic [4:0]  next_cell_row;
  logic        pair_line_flag;
  logic        final_line_flag;
  logic        line_end;
  logic        pair_end;
  logic        frame_end;
  logic        open;
  logic        waiting;
  logic        complete;
  logic [3:0]  credits;
  logic        take;
  logic        give;
  logic        ready_if_take;
  logic        ready_if_idle;

  typedef struct packed {
    logic [10:0] pixels_left;
    logic [6:0]  cell_line;
    logic [4:0]  cell_row;
    logic        pair_line_flag;
    logic        final_line_flag;
    logic        open;
    logic        waiting;
    logic        complete;
    logic        refill_request;
  } edge_state_t;

  edge_state_t state_if_take;
  edge_state_t state_if_idle;
  edge_state_t state_if_valid;

  // geometry: 32 cw pixels a line, ch lines a cell row, and the line in the
  // cell after which the next line needs the next row pair
  always_ff @(posedge core_clk) begin
    pixel_last <= {cell_w[5:0] - 6'd1, 5'b11111};
    cell_line_last <= cell_h - 7'd1;
    pair_line <= {1'b0, cell_h[6:1]} - 7'd1;
  end

  assign take = slice_in_valid & slice_in_ready;
  assign line_end = (pixels_left == 11'd0);
  assign pair_end = line_end & pair_line_flag;
  assign frame_end = line_end & final_line_flag;

  // position of the next accepted pixel
  assign next_cell_line = (cell_line == cell_line_last) ? 7'd0 : cell_line + 7'd1;
  assign next_cell_row = (cell_line == cell_line_last) ? cell_row + 5'd1 : cell_row;

  // The counter and phase registers have both next states worked out from
  // registers alone, for a taken pixel and for an idle cycle, with reset
  // and slice_open already applied. slice_in_valid then picks one in the
  // last mux before the flop, because the east ports leave about 320 ps
  // inside the block.

  // next state without a pixel
  always_comb begin
    state_if_idle = '0;
    if (rst_n) begin
      state_if_idle.open = slice_open | open;
      state_if_idle.waiting = waiting & ~unit_done;
      state_if_idle.complete = complete & ~slice_open;
      if (slice_open) begin
        state_if_idle.pixels_left = pixel_last;
      end else begin
        state_if_idle.pixels_left = pixels_left;
        state_if_idle.cell_line = cell_line;
        state_if_idle.cell_row = cell_row;
        state_if_idle.pair_line_flag = pair_line_flag;
        state_if_idle.final_line_flag = final_line_flag;
      end
    end
  end

  // next state with a pixel
  always_comb begin
    state_if_take = state_if_idle;
    if (rst_n) begin
      state_if_take.open = slice_open | (open & ~frame_end);
      state_if_take.waiting = (waiting & ~unit_done) | pair_end;
      state_if_take.complete = (complete & ~slice_open) | frame_end;
      state_if_take.refill_request = pair_end;
      if (!slice_open) begin
        if (line_end) begin
          state_if_take.pixels_left = pixel_last;
          state_if_take.cell_line = next_cell_line;
          state_if_take.cell_row = next_cell_row;
          state_if_take.pair_line_flag = (next_cell_line == pair_line) & (next_cell_row >= 5'd1) & (next_cell_row <= 5'd22);
          state_if_take.final_line_flag = (next_cell_line == cell_line_last) & (next_cell_row == 5'd23);
        end else begin
          state_if_take.pixels_left = pixels_left - 11'd1;
        end
      end
    end
  end

  assign state_if_valid = slice_in_ready ? state_if_take : state_if_idle;

  // counter and phase registers
  always_ff @(posedge core_clk) begin
    pixels_left <= slice_in_valid ? state_if_valid.pixels_left : state_if_idle.pixels_left;
    cell_line <= slice_in_valid ? state_if_valid.cell_line : state_if_idle.cell_line;
    cell_row <= slice_in_valid ? state_if_valid.cell_row : state_if_idle.cell_row;
    pair_line_flag <= slice_in_valid ? state_if_valid.pair_line_flag : state_if_idle.pair_line_flag;
    final_line_flag <= slice_in_valid ? state_if_valid.final_line_flag : state_if_idle.final_line_flag;
    open <= slice_in_valid ? state_if_valid.open : state_if_idle.open;
    waiting <= slice_in_valid ? state_if_valid.waiting : state_if_idle.waiting;
    complete <= slice_in_valid ? state_if_valid.complete : state_if_idle.complete;
    refill_request <= slice_in_valid ? state_if_valid.refill_request : state_if_idle.refill_request;
    refill_row <= cell_row + 5'd1;
  end

  assign slice_finished = complete & (credits == CREDITS);

  // Credits and ready. We let the two late port inputs, slice_in_valid and
  // slice_out_ready, enter only the last gates, because the east ports leave
  // about 320 ps inside the block.
  assign ready_if_take = ~frame_end & ~pair_end & (give | (credits != 4'd1));
  assign ready_if_idle = (open | slice_open) & ~(waiting & ~unit_done) & (give | (credits != 4'd0));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      slice_in_ready <= 1'b0;
    end else begin
      if (take && !give) begin
        credits <= credits - 4'd1;
      end else if (give && !take) begin
        credits <= credits + 4'd1;
      end
      slice_in_ready <= take ? ready_if_take : ready_if_idle;
    end
  end

  // input register, straight to the unit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slc_in_valid <= 1'b0;
    end else begin
      slc_in_valid <= take;
    end
    slc_in_luma <= slice_in_luma;
  end

  // output FIFO, its head is the output register
  bgs_slice_fifo u_fifo (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_valid(slc_out_valid),
    .write_data (slc_out_chroma),
    .out_valid  (slice_out_valid),
    .out_data   (slice_out_chroma),
    .out_ready  (slice_out_ready),
    .pop        (give)
  );

endmodule
