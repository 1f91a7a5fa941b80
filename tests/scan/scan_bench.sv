// Scan shift testbench for one level's gate netlist
`timescale 1ns / 1ps

module scan_bench;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int BURST = `SCAN_BURST;
  localparam int LIMIT = `SCAN_LIMIT;
  localparam int SETTLE = 64;
  localparam realtime PERIOD = 10.0;

  logic              scan_clock = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .scan_clock(scan_clock),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // scan_en timing
  // The flow does not time scan_en at speed, so it may change only while
  // the clock is low and one whole shift period before the next rising edge.
  realtime scan_en_changed = 0.0;
  int      violations = 0;

  always @(scan_en) begin
    assert (scan_clock === 1'b0)
    else begin
      $error("scan_en changed to %b while the scan clock was high", scan_en);
      violations++;
    end
    scan_en_changed = $realtime;
  end

  always @(posedge scan_clock) begin
    assert ($realtime - scan_en_changed >= PERIOD)
    else begin
      $error("clock edge %0.1f ns after scan_en changed", $realtime - scan_en_changed);
      violations++;
    end
  end

  // pattern sources
  // One 32-bit Galois LFSR a chain, each from its own seed
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
  end

  // shift
  // Each chain gets a random burst and then zeros. Behind the burst the
  // chain settles, so only the flops that hold the burst toggle, which
  // keeps the event count of the gate-level run low. scan_in is applied and
  // scan_out sampled in the low phase, just before each rising edge, so a
  // chain of n flops returns the bit applied n edges earlier.
  //
  // Every flop starts unknown, so a chain's output turns known when the
  // first burst bit reaches it. The run ends once every chain has returned
  // its whole burst and some settled bits, or at LIMIT cycles.
  int trace;
  string trace_name;
  int known_from [CHAINS];
  int cycles;
  bit finished;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "no +trace=FILE given");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_name);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      known_from[chain] = -1;
    end

    #(PERIOD);
    scan_en = 1'b1;
    #(PERIOD);

    cycles = 0;
    finished = 1'b0;
    while (cycles < LIMIT && !finished) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycles < BURST ? lfsr[chain][0] : 1'b0;
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      #(PERIOD / 2);
      $fdisplay(trace, "%b %b", scan_in, scan_out);

      finished = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (known_from[chain] < 0 && !$isunknown(scan_out[chain])) begin
          known_from[chain] = cycles;
        end
        if (known_from[chain] < 0 || cycles - known_from[chain] < BURST + SETTLE) begin
          finished = 1'b0;
        end
      end

      scan_clock = 1'b1;
      #(PERIOD / 2);
      scan_clock = 1'b0;
      cycles++;
    end

    // scan_en falls as it would before a capture cycle
    #(PERIOD / 4);
    scan_en = 1'b0;
    #(PERIOD);
    scan_clock = 1'b1;
    #(PERIOD / 2);
    scan_clock = 1'b0;

    $fclose(trace);
    $display("scan_en violations %0d", violations);
    $display("shift cycles %0d", cycles);
    $finish;
  end

endmodule
