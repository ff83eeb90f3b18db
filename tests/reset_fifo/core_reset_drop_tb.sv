// ============================================================================
// core_reset_drop_tb.sv  Core reset against a full-looking command FIFO
// ============================================================================

`timescale 1ns/1ps

module reset_fifo_drop_tb;

  localparam real CORE_PERIOD  = 0.891;
  localparam real RING_PERIOD  = 24.95;
  localparam real RESET_LENGTH = 120.0;
  localparam int  EDGE_RING    = 48;
  localparam int  RECORD_WAIT  = 120;

  localparam logic [1:0] TARGET_CONFIG = 2'd1;
  localparam logic [1:0] TARGET_NONE   = 2'd3;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         mu_valid = 1'b0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [15:0]  ring_out_data;
  logic [7:0]   scan_out;

  // Read by the delay cells of the edited RTL copy
  real passage_delay     = 0.0;
  real reset_clock_delay = 0.0;

  matcher dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .trk_valid      (1'b0),
    .trk_data       (128'd0),
    .mu_valid       (mu_valid),
    .mu_data        (160'd0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_clk rises 0.446 ns after the start of a trial and every period
  // after it. The first ring_clk edge is moved by ring_phase, which places
  // ring edge EDGE_RING at the wanted distance after a core edge.
  event    start_clocks;
  realtime ring_phase;

  always @(start_clocks) begin : core_clock
    forever begin
      #0.446;
      core_clk = 1'b1;
      #0.445;
      core_clk = 1'b0;
    end
  end

  always @(start_clocks) begin : ring_clock
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #12.475;
      ring_clk = 1'b0;
      #12.475;
    end
  end

  task automatic stop_clocks;
    disable core_clock;
    disable ring_clock;
    core_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  // Every word is driven at a falling ring_clk edge and taken at the next
  // rising edge
  task automatic send_frame(input logic [1:0] target, input logic [7:0] address,
                            input logic [63:0] payload);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data  = {address, 2'd0, target, 4'd0};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_start = 1'b0;
      ring_in_data  = payload[16*i +: 16];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit          watching;
  bit          drop_seen;
  bit          exposed;
  int          beat_count;
  logic [63:0] first_beat;

  always @(posedge ring_clk) begin
    if (watching && dut.\u_ring_fifo.drop_flag  !== 1'b0) drop_seen = 1'b1;
  end

  // A push taken while the core reset has cleared the read pointer and the
  // write side is not yet held is the hazard under test
  always @(posedge ring_clk) begin
    if (watching && dut.\u_ring_fifo.push  === 1'b1 && dut.\u_ring_fifo.write_rst  === 1'b0 &&
        dut.\u_ring_fifo.read_gray  === 3'b000 && dut.\u_ring_fifo.write_gray  === 3'b110)
      exposed = 1'b1;
  end

  always @(posedge core_clk) begin
    if (watching && res_valid === 1'b1) begin
      if (beat_count == 0) first_beat = res_data;
      beat_count++;
    end
  end

  // ==========================================================================
  // Trial
  // ==========================================================================

  int    problem_count;
  string problem;

  task automatic note_problem(input string text);
    if (problem_count == 0) problem = text;
    problem_count++;
  endtask

  // The core reset falls fall_lead before core edge C, ring edge R lies
  // ring_lag after C, and the frame's last word is taken at ring edge
  // R+frame_edge
  task automatic run_trial(input real ring_lag, input real fall_lead, input int frame_edge);
    realtime trial_start;
    realtime edge_c;
    int      core_edge;

    problem_count = 0;
    problem       = "";
    watching      = 1'b0;
    drop_seen     = 1'b0;
    exposed       = 1'b0;
    beat_count    = 0;
    first_beat    = '0;

    core_edge  = $rtoi($ceil((EDGE_RING * RING_PERIOD - 0.446 - ring_lag) / CORE_PERIOD));
    ring_phase = ring_lag + 0.446 + core_edge * CORE_PERIOD - EDGE_RING * RING_PERIOD;

    // Both resets, then four discarded frames bring both pointers to 4
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;
    trial_start   = $realtime;
    edge_c        = trial_start + 0.446 + core_edge * CORE_PERIOD;
    -> start_clocks;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    watching = 1'b1;
    for (int i = 0; i < 4; i++) send_frame(TARGET_NONE, 8'd0, 64'd0);
    repeat (3) @(negedge ring_clk);
    if (dut.\u_ring_fifo.write_gray  !== 3'b110 || dut.\u_ring_fifo.read_gray  !== 3'b110)
      note_problem($sformatf("pointers not at 4 before the reset (write %b, read %b)",
                             dut.\u_ring_fifo.write_gray , dut.\u_ring_fifo.read_gray ));
    if ($realtime > trial_start + (EDGE_RING + frame_edge - 6) * RING_PERIOD)
      note_problem("setup ran past the frame");

    fork
      begin
        #(edge_c - fall_lead - $realtime);
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
      begin
        // Header taken at ring edge R+frame_edge-4
        #(trial_start + ring_phase + (EDGE_RING + frame_edge - 5) * RING_PERIOD + 1.0 - $realtime);
        send_frame(TARGET_CONFIG, 8'd0, 64'h0000_0000_0000_0800);
      end
    join

    // One muon after the reset, and its record
    repeat (10) @(negedge core_clk);
    mu_valid = 1'b1;
    @(negedge core_clk);
    mu_valid = 1'b0;
    repeat (RECORD_WAIT) @(negedge core_clk);

    if (beat_count != 2) note_problem($sformatf("%0d record beats after the reset", beat_count));
    else if (first_beat[50] !== 1'b0) note_problem($sformatf("record carries ring_drop (%h)", first_beat));
    if (drop_seen) note_problem("drop_flag set");

    watching = 1'b0;
    stop_clocks();
    #1.0;
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  string variant;
  int    trials = 0;
  int    failures = 0;
  int    exposures = 0;
  real   lag_first;
  real   lag_last;
  real   lag_step;
  real   fall_leads [3] = '{0.050, 0.300, 0.700};

  initial begin
    if (!$value$plusargs("variant=%s", variant)) variant = "route";
    if (variant == "route") begin
      passage_delay     = 0.850;
      reset_clock_delay = 0.0;
    end else if (variant == "skew") begin
      passage_delay     = 0.890;
      reset_clock_delay = 0.080;
    end else begin
      $display("unknown variant %s", variant);
      $finish(0);
    end
    if (!$value$plusargs("first=%f", lag_first)) lag_first = -0.200;
    if (!$value$plusargs("last=%f", lag_last)) lag_last = 1.100;
    if (!$value$plusargs("step=%f", lag_step)) lag_step = 0.020;

    for (real lag = lag_first; lag <= lag_last + 0.0005; lag += lag_step) begin
      foreach (fall_leads[f]) begin
        for (int frame_edge = 0; frame_edge <= 3; frame_edge++) begin
          run_trial(lag, fall_leads[f], frame_edge);
          trials++;
          if (exposed) exposures++;
          if (problem_count != 0) begin
            failures++;
            if (failures <= 10)
              $display("  %s  ring edge %4.0f ps after C  fall %3.0f ps before C  frame R+%0d  FAIL  %s",
                       variant, lag * 1000, fall_leads[f] * 1000, frame_edge, problem);
          end
        end
      end
    end

    $display("  %s  %0d trials, %0d failing, %0d with a push in the hazard window",
             variant, trials, failures, exposures);
    if (exposures == 0) begin
      $display("CORE RESET DROP %s FAIL no push reached the hazard window", variant);
    end else if (failures != 0) begin
      $display("CORE RESET DROP %s FAIL %0d of %0d trials set ring_drop", variant, failures, trials);
    end else begin
      $display("CORE RESET DROP %s PASS", variant);
    end
    $finish(0);
  end

endmodule
