// Refill of one grid row into the slice cache. Each tile's words are counted
// on their own, and the count gives the local vertex, its macro and its
// address. The tiles must send in step, because only then do the four words
// of a cycle fall in four different macros. Words outside a refill or past the
// 64th of a tile are dropped, and the done pulse follows the last cache write.
module unit_refill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         clear,
  input  logic         row_odd,

  input  logic [3:0]   rfl_valid,
  input  logic [111:0] rfl_data,

  output logic [7:0]   write_enable,
  output logic [5:0]   write_address [8],
  output logic [27:0]  write_data [8],
  output logic         ctl_done
);

  // input register
  logic [3:0]  word_valid;
  logic [27:0] word [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= rfl_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      word[t] <= rfl_data[28 * t +: 28];
    end
  end

  // refill state
  logic       active;
  logic       parity;
  logic [6:0] count [4];
  logic       complete;

  assign complete = count[0][6] && count[1][6] && count[2][6] && count[3][6];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (complete) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      parity <= row_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_done <= 1'b0;
    end else begin
      ctl_done <= active && complete;
    end
  end

  // tile t sends local vertex (c + 16 t) mod 64 as its c-th word
  logic [3:0] accept;
  logic [5:0] vertex [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      accept[t] = word_valid[t] && active && !count[t][6];
      vertex[t] = {count[t][5:4] + 2'(t), count[t][3:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n || start) begin
        count[t] <= '0;
      end else if (accept[t]) begin
        count[t] <= count[t] + 7'd1;
      end
    end
  end

  // macro {x mod 2, y mod 2, z mod 2}, address (x div 2) * 4 + z div 2
  logic [7:0] hit [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      hit[t] = '0;
      hit[t][{vertex[t][5], parity, vertex[t][4]}] = accept[t];
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      write_enable[m] = 1'b0;
      write_address[m] = '0;
      write_data[m] = '0;
      for (int t = 0; t < 4; t++) begin
        write_enable[m] = write_enable[m] | hit[t][m];
        write_address[m] = write_address[m] | ({6{hit[t][m]}} & {2'(t), vertex[t][3:0]});
        write_data[m] = write_data[m] | ({28{hit[t][m]}} & word[t]);
      end
    end
  end

endmodule
