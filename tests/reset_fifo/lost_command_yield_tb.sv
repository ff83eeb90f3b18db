// ============================================================================
// lost_command_yield_tb.sv  Ring reset after a command yielded a free cycle
// ============================================================================

`timescale 1ns/1ps

module reset_fifo_yield_tb;

  localparam real RESET_LENGTH = 120.0;
  localparam int  CORE_PS      = 891;
  localparam int  CORE_FIRST   = 446;
  localparam int  RING_PS      = 24950;

  localparam logic [63:0] COEFFICIENT_WORD = 64'h0200_0200_0200_0200;
  localparam logic [63:0] NEW_SLOPE_WORD   = 64'h1000_1000_1000_1000;
  localparam logic [63:0] LOST_PAYLOAD     = 64'h0123_4567_89ab_cdef;

  // Frame header edges and stream start, in cycles after the trial start.
  // The stream of bin 16 muons, two pairs each, holds the write to bin 16
  // row 100 back for about 28 cycles, so that a ring reset can remove it
  // after its yield. A reset synchronized on ring_clk reaches the core only
  // on the second core edge after a ring edge, one ring period after the
  // command's own push.
  localparam int LOST_HEADER_RING   = 12;
  localparam int STREAM_CORE        = 250;
  localparam int STREAM_MUONS       = 14;
  localparam int STREAM_SPACING     = 10;
  localparam int STREAM_COT         = -4100;
  localparam int TRACK_LEAD         = 20;
  localparam int SLOPE_HEADER_AFTER = 21;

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
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and edge counts
  // ==========================================================================

  // Both clocks restart at the same phases in every pass, so core edge n
  // and ring edge j fall at the same times in the probe and the real pass
  event    start_clocks;
  realtime trial_start;
  int      core_edge;
  int      ring_edge;
  int      ring_first;

  always @(start_clocks) begin : core_clock
    forever begin
      #0.446;
      core_clk = 1'b1;
      core_edge++;
      #0.445;
      core_clk = 1'b0;
    end
  end

  always @(start_clocks) begin : ring_clock
    #(ring_first / 1000.0);
    forever begin
      ring_clk = 1'b1;
      ring_edge++;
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

  function automatic longint core_time(input int n);
    return CORE_FIRST + longint'(n - 1) * CORE_PS;
  endfunction

  function automatic longint ring_time(input int j);
    return ring_first + longint'(j - 1) * RING_PS;
  endfunction

  // Second core edge after ring edge j, where a reset taken at j reaches
  // the core side of the FIFO
  function automatic int passage_edge(input int j);
    int n;
    n = int'((ring_time(j) - CORE_FIRST) / CORE_PS) + 1;
    if (core_time(n) <= ring_time(j)) n++;
    return n + 1;
  endfunction

  // ==========================================================================
  // Words
  // ==========================================================================

  function automatic logic [127:0] track(input int qpt, input int phi0, input int cot,
                                         input int z0, input logic [7:0] crossing);
    return {40'd0, crossing, 8'd10, 18'(z0), 18'(cot), 18'(phi0), 18'(qpt)};
  endfunction

  // Bin 20 has all four stations and cot from 0 to 16383. Bin 16 lacks
  // station 1 and has cot from -16384 to -1.
  function automatic logic [159:0] muon(input logic [7:0] crossing, input int cot);
    logic [159:0] word;
    word = '0;
    word[151:144] = crossing;
    word[143:126] = 18'sd5050;
    word[125:108] = 18'(cot);
    for (int s = 0; s < 4; s++) begin
      word[27*s +: 18] = 18'(5100 + 100 * s);
      word[27*s + 26]  = (cot >= 0 || s != 0);
    end
    return word;
  endfunction

  // Inputs are driven after core edge n and captured at edge n+1
  task automatic send_track_after(input int n, input logic [127:0] word);
    if (core_edge > n) begin
      note_problem($sformatf("track due after core edge %0d, sent late", n));
      return;
    end
    wait (core_edge == n);
    @(negedge core_clk);
    trk_valid = 1'b1;
    trk_data  = word;
    @(negedge core_clk);
    trk_valid = 1'b0;
    trk_data  = '0;
  endtask

  task automatic send_muon_after(input int n, input logic [159:0] word);
    if (core_edge > n) begin
      note_problem($sformatf("muon due after core edge %0d, sent late", n));
      return;
    end
    wait (core_edge == n);
    @(negedge core_clk);
    mu_valid = 1'b1;
    mu_data  = word;
    @(negedge core_clk);
    mu_valid = 1'b0;
    mu_data  = '0;
  endtask

  // Header taken at ring edge j, data words at j+1 to j+4
  task automatic send_frame_at(input int j, input logic [1:0] select, input logic [7:0] address,
                               input logic [63:0] payload);
    if (ring_edge > j - 1) begin
      note_problem($sformatf("frame due at ring edge %0d, sent late", j));
      return;
    end
    wait (ring_edge == j - 1);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data  = {address, select, 2'd0, 4'd0};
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
  // SRAM contents
  // ==========================================================================

  task automatic load_srams;
    for (int row = 0; row < 256; row++) begin
      dut.\u_refit.u_coefficient_store.u_coef0.u_macro .memory[row] = row < 240 ? COEFFICIENT_WORD : 64'd0;
      dut.\u_refit.u_coefficient_store.u_coef1.u_macro .memory[row] = row < 240 ? COEFFICIENT_WORD : 64'd0;
      dut.\u_refit.u_coefficient_store.u_coef2.u_macro .memory[row] = row < 240 ? COEFFICIENT_WORD : 64'd0;
      dut.\u_refit.u_coefficient_store.u_coef3.u_macro .memory[row] = row < 240 ? COEFFICIENT_WORD : 64'd0;
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Sampled just after each core edge, so each value holds for the cycle
  // that the edge starts
  int          phase;
  int          slope_edge;
  int          yield_edge;
  int          go_edge;
  int          passage_seen;
  bit          yield_at_passage;
  int          meet_edge;
  int          slope_read_edge;
  int          slope_write_edge;
  logic [63:0] beats [$];

  always @(posedge core_clk) begin
    #0.001;
    if (phase == 1 && slope_edge == 0 && dut.slope_request === 1'b1)
      slope_edge = core_edge;
    if (phase == 2) begin
      if (yield_edge == 0 && dut.\u_refit.u_pair_sequencer.yielded  === 1'b1)
        yield_edge = core_edge;
      if (go_edge == 0 && dut.\u_refit.u_pair_sequencer.coef_go  === 1'b1)
        go_edge = core_edge + 1;
      if (passage_seen == 0 && dut.\u_ring_fifo.ring_rst_in_core  === 1'b1) begin
        passage_seen     = core_edge;
        yield_at_passage = dut.\u_refit.u_pair_sequencer.yielded ;
      end
    end
    if (phase == 3) begin
      if (meet_edge == 0 && dut.\u_refit.u_pair_sequencer.coef_allowed  === 1'b1 &&
          dut.\u_refit.u_pair_sequencer.slope_pending  === 1'b1 &&
          dut.\u_refit.u_pair_sequencer.sram_reserved  === 1'b0)
        meet_edge = core_edge;
      if (slope_read_edge == 0 && dut.\u_refit.u_pair_sequencer.slope_go  === 1'b1)
        slope_read_edge = core_edge;
      if (slope_write_edge == 0 && dut.\u_refit.u_pair_sequencer.coef_go  === 1'b1)
        slope_write_edge = core_edge;
    end
    if (res_valid === 1'b1) beats.push_back(res_data);
  end

  // ==========================================================================
  // Pass
  // ==========================================================================

  int    problem_count;
  string problem;

  task automatic note_problem(input string text);
    if (problem_count == 0) problem = text;
    problem_count++;
  endtask

  int lost_push_ring;
  int slope_latency;

  // The probe pass has no ring reset and finds the yield and the write of
  // the command. The real pass takes the ring reset at reset_ring.
  task automatic run_pass(input int shift, input int reset_ring);
    int stream_first;
    int slope_header;
    int slope_push;
    int meet_target;
    int lone_capture;

    problem_count    = 0;
    problem          = "";
    phase            = 0;
    slope_edge       = 0;
    yield_edge       = 0;
    go_edge          = 0;
    passage_seen     = 0;
    yield_at_passage = 1'b0;
    meet_edge        = 0;
    slope_read_edge  = 0;
    slope_write_edge = 0;
    beats.delete();

    load_srams();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;
    core_edge     = 0;
    ring_edge     = 0;
    trial_start   = $realtime;
    -> start_clocks;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Slope read latency of a lone muon (crossing 5)
    phase        = 1;
    lone_capture = core_edge + 5 + TRACK_LEAD;
    send_track_after(lone_capture - TRACK_LEAD - 1, track(1000, 5000, 4000, 300, 8'd5));
    send_muon_after(lone_capture - 1, muon(8'd5, 4100));
    repeat (60) @(negedge core_clk);
    if (slope_edge == 0) note_problem("lone muon made no slope request");
    slope_latency = slope_edge - lone_capture;

    // Command to SRAM 1 row 100 against the stream. Each stream muon has two
    // tracks, so every muon gives two pairs.
    phase          = 2;
    stream_first   = STREAM_CORE + shift;
    lost_push_ring = LOST_HEADER_RING + 5;
    fork
      send_frame_at(LOST_HEADER_RING, 2'd1, 8'd100, LOST_PAYLOAD);
      for (int i = 0; i < STREAM_MUONS; i++) begin
        send_track_after(stream_first + i * STREAM_SPACING - TRACK_LEAD - 2,
                         track(1000 + i, 5000, STREAM_COT - 100, 300, 8'(8 + i)));
        send_track_after(stream_first + i * STREAM_SPACING - TRACK_LEAD,
                         track(-800 - i, 5300, STREAM_COT + 100, -200, 8'(8 + i)));
      end
      for (int i = 0; i < STREAM_MUONS; i++)
        send_muon_after(stream_first + i * STREAM_SPACING, muon(8'(8 + i), STREAM_COT));
      if (reset_ring != 0) begin
        #(trial_start + ring_time(reset_ring) / 1000.0 - 3.0 - $realtime);
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        ring_rst_n = 1'b1;
      end
    join
    repeat (300) @(negedge core_clk);

    // Slope row write of bin 20 against the slope read of a muon of
    // crossing 7. The write reaches the head in the cycle that starts at
    // the third core edge after its push.
    phase        = 3;
    slope_header = ring_edge + SLOPE_HEADER_AFTER;
    slope_push   = slope_header + 5;
    meet_target  = passage_edge(slope_push) + 1;
    fork
      send_frame_at(slope_header, 2'd0, 8'd245, NEW_SLOPE_WORD);
      send_track_after(meet_target - slope_latency - TRACK_LEAD - 1, track(1000, 5000, 4000, 300, 8'd7));
      send_muon_after(meet_target - slope_latency - 1, muon(8'd7, 4100));
    join
    repeat (200) @(negedge core_clk);

    phase = 0;
    stop_clocks();
    #1.0;
  endtask

  // ==========================================================================
  // Search and check
  // ==========================================================================

  logic [63:0] expected [4];
  int          hits = 0;
  int          failures = 0;
  int          shift_first;
  int          shift_last;
  int          ring_phases [4] = '{3217, 3417, 3617, 3817};

  task automatic check_record(input int shift);
    int          found;
    logic [63:0] first_beat;
    logic [63:0] second_beat;
    found = 0;
    for (int b = 0; b + 1 < beats.size(); b += 2) begin
      first_beat  = beats[b];
      second_beat = beats[b+1];
      if (first_beat[45:38] == 8'd7) begin
        found++;
        if (first_beat === expected[2] && second_beat === expected[3])
          note_problem($sformatf("crossing 7 record %h %h has the new slopes", first_beat, second_beat));
        else if (first_beat !== expected[0] || second_beat !== expected[1])
          note_problem($sformatf("crossing 7 record %h %h, expected %h %h",
                                 first_beat, second_beat, expected[0], expected[1]));
      end
    end
    if (found != 1) note_problem($sformatf("%0d records of crossing 7", found));
    if (meet_edge == 0) note_problem("slope write and slope read did not meet");
    else if (slope_write_edge != 0 && slope_write_edge <= slope_read_edge)
      note_problem($sformatf("slope row written at edge %0d, read at edge %0d",
                             slope_write_edge, slope_read_edge));
  endtask

  initial begin
    string expected_file;
    if (!$value$plusargs("expected=%s", expected_file)) expected_file = "expected.hex";
    for (int i = 0; i < 4; i++) expected[i] = 'x;
    $readmemh(expected_file, expected);
    if ($isunknown(expected[0]) || $isunknown(expected[3])) begin
      $display("cannot read %s", expected_file);
      $finish(0);
    end
    if (!$value$plusargs("first=%d", shift_first)) shift_first = 170;
    if (!$value$plusargs("last=%d", shift_last)) shift_last = 195;

    foreach (ring_phases[p])
    for (int shift = shift_first; shift <= shift_last; shift++) begin
      int reset_ring;
      int probe_yield;
      int probe_go;

      ring_first = ring_phases[p];

      run_pass(shift, 0);
      probe_yield = yield_edge;
      probe_go    = go_edge;
      reset_ring  = 0;
      if (problem_count != 0) begin
        failures++;
        $display("  ring %0d ps  shift %2d  probe  FAIL  %s", ring_first, shift, problem);
        continue;
      end
      if (probe_yield != 0 && probe_go > probe_yield) begin
        for (int j = lost_push_ring + 1; j < lost_push_ring + 60; j++) begin
          if (passage_edge(j) >= probe_yield && passage_edge(j) < probe_go) begin
            reset_ring = j;
            break;
          end
        end
      end
      $display("  ring %0d ps  shift %2d  probe  slope latency %0d  push ring %0d (core %0d)  yield edge %0d  write edge %0d  ring edge for the reset %0d",
               ring_first, shift, slope_latency, lost_push_ring, passage_edge(lost_push_ring), probe_yield, probe_go, reset_ring);
      if (reset_ring == 0) continue;

      run_pass(shift, reset_ring);
      if (passage_seen != passage_edge(reset_ring))
        note_problem($sformatf("passage at core edge %0d, not %0d", passage_seen, passage_edge(reset_ring)));
      else if (!yield_at_passage)
        note_problem("no yield when the command was lost");
      if (go_edge != 0) note_problem($sformatf("lost command written at edge %0d", go_edge));
      check_record(shift);
      hits++;
      if (problem_count != 0) begin
        failures++;
        $display("  ring %0d ps  shift %2d  reset at ring edge %0d  FAIL  %s", ring_first, shift, reset_ring, problem);
      end else begin
        $display("  ring %0d ps  shift %2d  reset at ring edge %0d  yield edge %0d  passage edge %0d  slope read edge %0d  write edge %0d  PASS",
                 ring_first, shift, reset_ring, yield_edge, passage_seen, slope_read_edge, slope_write_edge);
      end
    end

    $display("  %0d timings, %0d with the command lost after its yield, %0d failing",
             4 * (shift_last - shift_first + 1), hits, failures);
    if (hits == 0) $display("LOST COMMAND YIELD FAIL no shift lost the command after its yield");
    else if (failures != 0) $display("LOST COMMAND YIELD FAIL %0d of %0d failing", failures, hits);
    else $display("LOST COMMAND YIELD PASS");
    $finish(0);
  end

endmodule
