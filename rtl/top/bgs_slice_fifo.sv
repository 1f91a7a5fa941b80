// Slice output FIFO. The head entry is the output register, so a pixel
// written while the FIFO is empty is presented right after that edge, and
// eleven stored entries behind it make twelve in all. Each stored entry has
// its own clock gate. The entry under the write pointer is written on every
// input beat, and the pointer moves only when the pixel did not go straight
// to the head, which keeps the late slice_out_ready off the gate enables.
module bgs_slice_fifo (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [19:0] write_data,
  output logic        out_valid,
  output logic [19:0] out_data,
  input  logic        out_ready,
  output logic        pop
);

  localparam int DEPTH = 11;

  logic [19:0] entry [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  count;
  logic        stored;
  logic [19:0] entry_head;
  logic [19:0] head_data;

  // Next state for each value of out_ready
  logic [1:0]  head_free;
  logic [1:0]  head_from_entry;
  logic [1:0]  head_from_input;
  logic [1:0]  push;
  logic [1:0]  next_out_valid;
  logic [3:0]  next_write_pointer [2];
  logic [3:0]  next_read_pointer [2];
  logic [3:0]  next_count [2];

  assign pop = out_valid & out_ready;
  assign stored = (count != 4'd0);
  assign entry_head = entry[read_pointer];
  assign head_data = stored ? entry_head : write_data;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [19:0] data;

    clock_gate u_gate (
      .clk      (core_clk),
      .rst_n    (rst_n),
      .enable   (write_valid && write_pointer == 4'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // slice_out_ready arrives late in the cycle, so the next state is worked
  // out from the registers for both of its values and out_ready only picks
  // one at the flops.
  for (genvar ready = 0; ready < 2; ready++) begin : g_next
    assign head_free[ready] = (ready == 1) | ~out_valid;
    assign head_from_entry[ready] = head_free[ready] & stored;
    assign head_from_input[ready] = head_free[ready] & ~stored & write_valid;
    assign push[ready] = write_valid & ~head_from_input[ready];
    assign next_out_valid[ready] = head_free[ready] ? (stored | write_valid) : out_valid;
    assign next_write_pointer[ready] = !push[ready] ? write_pointer
        : (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
    assign next_read_pointer[ready] = !head_from_entry[ready] ? read_pointer
        : (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
    assign next_count[ready] = count + 4'(push[ready]) - 4'(head_from_entry[ready]);
  end

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= next_write_pointer[out_ready];
      read_pointer <= next_read_pointer[out_ready];
      count <= next_count[out_ready];
    end
  end

  // head
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= next_out_valid[out_ready];
    end
    if (head_from_entry[out_ready] | head_from_input[out_ready]) begin
      out_data <= head_data;
    end
  end

endmodule
