// ============================================================================
// scan_shift_tb.sv  Shift test of all eight scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MARGIN     = 256;
  localparam int  MAX_CYCLES = 16384;
  localparam real PERIOD_NS  = 10.0;
  localparam real RING_SKEW  = 3.0;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [15:0]  ring_out_data;

  matcher dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .trk_valid      (1'b0),
    .trk_data       (128'd0),
    .mu_valid       (1'b0),
    .mu_data        (160'd0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_in_valid  (1'b0),
    .ring_in_start  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks run at the shift rate. The ring clock is offset so that its
  // edges never meet the core clock's.
  initial begin
    core_clk = 1'b0;
    #(PERIOD_NS);
    forever begin
      core_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(PERIOD_NS + RING_SKEW);
    forever begin
      ring_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Chain description
  // ==========================================================================

  int          length  [CHAINS];
  bit          invert  [CHAINS];
  int          cycles;
  int unsigned pattern [CHAINS];
  bit          sent    [CHAINS][MAX_CYCLES];
  bit          seen    [CHAINS][MAX_CYCLES];
  int          failures;

  function automatic bit next_bit(input int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][0];
  endfunction

  // Number of compared cycles at which scan_out differs from the bit sent
  // 'delay' cycles earlier, inverted if 'flip' is set
  function automatic int mismatches(input int chain, input int delay, input bit flip);
    int count;
    count = 0;
    for (int m = delay; m < cycles; m++)
      if (seen[chain][m] != (sent[chain][m - delay] ^ flip))
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int longest;
    int errors;
    bit found;

    failures = 0;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("ERROR chain %0d has no +length%0d argument", chain, chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("ERROR chain %0d has no +invert%0d argument", chain, chain);
        $display("SCAN FAIL");
        $finish;
      end
      invert[chain]  = value[0];
      pattern[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("ERROR longest chain %0d exceeds the bench's %0d cycles", longest, MAX_CYCLES - MARGIN);
      $display("SCAN FAIL");
      $finish;
    end

    // Short reset, then shift mode
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b1;
    scan_in    = 8'd0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // scan_out is read at each falling core_clk edge, 5 ns after the core
    // edge and 2 ns after the ring edge, and the next bit is then driven.
    for (int m = 0; m < cycles; m++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][m] = scan_out[chain];
        sent[chain][m] = next_bit(chain);
        scan_in[chain] = sent[chain][m];
      end
    end

    // Compare each chain with its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain], invert[chain]);
      $display("chain %0d  %4d flops  %s  %0d bits compared  %0d errors",
               chain, length[chain], invert[chain] ? "inverted" : "true    ",
               cycles - length[chain], errors);
      if (errors != 0) begin
        failures++;
        found = 1'b0;
        for (int delay = 1; delay < cycles - MARGIN / 2 && !found; delay++)
          for (int flip = 0; flip < 2 && !found; flip++)
            if (mismatches(chain, delay, flip[0]) == 0) begin
              found = 1'b1;
              $display("ERROR chain %0d: pattern arrives after %0d cycles %s, expected %0d %s",
                       chain, delay, flip ? "inverted" : "true",
                       length[chain], invert[chain] ? "inverted" : "true");
            end
        if (!found)
          $display("ERROR chain %0d: the pattern never arrives at scan_out[%0d]", chain, chain);
      end
    end

    $display("%0d cycles shifted at %0.1f ns", cycles, PERIOD_NS);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
