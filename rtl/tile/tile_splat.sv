// Splat row accumulator. Updates to the tile's columns are weighted, dithered and
// shifted, then added into the register file of the current grid row in the cycle
// after the registered read data. The sum is written back from a register a cycle
// later, and the three newer sums in flight to the same vertex are forwarded, so
// repeated vertices never stall. At the last update of a row the register files swap
// and the finished row is flushed to its bank in 64 cycles while the next row
// accumulates. A bitmap per register file marks the vertices written since the row
// began, and unmarked vertices read as zero.
module tile_splat (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_index,
  input  logic [3:0]  shift,
  input  logic        start,
  input  logic        update_valid,
  input  logic        update_last,
  input  logic [4:0]  update_column,
  input  logic [2:0]  update_z,
  input  logic [7:0]  update_confidence,
  input  logic [9:0]  update_u,
  input  logic [9:0]  update_v,
  input  logic [7:0]  update_dither,
  input  logic [4:0]  update_row,
  output logic        busy,
  output logic        clock_enable,
  output logic        done,
  output logic        rf_read_enable [2],
  output logic [5:0]  rf_read_address [2],
  input  logic [63:0] rf_read_data [2],
  output logic        rf_write_enable [2],
  output logic [5:0]  rf_write_address,
  output logic [63:0] rf_write_data,
  output logic        bank_write_valid,
  output logic [4:0]  bank_write_plane,
  output logic [5:0]  bank_write_vertex,
  output logic [63:0] bank_write_data
);

  // row state
  logic       active;
  logic       fill_file;
  logic [5:0] vertex;
  logic       accept;
  logic       row_end;
  logic       finish;

  assign vertex = {update_column[2:0], update_z};
  assign accept = active && update_valid && update_column[4:3] == tile_index;
  assign row_end = active && update_valid && update_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fill_file <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      fill_file <= 1'b0;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (row_end) begin
        fill_file <= !fill_file;
      end
    end
  end

  assign busy = active;
  assign clock_enable = active || start;

  // pipeline control
  logic product_valid;
  logic product_last;
  logic sum_valid;
  logic sum_last;
  logic written_valid;
  logic written_last;
  logic landed_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      written_valid <= 1'b0;
      written_last <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      product_valid <= accept;
      product_last <= row_end;
      sum_valid <= product_valid;
      sum_last <= product_last;
      written_valid <= sum_valid;
      written_last <= sum_last;
      landed_valid <= written_valid;
    end
  end

  // weighted products
  logic [63:0] touched [2];
  logic        product_file;
  logic [5:0]  product_vertex;
  logic [4:0]  product_row;
  logic        product_touched;
  logic [17:0] product_u;
  logic [17:0] product_v;
  logic [7:0]  product_confidence;
  logic [7:0]  product_dither;

  always_ff @(posedge gated_clk) begin
    product_file <= fill_file;
    product_vertex <= vertex;
    product_row <= update_row;
    product_touched <= touched[fill_file][vertex];
    product_u <= update_confidence * update_u;
    product_v <= update_confidence * update_v;
    product_confidence <= update_confidence;
    product_dither <= update_dither;
  end

  // dither and shift, forwarding decisions
  logic        sum_file;
  logic [5:0]  sum_vertex;
  logic [4:0]  sum_row;
  logic        newer_match;
  logic        older_match;
  logic        oldest_match;
  logic        take_newer;
  logic        take_older;
  logic        take_oldest;
  logic [1:0]  take_stored;
  logic [17:0] share_u;
  logic [17:0] share_v;
  logic [7:0]  sum_confidence;
  logic        written_file;
  logic [5:0]  written_vertex;
  logic        landed_file;
  logic [5:0]  landed_vertex;

  assign newer_match = sum_valid && product_file == sum_file && product_vertex == sum_vertex;
  assign older_match = written_valid && product_file == written_file && product_vertex == written_vertex;
  assign oldest_match = landed_valid && product_file == landed_file && product_vertex == landed_vertex;

  always_ff @(posedge gated_clk) begin
    sum_file <= product_file;
    sum_vertex <= product_vertex;
    sum_row <= product_row;
    take_newer <= newer_match;
    take_older <= older_match && !newer_match;
    take_oldest <= oldest_match && !newer_match && !older_match;
    take_stored[0] <= product_touched && !newer_match && !older_match && !oldest_match && !product_file;
    take_stored[1] <= product_touched && !newer_match && !older_match && !oldest_match && product_file;
    share_u <= (product_u + 18'(product_dither)) >> shift;
    share_v <= (product_v + 18'(product_dither)) >> shift;
    sum_confidence <= product_confidence;
    written_file <= sum_file;
    written_vertex <= sum_vertex;
    landed_file <= written_file;
    landed_vertex <= written_vertex;
  end

  // touched bitmaps
  always_ff @(posedge gated_clk) begin
    if (start) begin
      touched[0] <= '0;
      touched[1] <= '0;
    end else begin
      if (row_end) begin
        touched[!fill_file] <= '0;
      end
      if (sum_valid) begin
        touched[sum_file][sum_vertex] <= 1'b1;
      end
    end
  end

  // Accumulate. The four candidate sums are formed in parallel and chosen last, to
  // keep the wide select fan-out off the path from the register file read data.
  logic [63:0] stored;
  logic [63:0] from_newer;
  logic [63:0] from_older;
  logic [63:0] from_oldest;
  logic [63:0] from_stored;
  logic [63:0] sum;
  logic [63:0] newer_sum;
  logic [63:0] older_sum;
  logic [63:0] oldest_sum;

  // The shares come in as arguments: Icarus re-evaluates a continuous
  // assignment only when its arguments change, and summed stale shares.
  function automatic logic [63:0] accumulate(input logic [63:0] base, input logic [17:0] add_u,
                                             input logic [17:0] add_v, input logic [7:0] add_weight);
    return {base[63:42] + 22'(add_v), base[41:20] + 22'(add_u), base[19:0] + 20'(add_weight)};
  endfunction

  assign stored = (rf_read_data[0] & {64{take_stored[0]}}) | (rf_read_data[1] & {64{take_stored[1]}});
  assign from_newer = accumulate(newer_sum, share_u, share_v, sum_confidence);
  assign from_older = accumulate(older_sum, share_u, share_v, sum_confidence);
  assign from_oldest = accumulate(oldest_sum, share_u, share_v, sum_confidence);
  assign from_stored = accumulate(stored, share_u, share_v, sum_confidence);

  always_comb begin
    if (take_newer) begin
      sum = from_newer;
    end else if (take_older) begin
      sum = from_older;
    end else if (take_oldest) begin
      sum = from_oldest;
    end else begin
      sum = from_stored;
    end
  end

  always_ff @(posedge gated_clk) begin
    newer_sum <= sum;
    older_sum <= newer_sum;
    oldest_sum <= older_sum;
  end

  // flush of the finished row
  logic       flush_active;
  logic [5:0] flush_vertex;
  logic       flush_file;
  logic [4:0] flush_plane;
  logic       drain_valid [2];
  logic [5:0] drain_vertex [2];
  logic       drain_touched [2];

  // The flush starts at written_last, a cycle after its file and plane are taken,
  // because the last write of the row lands only then.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      flush_active <= 1'b0;
      flush_vertex <= '0;
      drain_valid[0] <= 1'b0;
      drain_valid[1] <= 1'b0;
    end else begin
      if (written_last) begin
        flush_active <= 1'b1;
        flush_vertex <= '0;
      end else if (flush_active) begin
        flush_vertex <= flush_vertex + 6'd1;
        if (flush_vertex == 6'd63) begin
          flush_active <= 1'b0;
        end
      end
      drain_valid[0] <= flush_active;
      drain_valid[1] <= drain_valid[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_last) begin
      flush_file <= sum_file;
      flush_plane <= sum_row;
    end
    drain_vertex[0] <= flush_vertex;
    drain_vertex[1] <= drain_vertex[0];
    drain_touched[0] <= touched[flush_file][flush_vertex];
    drain_touched[1] <= drain_touched[0];
  end

  assign bank_write_valid = drain_valid[1];
  assign bank_write_plane = flush_plane;
  assign bank_write_vertex = drain_vertex[1];
  assign bank_write_data = drain_touched[1] ? rf_read_data[flush_file] : '0;

  assign finish = drain_valid[1] && drain_vertex[1] == 6'd63 && flush_plane == 5'd23;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  // register file ports
  always_comb begin
    for (int file = 0; file < 2; file++) begin
      logic flushing;

      flushing = flush_active && int'(flush_file) == file;
      rf_read_enable[file] = flushing || (accept && int'(fill_file) == file);
      rf_read_address[file] = flushing ? flush_vertex : vertex;
      rf_write_enable[file] = written_valid && int'(written_file) == file;
    end
  end

  // Write back from the registered sum, so that no macro write pin waits on the
  // accumulate. A read issued up to three cycles after an update misses its write,
  // hence the third forwarded sum.
  assign rf_write_address = written_vertex;
  assign rf_write_data = newer_sum;

endmodule
