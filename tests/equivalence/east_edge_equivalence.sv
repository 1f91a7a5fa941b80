// East edge against its reference, cycle for cycle from any state they share
module east_edge_equivalence (
  input logic        core_clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [6:0]  cell_w,
  input logic [6:0]  cell_h,
  input logic        slice_open,
  input logic        unit_done,
  input logic        slice_in_valid,
  input logic [9:0]  slice_in_luma,
  input logic        slice_out_ready,
  input logic        slc_out_valid,
  input logic [19:0] slc_out_chroma
);

  typedef struct packed {
    logic        refill_request;
    logic [4:0]  refill_row;
    logic        slice_finished;
    logic        slice_in_ready;
    logic        slice_out_valid;
    logic [19:0] slice_out_chroma;
    logic        slc_in_valid;
    logic [9:0]  slc_in_luma;
  } edge_outputs_t;

  edge_outputs_t reference_out;
  edge_outputs_t revised_out;

  bgs_east_edge_prechange reference (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cell_w          (cell_w),
    .cell_h          (cell_h),
    .slice_open      (slice_open),
    .unit_done       (unit_done),
    .refill_request  (reference_out.refill_request),
    .refill_row      (reference_out.refill_row),
    .slice_finished  (reference_out.slice_finished),
    .slice_in_valid  (slice_in_valid),
    .slice_in_ready  (reference_out.slice_in_ready),
    .slice_in_luma   (slice_in_luma),
    .slice_out_valid (reference_out.slice_out_valid),
    .slice_out_ready (slice_out_ready),
    .slice_out_chroma(reference_out.slice_out_chroma),
    .slc_in_valid    (reference_out.slc_in_valid),
    .slc_in_luma     (reference_out.slc_in_luma),
    .slc_out_valid   (slc_out_valid),
    .slc_out_chroma  (slc_out_chroma)
  );

  bgs_east_edge revised (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cell_w          (cell_w),
    .cell_h          (cell_h),
    .slice_open      (slice_open),
    .unit_done       (unit_done),
    .refill_request  (revised_out.refill_request),
    .refill_row      (revised_out.refill_row),
    .slice_finished  (revised_out.slice_finished),
    .slice_in_valid  (slice_in_valid),
    .slice_in_ready  (revised_out.slice_in_ready),
    .slice_in_luma   (slice_in_luma),
    .slice_out_valid (revised_out.slice_out_valid),
    .slice_out_ready (slice_out_ready),
    .slice_out_chroma(revised_out.slice_out_chroma),
    .slc_in_valid    (revised_out.slc_in_valid),
    .slc_in_luma     (revised_out.slc_in_luma),
    .slc_out_valid   (slc_out_valid),
    .slc_out_chroma  (slc_out_chroma)
  );

  // The output FIFO is left out as a black box, because both edges use the
  // same module and it sees only their ports. Its outputs are therefore one
  // free value that both edges share.
  always_comb begin
    assume (reference.give == revised.give);
    assume (reference_out.slice_out_valid == revised_out.slice_out_valid);
    assume (reference_out.slice_out_chroma == revised_out.slice_out_chroma);
  end

  // every register of the edge
  logic state_equal;

  assign state_equal = reference.pixel_last == revised.pixel_last
      && reference.cell_line_last == revised.cell_line_last
      && reference.pair_line == revised.pair_line
      && reference.pixels_left == revised.pixels_left
      && reference.cell_line == revised.cell_line
      && reference.cell_row == revised.cell_row
      && reference.pair_line_flag == revised.pair_line_flag
      && reference.final_line_flag == revised.final_line_flag
      && reference.open == revised.open
      && reference.waiting == revised.waiting
      && reference.complete == revised.complete
      && reference.refill_request == revised.refill_request
      && reference.refill_row == revised.refill_row
      && reference.credits == revised.credits
      && reference.slice_in_ready == revised.slice_in_ready
      && reference.slc_in_valid == revised.slc_in_valid
      && reference.slc_in_luma == revised.slc_in_luma;

  // common start state, otherwise free
  logic first_cycle = 1'b1;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (state_equal);
    end
    assert (state_equal);
    assert (reference_out == revised_out);
  end

endmodule
