// ============================================================================
// reset_groups_tb.sv  Reset falls before an SRAM write, ring word, record
// ============================================================================

`timescale 1ns/1ps

module reset_groups_tb;

  localparam real RESET_LENGTH = 120.0;
  localparam real SETTLE       = 200.0;
  localparam int  EDGES        = 4096;
  localparam int  COARSE_STEP  = 5;
  localparam int  MAX_OFFSET   = 800;

  localparam logic [1:0] TARGET_COEF     = 2'd0;
  localparam logic [1:0] TARGET_SCHEDULE = 2'd2;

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

`ifdef CHAIN
  // Next sector on the ring, its resets released with the first one's and
  // never pulsed
  logic         next_core_rst_n = 1'b0;
  logic         next_ring_rst_n = 1'b0;
  logic         next_res_valid;
  logic [63:0]  next_res_data;
  logic         next_ring_out_valid;
  logic         next_ring_out_start;
  logic [15:0]  next_ring_out_data;
  logic [7:0]   next_scan_out;

  matcher next_sector (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (next_core_rst_n),
    .ring_rst_n     (next_ring_rst_n),
    .trk_valid      (1'b0),
    .trk_data       (128'd0),
    .mu_valid       (1'b0),
    .mu_data        (160'd0),
    .res_valid      (next_res_valid),
    .res_data       (next_res_data),
    .ring_in_valid  (ring_out_valid),
    .ring_in_start  (ring_out_start),
    .ring_in_data   (ring_out_data),
    .ring_out_valid (next_ring_out_valid),
    .ring_out_start (next_ring_out_start),
    .ring_out_data  (next_ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (next_scan_out)
  );
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks restart at the same phases in every trial, so edge k of the
  // reference trial is edge k of every trial after it.
  event start_clocks;

  always @(start_clocks) begin : core_clock
    forever begin
      #0.446;
      core_clk = 1'b1;
      #0.445;
      core_clk = 1'b0;
    end
  end

  always @(start_clocks) begin : ring_clock
    #3.217;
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
  // Port capture
  // ==========================================================================

  // Entry k holds the ports as a register at edge k takes them, which is
  // their value after edge k-1. The flops of the netlist have no delay and
  // every gate has some, so the values read here are those before the edge.
  realtime     trial_start;
  int          core_count;
  int          ring_count;
  realtime     core_time [EDGES];
  realtime     ring_time [EDGES];
  logic [64:0] core_port [EDGES];
  logic        core_strobe [EDGES];
  logic [17:0] ring_port [EDGES];

  // First edges under check: after the release, and after any warm-up
  int          core_first;
  int          ring_first;
  int          check_from;

  always @(posedge core_clk) begin
    if (core_count < EDGES) begin
      core_time[core_count]   = $realtime - trial_start;
      core_port[core_count]   = {res_valid, res_data};
      core_strobe[core_count] = dut.\u_refit.u_coefficient_store.write_q [3];
    end
    core_count++;
  end

  always @(posedge ring_clk) begin
    if (ring_count < EDGES) begin
      ring_time[ring_count] = $realtime - trial_start;
      ring_port[ring_count] = {ring_out_valid, ring_out_start, ring_out_data};
    end
    ring_count++;
  end

  // ==========================================================================
  // Problems
  // ==========================================================================

  int    problem_count;
  string problem;

  task automatic note_problem(input string text);
    if (problem_count == 0) problem = text;
    problem_count++;
  endtask

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  function automatic logic [63:0] sram_word(input int sram, input int row);
    case (sram)
      0:       return dut.\u_refit.u_coefficient_store.u_coef0.u_macro .memory[row];
      1:       return dut.\u_refit.u_coefficient_store.u_coef1.u_macro .memory[row];
      2:       return dut.\u_refit.u_coefficient_store.u_coef2.u_macro .memory[row];
      default: return dut.\u_refit.u_coefficient_store.u_coef3.u_macro .memory[row];
    endcase
  endfunction

  function automatic logic [63:0] pattern(input int sram, input int row);
    return {16'h5a00 + 16'(sram), 16'(row), 32'h0f0f3c3c};
  endfunction

  task automatic load_srams;
    for (int row = 0; row < 128; row++) begin
      dut.\u_track_buffer.u_track0.u_ram .memory[row] = 64'd0;
      dut.\u_track_buffer.u_track1.u_ram .memory[row] = 64'd0;
      dut.\u_track_buffer.u_track2.u_ram .memory[row] = 64'd0;
      dut.\u_track_buffer.u_track3.u_ram .memory[row] = 64'd0;
    end
    for (int row = 0; row < 256; row++) begin
      dut.\u_refit.u_coefficient_store.u_coef0.u_macro .memory[row] = pattern(0, row);
      dut.\u_refit.u_coefficient_store.u_coef1.u_macro .memory[row] = pattern(1, row);
      dut.\u_refit.u_coefficient_store.u_coef2.u_macro .memory[row] = pattern(2, row);
      dut.\u_refit.u_coefficient_store.u_coef3.u_macro .memory[row] = pattern(3, row);
`ifdef CHAIN
      next_sector.\u_refit.u_coefficient_store.u_coef0.u_macro .memory[row] = pattern(0, row);
      next_sector.\u_refit.u_coefficient_store.u_coef1.u_macro .memory[row] = pattern(1, row);
      next_sector.\u_refit.u_coefficient_store.u_coef2.u_macro .memory[row] = pattern(2, row);
      next_sector.\u_refit.u_coefficient_store.u_coef3.u_macro .memory[row] = pattern(3, row);
`endif
    end
  endtask

  // An SRAM write whose address has unknown bits changes nothing in the
  // model, so it would hide a write to a wrong row
  bit monitor_on;

  task automatic check_access(input int sram, input logic enable, input logic write, input logic [7:0] address);
    if (enable !== 1'b0 && write !== 1'b0 && $isunknown({enable, write, address}))
      note_problem($sformatf("sram %0d write with enable %b write %b address %h", sram, enable, write, address));
  endtask

  always @(posedge core_clk) begin
    if (monitor_on) begin
      check_access(0, dut.\u_refit.u_coefficient_store.u_coef0.u_macro .ce_in ,
                   dut.\u_refit.u_coefficient_store.u_coef0.u_macro .we_in ,
                   dut.\u_refit.u_coefficient_store.u_coef0.u_macro .addr_in );
      check_access(1, dut.\u_refit.u_coefficient_store.u_coef1.u_macro .ce_in ,
                   dut.\u_refit.u_coefficient_store.u_coef1.u_macro .we_in ,
                   dut.\u_refit.u_coefficient_store.u_coef1.u_macro .addr_in );
      check_access(2, dut.\u_refit.u_coefficient_store.u_coef2.u_macro .ce_in ,
                   dut.\u_refit.u_coefficient_store.u_coef2.u_macro .we_in ,
                   dut.\u_refit.u_coefficient_store.u_coef2.u_macro .addr_in );
      check_access(3, dut.\u_refit.u_coefficient_store.u_coef3.u_macro .ce_in ,
                   dut.\u_refit.u_coefficient_store.u_coef3.u_macro .we_in ,
                   dut.\u_refit.u_coefficient_store.u_coef3.u_macro .addr_in );
    end
  end

  function automatic string row_state(input logic [63:0] value, input logic [63:0] written,
                                      input logic [63:0] old_value);
    if (value === written) return "new";
    if (value === old_value) return "old";
    return "other";
  endfunction

  logic [63:0] sram_before [4][256];
  string       addressed_state;

  task automatic take_snapshot;
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 256; row++) sram_before[s][row] = sram_word(s, row);
    end
  endtask

  // The addressed row may hold its old or its new word, every other row
  // only its old one. With must_write set it must hold the new word.
  task automatic compare_srams(input int sram, input int row, input logic [63:0] written, input bit must_write);
    logic [63:0] value;
    logic [63:0] old_value;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 256; r++) begin
        value     = sram_word(s, r);
        old_value = sram_before[s][r];
        if ($isunknown(value)) begin
          note_problem($sformatf("sram %0d row %0d unknown (%h)", s, r, value));
        end else if (s == sram && r == row) begin
          addressed_state = row_state(value, written, old_value);
          if (value !== written && (must_write || value !== old_value))
            note_problem($sformatf("sram %0d row %0d is %h, was %h, written %h", s, r, value, old_value, written));
        end else if (value !== old_value) begin
          note_problem($sformatf("sram %0d row %0d is %h, was %h", s, r, value, old_value));
        end
      end
    end
  endtask

`ifdef CHAIN
  function automatic logic [63:0] next_sram_word(input int sram, input int row);
    case (sram)
      0:       return next_sector.\u_refit.u_coefficient_store.u_coef0.u_macro .memory[row];
      1:       return next_sector.\u_refit.u_coefficient_store.u_coef1.u_macro .memory[row];
      2:       return next_sector.\u_refit.u_coefficient_store.u_coef2.u_macro .memory[row];
      default: return next_sector.\u_refit.u_coefficient_store.u_coef3.u_macro .memory[row];
    endcase
  endfunction

  string next_state;

  task automatic compare_next_srams(input int sram, input int row, input logic [63:0] written, input bit must_write);
    logic [63:0] value;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 256; r++) begin
        value = next_sram_word(s, r);
        if ($isunknown(value)) begin
          note_problem($sformatf("next sector sram %0d row %0d unknown (%h)", s, r, value));
        end else if (s == sram && r == row) begin
          next_state = row_state(value, written, pattern(s, r));
          if (value !== written && (must_write || value !== pattern(s, r)))
            note_problem($sformatf("next sector sram %0d row %0d is %h, written %h", s, r, value, written));
        end else if (value !== pattern(s, r)) begin
          note_problem($sformatf("next sector sram %0d row %0d is %h, was %h", s, r, value, pattern(s, r)));
        end
      end
    end
  endtask
`endif

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_frame(input logic [1:0] target, input logic [1:0] select, input logic [7:0] address,
                            input logic [3:0] hop, input logic [63:0] payload);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data  = {address, select, target, hop};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_start = 1'b0;
      ring_in_data  = payload[16*i +: 16];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  function automatic logic [127:0] track_word(input int qpt, input int phi0, input int cot, input int z0,
                                              input int quality, input int crossing);
    logic [127:0] word;
    word        = 128'd0;
    word[17:0]  = qpt[17:0];
    word[35:18] = phi0[17:0];
    word[53:36] = cot[17:0];
    word[71:54] = z0[17:0];
    word[79:72] = quality[7:0];
    word[87:80] = crossing[7:0];
    return word;
  endfunction

  function automatic logic [159:0] muon_word(input int phi, input int cot, input int phi_vertex,
                                             input int crossing, input logic [3:0] stations);
    logic [159:0] word;
    int           station_phi;
    word = 160'd0;
    for (int s = 0; s < 4; s++) begin
      station_phi          = phi + 40 * s;
      word[27*s +: 18]     = station_phi[17:0];
      word[27*s + 26]      = stations[s];
    end
    word[125:108] = cot[17:0];
    word[143:126] = phi_vertex[17:0];
    word[151:144] = crossing[7:0];
    return word;
  endfunction

  task automatic send_track(input logic [127:0] word);
    @(negedge core_clk);
    trk_valid = 1'b1;
    trk_data  = word;
    @(negedge core_clk);
    trk_valid = 1'b0;
    trk_data  = '0;
  endtask

  task automatic send_muon(input logic [159:0] word);
    @(negedge core_clk);
    mu_valid = 1'b1;
    mu_data  = word;
    @(negedge core_clk);
    mu_valid = 1'b0;
    mu_data  = '0;
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  localparam int COEF_WRITE  = 0;
  localparam int RING_WORD   = 1;
  localparam int RECORD_BEAT = 2;

  string sweep;
  string beat;
  int    sweep_kind;
  bit    second_set;
  bit    chain_run;

  // Edge named by the sweep, found in the reference trial, and the
  // reference ports after every edge
  int          named_edge;
  int          reference_core_count;
  int          reference_ring_count;
  realtime     named_time;
  logic [64:0] reference_core [EDGES];
  logic [17:0] reference_ring [EDGES];

  task automatic stimulus;
    case (sweep_kind)
      COEF_WRITE: begin
        // The row address register has no reset. A muon starts a pair slot,
        // which loads it.
        send_muon(muon_word(-3000, 0, -3000, 8'h01, 4'hF));
        repeat (60) @(negedge core_clk);
        if ($isunknown(dut.\u_refit.u_pair_sequencer.row_address ))
          note_problem("row address register unknown after the muon");
        send_frame(TARGET_SCHEDULE, 2'd0, 8'd2, 4'd0, 64'h987654321);
        send_frame(TARGET_COEF, 2'd3, 8'd200, 4'd0, 64'hfedcba9876543210);
      end
      RING_WORD: begin
        send_frame(TARGET_COEF, 2'd1, 8'd100, 4'd1, 64'hffffffffffffffff);
      end
      default: begin
        if (second_set) begin
          // The first matched record after power-up carries unknown bits in
          // this four-state netlist, so a first pair clears the refit
          // pipeline and the checks start after its record
          send_track(track_word(1200, 5000, 0, 300, 60, 8'hfe));
          repeat (6) @(negedge core_clk);
          send_muon(muon_word(5000, 0, 5100, 8'hfe, 4'hF));
          repeat (60) @(negedge core_clk);
          check_from = core_count;
          send_track(track_word(1200, 5000, 0, 300, 60, 8'hff));
          repeat (6) @(negedge core_clk);
          send_muon(muon_word(5000, 0, 5100, 8'hff, 4'hF));
        end else begin
          send_muon(muon_word(-3000, 0, -3000, 8'hff, 4'h3));
        end
      end
    endcase
  endtask

  // The reset of the swept domain falls offset ps before the named edge
  task automatic pulse_reset(input int offset);
    realtime fall;
    fall = trial_start + named_time - 0.001 * offset;
    if (fall < $realtime) begin
      note_problem("reset fall lies before the stimulus");
      return;
    end
    #(fall - $realtime);
    if (sweep_kind == RING_WORD) ring_rst_n = 1'b0;
    else core_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Port after the first edge of the reset
  localparam int NO_WORD        = 0;
  localparam int ZERO_WORD      = 1;
  localparam int REFERENCE_WORD = 2;

  int first_edge_state;

  function automatic string edge_name(input int state);
    if (state == ZERO_WORD) return "zero";
    if (state == REFERENCE_WORD) return "reference";
    return "none";
  endfunction

  // From the first edge after the fall the port is the reference word or
  // zero, and from the second edge on it is zero while the reset is held
  task automatic check_core_port(input int first, input int count, input int offset, input bit pulse);
    realtime     release_time;
    logic [64:0] word;
    release_time = named_time - 0.001 * offset + RESET_LENGTH;
    if (pulse && count > reference_core_count) note_problem("trial longer than the reference");
    for (int e = first; e < count - 1; e++) begin
      word = core_port[e + 1];
      if ($isunknown(word)) begin
        note_problem($sformatf("port after core edge %0d unknown (%h)", e, word));
      end else if (!word[64] && word[63:0] != 0) begin
        note_problem($sformatf("port after core edge %0d: res_valid 0 with res_data %h", e, word[63:0]));
      end else if (!pulse || e < named_edge) begin
        if (word !== reference_core[e + 1])
          note_problem($sformatf("port after core edge %0d is %b %h before the reset, expected %b %h", e,
                                 word[64], word[63:0], reference_core[e + 1][64], reference_core[e + 1][63:0]));
      end else if (word !== reference_core[e + 1] && word != 0) begin
        note_problem($sformatf("port after core edge %0d is %b %h, expected %b %h or zero", e,
                               word[64], word[63:0], reference_core[e + 1][64], reference_core[e + 1][63:0]));
      end else if (e > named_edge && core_time[e] < release_time && word != 0) begin
        note_problem($sformatf("port after core edge %0d is %b %h in reset", e, word[64], word[63:0]));
      end
      if (pulse && e == named_edge) first_edge_state = (word == 0) ? ZERO_WORD : REFERENCE_WORD;
    end
  endtask

  task automatic check_ring_port(input int first, input int count, input int offset, input bit pulse);
    realtime     release_time;
    logic [17:0] word;
    release_time = named_time - 0.001 * offset + RESET_LENGTH;
    if (pulse && count > reference_ring_count) note_problem("trial longer than the reference");
    for (int e = first; e < count - 1; e++) begin
      word = ring_port[e + 1];
      if ($isunknown(word)) begin
        note_problem($sformatf("ring port after ring edge %0d unknown (%h)", e, word));
      end else if (!pulse || e < named_edge) begin
        if (word !== reference_ring[e + 1])
          note_problem($sformatf("ring port after ring edge %0d is %b %b %h before the reset, expected %b %b %h",
                                 e, word[17], word[16], word[15:0], reference_ring[e + 1][17],
                                 reference_ring[e + 1][16], reference_ring[e + 1][15:0]));
      end else if (word !== reference_ring[e + 1] && word != 0) begin
        note_problem($sformatf("ring port after ring edge %0d is %b %b %h, expected %b %b %h or zero",
                               e, word[17], word[16], word[15:0], reference_ring[e + 1][17],
                               reference_ring[e + 1][16], reference_ring[e + 1][15:0]));
      end else if (e > named_edge && ring_time[e] < release_time && word != 0) begin
        note_problem($sformatf("ring port after ring edge %0d is %b %b %h in reset",
                               e, word[17], word[16], word[15:0]));
      end
      if (pulse && e == named_edge) first_edge_state = (word == 0) ? ZERO_WORD : REFERENCE_WORD;
    end
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  task automatic run_trial(input int offset, input bit pulse);
    problem_count    = 0;
    problem          = "";
    addressed_state  = "";
    first_edge_state = NO_WORD;
    monitor_on       = 1'b0;

    // Fresh resets of both domains and the SRAM pattern again
    load_srams();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;
    trk_valid     = 1'b0;
    trk_data      = '0;
    mu_valid      = 1'b0;
    mu_data       = '0;
`ifdef CHAIN
    next_core_rst_n = 1'b0;
    next_ring_rst_n = 1'b0;
`endif
    core_count  = 0;
    ring_count  = 0;
    trial_start = $realtime;
    -> start_clocks;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
`ifdef CHAIN
    next_ring_rst_n = 1'b1;
`endif
    @(negedge core_clk);
    core_rst_n = 1'b1;
`ifdef CHAIN
    next_core_rst_n = 1'b1;
`endif
    repeat (4) @(negedge ring_clk);
    monitor_on = 1'b1;
    core_first = core_count;
    ring_first = ring_count;
    check_from = core_count;
    take_snapshot();

    fork
      stimulus();
      if (pulse) pulse_reset(offset);
    join

    // Every trial runs to the same edge as the reference
    if (pulse) begin
      #(trial_start + named_time + RESET_LENGTH + SETTLE - $realtime);
    end else begin
      #(RESET_LENGTH + 2 * SETTLE);
    end
    #(SETTLE);
    monitor_on = 1'b0;
    stop_clocks();
    #1.0;

    if (core_count >= EDGES || ring_count >= EDGES) note_problem("trial longer than the capture arrays");
  endtask

  // The reference trial finds the named edge and keeps the ports
  task automatic run_reference;
    run_trial(0, 1'b0);
    named_edge = -1;
    case (sweep_kind)
      COEF_WRITE: begin
        for (int e = core_first; e < core_count - 1; e++) begin
          if (named_edge < 0 && core_strobe[e + 1] === 1'b1) named_edge = e;
        end
        compare_srams(3, 200, 64'hfedcba9876543210, 1'b1);
      end
      RING_WORD: begin
        for (int e = ring_first; e < ring_count - 1; e++) begin
          if (ring_port[e + 1][17] === 1'b1 && !ring_port[e + 1][16]) named_edge = e;
        end
        compare_srams(-1, -1, 64'd0, 1'b0);
`ifdef CHAIN
        compare_next_srams(1, 100, 64'hffffffffffffffff, 1'b1);
`endif
      end
      default: begin
        for (int e = check_from; e < core_count - 1; e++) begin
          if (named_edge < 0 && core_port[e + 1][64] === 1'b1) named_edge = e;
        end
        if (named_edge >= 0 && second_set) named_edge++;
        if (!second_set && named_edge >= 0 && core_port[named_edge + 1] !== {1'b1, 64'h00003fc00000ffff})
          note_problem($sformatf("first beat is %h", core_port[named_edge + 1][63:0]));
      end
    endcase
    if (named_edge < 0) begin
      note_problem("named edge not found");
      return;
    end
    if (sweep_kind == RING_WORD) named_time = ring_time[named_edge];
    else named_time = core_time[named_edge];
    reference_core_count = core_count;
    reference_ring_count = ring_count;
    for (int e = 0; e < EDGES; e++) begin
      reference_core[e] = core_port[e];
      reference_ring[e] = ring_port[e];
    end
  endtask

  task automatic check_trial(input int offset);
    if (sweep_kind == COEF_WRITE) compare_srams(3, 200, 64'hfedcba9876543210, 1'b0);
    if (sweep_kind == RING_WORD) begin
      check_ring_port(ring_first, ring_count, offset, 1'b1);
      compare_srams(-1, -1, 64'd0, 1'b0);
`ifdef CHAIN
      compare_next_srams(1, 100, 64'hffffffffffffffff, 1'b0);
`endif
    end else begin
      check_core_port(check_from, core_count, offset, 1'b1);
    end
  endtask

  // ==========================================================================
  // Offsets
  // ==========================================================================

  int    first_offset;
  int    last_offset;
  bit    tried  [MAX_OFFSET+1];
  bit    failed [MAX_OFFSET+1];
  string label;

  task automatic try_offset(input int offset);
    if (tried[offset]) return;
    run_trial(offset, 1'b1);
    if (problem_count == 0) check_trial(offset);
    tried[offset]  = 1'b1;
    failed[offset] = (problem_count != 0);
    if (problem_count != 0) begin
      $display("%s  offset %3d ps  FAIL  %s (%0d problems)", label, offset, problem, problem_count);
    end else begin
      if (sweep_kind == COEF_WRITE) $display("%s  offset %3d ps  PASS  addressed %s", label, offset, addressed_state);
      else $display("%s  offset %3d ps  PASS  first edge %s", label, offset, edge_name(first_edge_state));
    end
  endtask

  initial begin
    if (!$value$plusargs("sweep=%s", sweep)) sweep = "";
    if (!$value$plusargs("beat=%s", beat)) beat = "first";
    if (!$value$plusargs("first=%d", first_offset)) first_offset = 0;
    if (!$value$plusargs("last=%d", last_offset)) last_offset = 300;
    if (first_offset < 0 || last_offset > MAX_OFFSET || first_offset > last_offset) begin
      $display("offsets %0d to %0d outside 0 to %0d ps", first_offset, last_offset, MAX_OFFSET);
      $display("GROUPS FAIL");
      $stop(0);
    end
    sweep_kind = -1;
    if (sweep == "coef_write") sweep_kind = COEF_WRITE;
    if (sweep == "ring_word") sweep_kind = RING_WORD;
    if (sweep == "record_beat") sweep_kind = RECORD_BEAT;
    second_set = (beat == "second");
    label      = sweep;
    if (sweep_kind == RECORD_BEAT) label = {sweep, " ", beat};

    if (sweep_kind < 0 || (sweep_kind == RECORD_BEAT && !second_set && beat != "first")) begin
      $display("%s  no such sweep", label);
      $display("GROUPS FAIL");
      $stop(0);
    end
`ifdef CHAIN
    chain_run = 1'b1;
`endif
    if ((sweep_kind == RING_WORD) != chain_run) begin
      $display("%s  ring sweep and next sector differ (built with it: %0d)", label, chain_run);
      $display("GROUPS FAIL");
      $stop(0);
    end

    run_reference();
    if (problem_count == 0) begin
      if (sweep_kind == RING_WORD) check_ring_port(ring_first, ring_count, 0, 1'b0);
      else check_core_port(check_from, core_count, 0, 1'b0);
    end
    if (problem_count != 0) begin
      $display("%s  reference      FAIL  %s", label, problem);
      $display("GROUPS FAIL");
      $stop(0);
    end
    if (sweep_kind == RING_WORD) begin
      $display("%s  reference      PASS  named edge %0d at %0.3f ns, word %h", label, named_edge, named_time,
               reference_ring[named_edge + 1]);
    end else if (sweep_kind == COEF_WRITE) begin
      $display("%s  reference      PASS  named edge %0d at %0.3f ns, row written", label, named_edge, named_time);
    end else begin
      $display("%s  reference      PASS  named edge %0d at %0.3f ns, port %h", label, named_edge, named_time,
               reference_core[named_edge + 1]);
    end

    // Coarse steps, then every picosecond between two steps that differ
    for (int offset = first_offset; offset <= last_offset; offset += COARSE_STEP) try_offset(offset);
    for (int offset = first_offset; offset + COARSE_STEP <= last_offset; offset += COARSE_STEP) begin
      if (failed[offset] != failed[offset + COARSE_STEP]) begin
        for (int fine = offset + 1; fine < offset + COARSE_STEP; fine++) try_offset(fine);
      end
    end

    // Summary of the failing offsets as ranges
    begin
      int    fail_count;
      int    range_start;
      int    previous;
      string ranges;
      int    tried_count;
      fail_count  = 0;
      range_start = -1;
      previous    = -1;
      ranges      = "";
      tried_count = 0;
      for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
        if (!tried[offset]) continue;
        tried_count++;
        if (failed[offset]) begin
          fail_count++;
          if (range_start < 0) range_start = offset;
          previous = offset;
        end else if (range_start >= 0) begin
          ranges      = {ranges, $sformatf(", %0d to %0d ps", range_start, previous)};
          range_start = -1;
        end
      end
      if (range_start >= 0)
        ranges = {ranges, $sformatf(", %0d to %0d ps", range_start, previous)};
      $display("%s  summary  %0d of %0d offsets fail%s", label, fail_count, tried_count, ranges);
      if (fail_count == 0) begin
        $display("GROUPS PASS");
        $finish(0);
      end
    end
    $display("GROUPS FAIL");
    // vvp -N turns the stop into exit status 1 with nothing printed after
    // the verdict
    $stop(0);
  end

endmodule
