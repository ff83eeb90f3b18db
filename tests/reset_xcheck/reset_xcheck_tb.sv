// ============================================================================
// reset_xcheck_tb.sv  Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.891;
  localparam real RING_PERIOD = 24.95;
  localparam int  CORE_CYCLES = 600;
  localparam int  RING_CYCLES = 24;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trk_valid = 1'b0;
  logic [127:0] trk_data = '0;
  logic         mu_valid = 1'b0;
  logic [159:0] mu_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  matcher dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .mu_valid       (mu_valid),
    .mu_data        (mu_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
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

  initial begin
    forever begin
      #0.446;
      core_clk = 1'b1;
      #0.445;
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  unknown_count = 0;
  bit  core_released = 1'b0;
  bit  ring_released = 1'b0;

  always @(negedge core_clk) begin
    if (core_released && ($isunknown(res_valid) || $isunknown(res_data))) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("XCHECK unknown at %0.3f ns: res_valid %b res_data %h", $realtime, res_valid, res_data);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released && ($isunknown({ring_out_valid, ring_out_start}) || $isunknown(ring_out_data))) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("XCHECK unknown at %0.3f ns: ring_out_valid %b ring_out_start %b ring_out_data %h",
                 $realtime, ring_out_valid, ring_out_start, ring_out_data);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are held for ten ring cycles from power-up, then released
  // away from their clock edges.
  initial begin
    #(10.0 * RING_PERIOD);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    ring_released = 1'b1;

    fork
      repeat (CORE_CYCLES) @(posedge core_clk);
      repeat (RING_CYCLES) @(posedge ring_clk);
    join

    if (unknown_count == 0) begin
      $display("XCHECK PASS: no unknown output in %0d core and %0d ring cycles after reset",
               CORE_CYCLES, RING_CYCLES);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown output samples after reset", unknown_count);
    $fatal(1);
  end

endmodule
