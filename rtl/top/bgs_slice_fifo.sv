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
  logic        head_free;
  logic        head_from_entry;
  logic        head_from_input;
  logic        push;
  logic [19:0] entry_head;

  assign pop = out_valid & out_ready;
  assign stored = (count != 4'd0);
  assign head_free = pop | ~out_valid;
  assign head_from_entry = head_free & stored;
  assign head_from_input = head_free & ~stored & write_valid;
  assign push = write_valid & ~head_from_input;
  assign entry_head = entry[read_pointer];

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

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_from_entry) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + 4'(push) - 4'(head_from_entry);
    end
  end

  // head
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_from_entry | head_from_input | (out_valid & ~pop);
    end
    if (head_from_entry) begin
      out_data <= entry_head;
    end else if (head_from_input) begin
      out_data <= write_data;
    end
  end

endmodule
