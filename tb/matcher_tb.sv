// ============================================================================
// matcher_tb.sv  Self-checking top-level testbench of the matcher
// ============================================================================

`timescale 1ns/1ps

module matcher_tb;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int  MAX_RING      = 16384;
  localparam int  MAX_TRAFFIC   = 65536;
  localparam int  MAX_RECORDS   = 8192;
  localparam int  PRELOAD_GAP   = 300;
  localparam int  RECORD_WAIT   = 2000;
  localparam int  QUIET_WAIT    = 200;
  localparam int  SHOWN_ERRORS  = 40;
  localparam real RING_PERIOD   = 24.95;
  localparam real RESET_MIN_NS  = 99.8;
  localparam real RESET_CASE_NS = 150.0;
  localparam real EDGE_CLEAR_NS = 0.005;
  localparam real WATCHDOG_NS   = 1.0e6;

  // Record bits compared: all, or all but chi2, qpt and the refined values
  localparam logic [127:0] CARE_ALL     = {128{1'b1}};
  localparam logic [127:0] CARE_CONTROL = {64'hFFC0_0000_0000_0000, 64'hFFFF_FFFC_0000_0000};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         trk_valid;
  logic [127:0] trk_data;
  logic         mu_valid;
  logic [159:0] mu_data;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_in_valid;
  logic         ring_in_start;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_start;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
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
  // Run state
  // ==========================================================================

  string       test_name;
  string       case_name;
  string       start_order;
  int          error_count;
  int unsigned random_state;

  task automatic fail(input string text);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR %0.3f ns  %s  %s", $realtime, case_name, text);
    else if (error_count == SHOWN_ERRORS + 1)
      $display("ERROR further errors are counted but not shown");
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    core_period_ns;
  real    ring_period_ns;
  longint core_edge;
  longint ring_edge;
  real    core_rise_time;
  real    ring_rise_time;
  logic   core_rst_sampled;
  bit     core_reset_acted;

  // Both clocks start after time 0, once the main process has set every
  // variable, because gate-level runs fill uninitialised variables at random.
  initial begin : core_clock
    int period_ps;
    int high_ps;
    core_clk = 1'b0;
    #1.0;
    period_ps = int'(core_period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // The ring clock period can change between cycles
  initial begin : ring_clock
    int period_ps;
    int high_ps;
    ring_clk = 1'b0;
    #4.217;
    forever begin
      period_ps = int'(ring_period_ns * 1000.0);
      high_ps   = period_ps / 2;
      ring_clk = 1'b1;
      #(high_ps / 1000.0);
      ring_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  always @(posedge core_clk) if ($time > 0) begin
    core_edge        = core_edge + 1;
    core_rise_time   = $realtime;
    core_rst_sampled = core_rst_n;
    if (core_rst_n === 1'b0)
      core_reset_acted = 1'b1;
  end

  function automatic real edge_distance(input real at, input real last_rise, input real period);
    real phase;
    phase = at - last_rise;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  function automatic bit clear_of_edges(input bit core, input bit ring);
    bit clear;
    clear = 1'b1;
    if (core && edge_distance($realtime, core_rise_time, core_period_ns) < EDGE_CLEAR_NS)
      clear = 1'b0;
    if (ring && edge_distance($realtime, ring_rise_time, ring_period_ns) < EDGE_CLEAR_NS)
      clear = 1'b0;
    return clear;
  endfunction

  // ==========================================================================
  // Result record checking
  // ==========================================================================

  logic [131:0] expect_words   [MAX_RECORDS];
  logic [131:0] alt_words      [MAX_RECORDS];
  logic [127:0] care_masks     [MAX_RECORDS];
  logic [127:0] received_words [MAX_RECORDS];
  longint       received_edges [MAX_RECORDS];
  int           expected_count;
  int           alt_limit;
  int           received_count;
  bit           check_records;
  bit           beat_pending;
  logic [63:0]  first_beat;
  longint       first_beat_edge;
  int           shown_mismatches;

  function automatic string field_name(input int index);
    case (index)
      0:  return "chi2";
      1:  return "qpt";
      2:  return "slot";
      3:  return "crossing";
      4:  return "matched";
      5:  return "muon_index";
      6:  return "muon_overflow";
      7:  return "track_overflow";
      8:  return "ring_drop";
      9:  return "beat0[63:51]";
      10: return "phi0";
      11: return "cot";
      12: return "z0";
      default: return "beat1[63:54]";
    endcase
  endfunction

  function automatic int field_lsb(input int index);
    case (index)
      0:  return 0;
      1:  return 16;
      2:  return 34;
      3:  return 38;
      4:  return 46;
      5:  return 47;
      6:  return 48;
      7:  return 49;
      8:  return 50;
      9:  return 51;
      10: return 64;
      11: return 82;
      12: return 100;
      default: return 118;
    endcase
  endfunction

  function automatic int field_width(input int index);
    case (index)
      0:  return 16;
      1:  return 18;
      2:  return 4;
      3:  return 8;
      9:  return 13;
      10: return 18;
      11: return 18;
      12: return 18;
      13: return 10;
      default: return 1;
    endcase
  endfunction

  function automatic longint field_value(input logic [127:0] record, input int index);
    longint value;
    int     width;
    width = field_width(index);
    value = longint'((record >> field_lsb(index)) & ((128'd1 << width) - 128'd1));
    if ((index == 1 || index >= 10 && index <= 12) && value[width-1])
      value = value - (longint'(1) << width);
    return value;
  endfunction

  function automatic string field_differences(input logic [127:0] got, input logic [127:0] want,
                                              input logic [127:0] care);
    string        text;
    logic [127:0] mask;
    text = "";
    for (int index = 0; index < 14; index++) begin
      mask = ((128'd1 << field_width(index)) - 128'd1) << field_lsb(index);
      if (((got ^ want) & care & mask) != 128'd0)
        text = {text, $sformatf(" %s expected %0d received %0d;", field_name(index),
                                field_value(want, index), field_value(got, index))};
    end
    return text;
  endfunction

  task automatic report_mismatch(input int index, input logic [127:0] got, input longint beat_edge);
    logic [127:0] want;
    logic [127:0] care;
    want = expect_words[index][127:0];
    care = care_masks[index];
    error_count++;
    shown_mismatches++;
    if (shown_mismatches > 8 || error_count > SHOWN_ERRORS)
      return;
    $display("MISMATCH %s record %0d, first beat at core edge %0d (%0.3f ns)",
             case_name, index, beat_edge, $realtime - core_period_ns * real'(core_edge - beat_edge));
    $display("  expected    beat1 %h beat0 %h", want[127:64], want[63:0]);
    if (index < alt_limit && alt_words[index][127:0] != want)
      $display("  alternative beat1 %h beat0 %h", alt_words[index][127:64], alt_words[index][63:0]);
    $display("  received    beat1 %h beat0 %h", got[127:64], got[63:0]);
    if (care != {128{1'b1}})
      $display("  compared    beat1 %h beat0 %h", care[127:64], care[63:0]);
    $display("  fields:%s", field_differences(got, want, care));
  endtask

  task automatic accept_record(input logic [127:0] record, input longint beat_edge);
    int index;
    index = received_count;
    received_count++;
    if (index < MAX_RECORDS) begin
      received_words[index] = record;
      received_edges[index] = beat_edge;
    end
    if (!check_records)
      return;
    if (index >= expected_count) begin
      fail($sformatf("unexpected record %0d (%0d expected), first beat at core edge %0d: beat1 %h beat0 %h",
                     index, expected_count, beat_edge, record[127:64], record[63:0]));
      return;
    end
    if (((record ^ expect_words[index][127:0]) & care_masks[index]) == 128'd0)
      return;
    if (index < alt_limit && ((record ^ alt_words[index][127:0]) & care_masks[index]) == 128'd0)
      return;
    report_mismatch(index, record, beat_edge);
  endtask

  // Sampled on the falling edge, so every value seen here was driven by the
  // rising edge numbered core_edge.
  always @(negedge core_clk) begin
    if ($time > 0 && core_reset_acted) begin
      if ($isunknown({res_valid, res_data})) begin
        fail($sformatf("res_valid %b res_data %h unknown after core edge %0d", res_valid, res_data, core_edge));
      end else if (core_rst_sampled !== 1'b1) begin
        if (res_valid || res_data != 64'd0)
          fail($sformatf("result port active during core reset: res_valid %b res_data %h", res_valid, res_data));
        beat_pending = 1'b0;
      end else if (!res_valid) begin
        if (res_data != 64'd0)
          fail($sformatf("res_data %h while res_valid is low at core edge %0d", res_data, core_edge));
        if (beat_pending)
          fail($sformatf("record with first beat at core edge %0d has no second beat", first_beat_edge));
        beat_pending = 1'b0;
      end else if (!beat_pending) begin
        first_beat      = res_data;
        first_beat_edge = core_edge;
        beat_pending    = 1'b1;
      end else begin
        beat_pending = 1'b0;
        accept_record({res_data, first_beat}, first_beat_edge);
      end
    end
  end

  task automatic begin_checks(input string label);
    case_name        = label;
    expected_count   = 0;
    alt_limit        = 0;
    received_count   = 0;
    shown_mismatches = 0;
    check_records    = 1'b1;
  endtask

  task automatic add_expected(input logic [127:0] record, input logic [127:0] care);
    if (expected_count >= MAX_RECORDS) begin
      fail("too many expected records");
      return;
    end
    expect_words[expected_count] = {4'h0, record};
    alt_words[expected_count]    = {4'h0, record};
    care_masks[expected_count]   = care;
    expected_count++;
  endtask

  task automatic wait_expected(input int timeout_cycles);
    longint deadline;
    deadline = core_edge + timeout_cycles;
    while (received_count < expected_count && core_edge < deadline)
      @(negedge core_clk);
    if (received_count < expected_count)
      fail($sformatf("timeout: %0d of %0d records after %0d cycles", received_count, expected_count, timeout_cycles));
  endtask

  task automatic wait_quiet(input int cycles);
    repeat (cycles) @(negedge core_clk);
    while (beat_pending) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Ring output checking
  // ==========================================================================

  logic [17:0] ring_expected;
  int          ring_released_edges;
  bit          ring_forwarding;
  bit          ring_reset_acted;

  // Words at the first two edges after the ring reset rises are ignored, and
  // forwarding resumes only with a start flag.
  always @(posedge ring_clk) if ($time > 0) begin
    ring_edge      = ring_edge + 1;
    ring_rise_time = $realtime;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_acted    = 1'b1;
      ring_released_edges = 0;
      ring_forwarding     = 1'b0;
      ring_expected       = 18'd0;
    end else begin
      if (ring_released_edges < 3)
        ring_released_edges++;
      if (ring_released_edges >= 3 && ring_in_valid && (ring_forwarding || ring_in_start)) begin
        ring_forwarding = 1'b1;
        ring_expected   = {2'b11, ring_in_data[15:4], ring_in_data[3:0] - 4'd1};
        if (!ring_in_start)
          ring_expected = {2'b10, ring_in_data};
      end else begin
        ring_expected = 18'd0;
      end
    end
  end

  always @(negedge ring_clk) begin
    if ($time > 0 && ring_reset_acted) begin
      if ($isunknown({ring_out_valid, ring_out_start, ring_out_data}))
        fail($sformatf("ring_out unknown after ring edge %0d: %b %b %h", ring_edge,
                       ring_out_valid, ring_out_start, ring_out_data));
      else if ({ring_out_valid, ring_out_start, ring_out_data} != ring_expected)
        fail($sformatf("ring_out after ring edge %0d: expected valid %b start %b data %h, received %b %b %h",
                       ring_edge, ring_expected[17], ring_expected[16], ring_expected[15:0],
                       ring_out_valid, ring_out_start, ring_out_data));
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [35:0]  sizes       [16];
  logic [19:0]  ring_words  [MAX_RING];
  logic [19:0]  late_words  [MAX_RING];
  logic [131:0] track_words [MAX_TRAFFIC];
  logic [163:0] muon_words  [MAX_TRAFFIC];
  int           ring_count;
  int           traffic_cycles;
  int           record_count;
  int           late_count;
  int           late_start;
  real          late_ring_ns;
  bit           alternatives;
  int           exact_tail;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Every entry is read into a word a few bits wider than the file's, with a
  // marker in the spare top bit, so a short file shows as a left marker.
  task automatic load_case(input string name, output bit ok);
    string folder;
    bit    file_ok;
    folder = {"tests/cases/", name, "/"};
    ok = 1'b1;
    case_name = name;

    foreach (sizes[i])
      sizes[i] = {4'h8, 32'd0};
    if (!file_exists({folder, "sizes.hex"})) begin
      fail($sformatf("case %s: %ssizes.hex is missing", name, folder));
      ok = 1'b0;
      return;
    end
    $readmemh({folder, "sizes.hex"}, sizes);
    foreach (sizes[i])
      if (sizes[i][35:32] != 4'h0) begin
        fail($sformatf("case %s: sizes.hex has no entry %0d", name, i));
        ok = 1'b0;
        return;
      end

    ring_count     = int'(sizes[0][31:0]);
    traffic_cycles = int'(sizes[1][31:0]);
    record_count   = int'(sizes[2][31:0]);
    late_count     = int'(sizes[3][31:0]);
    late_start     = int'(sizes[4][31:0]);
    alternatives   = sizes[5][0];
    exact_tail     = int'(sizes[6][31:0]);
    late_ring_ns   = (sizes[15][31:0] == 32'd0) ? RING_PERIOD : real'(sizes[15][31:0]) / 1000.0;
    if (ring_count > MAX_RING || late_count > MAX_RING || traffic_cycles > MAX_TRAFFIC ||
        record_count > MAX_RECORDS || exact_tail > record_count) begin
      fail($sformatf("case %s: sizes out of range (ring %0d, late %0d, traffic %0d, records %0d, exact %0d)",
                     name, ring_count, late_count, traffic_cycles, record_count, exact_tail));
      ok = 1'b0;
      return;
    end

    load_words(folder, "ring.hex", 0, ring_count, file_ok);
    ok &= file_ok;
    if (late_count > 0) begin
      load_words(folder, "ring_late.hex", 1, late_count, file_ok);
      ok &= file_ok;
    end
    load_words(folder, "trk.hex", 2, traffic_cycles, file_ok);
    ok &= file_ok;
    load_words(folder, "mu.hex", 3, traffic_cycles, file_ok);
    ok &= file_ok;
    load_words(folder, "expect.hex", 4, record_count, file_ok);
    ok &= file_ok;
    if (alternatives) begin
      load_words(folder, "expect_alt.hex", 5, record_count, file_ok);
      ok &= file_ok;
    end else begin
      for (int i = 0; i < record_count; i++)
        alt_words[i] = expect_words[i];
    end
  endtask

  task automatic load_words(input string folder, input string file, input int kind, input int count,
                            output bit ok);
    string path;
    bit    short;
    path  = {folder, file};
    short = 1'b0;
    ok    = 1'b0;
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    ok = 1'b1;
    if (count == 0)
      return;
    for (int i = 0; i < count; i++)
      case (kind)
        0: ring_words[i]   = {4'h8, 16'd0};
        1: late_words[i]   = {4'h8, 16'd0};
        2: track_words[i]  = {4'h8, 128'd0};
        3: muon_words[i]   = {4'h8, 160'd0};
        4: expect_words[i] = {4'h8, 128'd0};
        default: alt_words[i] = {4'h8, 128'd0};
      endcase
    case (kind)
      0: $readmemh(path, ring_words);
      1: $readmemh(path, late_words);
      2: $readmemh(path, track_words);
      3: $readmemh(path, muon_words);
      4: $readmemh(path, expect_words);
      default: $readmemh(path, alt_words);
    endcase
    for (int i = 0; i < count; i++)
      case (kind)
        0: short |= ring_words[i][19:18] != 2'd0;
        1: short |= late_words[i][19:18] != 2'd0;
        2: short |= track_words[i][131:129] != 3'd0;
        3: short |= muon_words[i][163:161] != 3'd0;
        4: short |= expect_words[i][131:128] != 4'd0;
        default: short |= alt_words[i][131:128] != 4'd0;
      endcase
    if (short) begin
      fail($sformatf("case file %s holds fewer than %0d entries", path, count));
      ok = 1'b0;
    end
  endtask

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  bit     idle_junk;
  int     traffic_cycle;
  bit     traffic_abort;
  bit     late_active;
  longint traffic_edge0;
  real    traffic_time0;
  int     muon_count;
  longint muon_edges  [MAX_RECORDS];
  int     muon_cycles [MAX_RECORDS];

  task automatic core_idle();
    trk_valid = 1'b0;
    mu_valid  = 1'b0;
    trk_data  = 128'd0;
    mu_data   = 160'd0;
    if (idle_junk) begin
      trk_data = {4{next_random()}};
      mu_data  = {5{next_random()}};
    end
  endtask

  task automatic ring_idle();
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = 16'd0;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      core_idle();
    end
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_idle();
    end
  endtask

  task automatic play_ring(input bit late);
    int count;
    count = late ? late_count : ring_count;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      {ring_in_valid, ring_in_start, ring_in_data} = late ? late_words[i][17:0] : ring_words[i][17:0];
    end
    @(negedge ring_clk);
    ring_idle();
  endtask

  // Line i is driven after the previous rising edge, so it is captured at
  // the i-th core_clk edge of the traffic phase.
  task automatic play_traffic();
    muon_count    = 0;
    traffic_abort = 1'b0;
    for (int i = 0; i < traffic_cycles && !traffic_abort; i++) begin
      @(negedge core_clk);
      if (traffic_abort)
        break;
      traffic_cycle = i;
      if (i == 0) begin
        traffic_edge0 = core_edge + 1;
        traffic_time0 = core_rise_time + core_period_ns;
        // A case can ask for a fast ring clock, which takes effect at the
        // next ring cycle, so it is set here well before its late frames.
        if (late_count > 0)
          ring_period_ns = late_ring_ns;
      end
      core_idle();
      if (track_words[i][128])
        {trk_valid, trk_data} = track_words[i][128:0];
      if (muon_words[i][160]) begin
        {mu_valid, mu_data} = muon_words[i][160:0];
        if (muon_count < MAX_RECORDS) begin
          muon_edges[muon_count]  = core_edge + 1;
          muon_cycles[muon_count] = i;
        end
        muon_count++;
      end
      if (late_count > 0 && i == late_start) begin
        late_active = 1'b1;
        fork
          begin
            play_ring(1'b1);
            ring_period_ns = RING_PERIOD;
            late_active = 1'b0;
          end
        join_none
      end
    end
    @(negedge core_clk);
    core_idle();
    traffic_cycle = traffic_cycles;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Holds the chosen resets low from now for length_ns. The release moves
  // by a few picoseconds where it would meet a clock edge.
  task automatic hold_reset(input bit core, input bit ring, input real length_ns);
    if (core) begin
      core_rst_n = 1'b0;
      if (check_records && expected_count > received_count)
        expected_count = received_count;
    end
    if (ring)
      ring_rst_n = 1'b0;
    #(length_ns);
    while (!clear_of_edges(core, ring))
      #0.001;
    if (core) begin
      traffic_abort = 1'b1;
      core_rst_n    = 1'b1;
    end
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit ring, input real length_ns);
    @(negedge core_clk);
    while (!clear_of_edges(1'b1, ring))
      @(negedge core_clk);
    hold_reset(core, ring, length_ns);
  endtask

  task automatic wait_ports_ready();
    repeat (8) @(posedge ring_clk);
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic reset_both();
    pulse_reset(1'b1, 1'b1, RESET_CASE_NS);
    wait_ports_ready();
  endtask

  // Both domains run from their random start state for two ring cycles,
  // then take their resets at the minimum length in the given order.
  // The RTL's gate assertions are switched off until the core reset has
  // taken two edges, because they would otherwise compare enable flops that
  // still hold random values. scan_en stays low, since on the scan netlist
  // it would shift the chains and keep the resets from acting.
  // The fork body is written out in place, because a forked task call
  // stops the VCD build of the simulator.
  bit assertions_on;

  task automatic random_start(input string order);
    $assertoff;
    assertions_on = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    $display("CASE power-up: first core edge res_valid %b res_data %h ring_out %b %b %h",
             res_valid, res_data, ring_out_valid, ring_out_start, ring_out_data);
    repeat (2) @(posedge ring_clk);
    fork
      begin
        wait (core_rst_n === 1'b0);
        repeat (2) @(posedge core_clk);
        @(negedge core_clk);
        $asserton;
        assertions_on = 1'b1;
      end
    join_none
    case (order)
      "together": pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
      "ring_core": begin
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
        pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
      end
      "core_ring": begin
        pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
      end
      default: fail($sformatf("unknown start %s", order));
    endcase
    wait (assertions_on);
    $display("CASE power-up: random start, resets at %0.1f ns, order %s", RESET_MIN_NS, order);
  endtask

  // The power-up reset is enough after a random start, except where the
  // core left its reset with the ring domain still random. One whole case
  // is played first, because the first reset of a reset run would
  // otherwise hide a power-up reset that did not act.
  task automatic reset_unless_random_start();
    if (start_order == "reset" || start_order == "core_ring")
      reset_both();
    else
      run_case("reset_base", 1'b0);
  endtask

  // ==========================================================================
  // Case playback
  // ==========================================================================

  task automatic start_case_checks(input string name);
    begin_checks(name);
    expected_count = record_count;
    alt_limit      = alternatives ? record_count - exact_tail : 0;
    for (int i = 0; i < record_count; i++)
      care_masks[i] = CARE_ALL;
  endtask

  task automatic play_preload();
    if (ring_count > 0)
      play_ring(1'b0);
    core_wait(PRELOAD_GAP);
  endtask

  task automatic finish_case();
    wait (!late_active);
    wait_expected(RECORD_WAIT - int'(core_edge - (traffic_edge0 + traffic_cycles - 1)));
    wait_quiet(QUIET_WAIT);
  endtask

  task automatic run_case(input string name, input bit reset_first);
    bit ok;
    run_case_checked(name, reset_first, ok);
  endtask

  task automatic run_case_checked(input string name, input bit reset_first, output bit ok);
    load_case(name, ok);
    if (!ok)
      return;
    if (reset_first)
      reset_both();
    start_case_checks(name);
    play_preload();
    play_traffic();
    finish_case();
    $display("CASE %s: %0d records checked", name, received_count);
  endtask

  // Plays a case and pulses the chosen resets at a random traffic cycle.
  // Records before a core reset are checked against the case, none may come
  // after it.
  task automatic run_case_with_reset(input string name, input bit core, input bit ring,
                                     input bit reset_first, output bit ok);
    int    at_cycle;
    string kind;
    load_case(name, ok);
    if (!ok)
      return;
    if (reset_first)
      reset_both();
    start_case_checks(name);
    play_preload();
    at_cycle      = random_range(1, traffic_cycles > 2 ? traffic_cycles - 1 : 1);
    traffic_cycle = -1;
    fork
      play_traffic();
      begin
        wait (traffic_cycle >= at_cycle);
        pulse_reset(core, ring, RESET_MIN_NS);
        kind = core && ring ? "core and ring" : core ? "core" : "ring";
        $display("CASE %s: %s reset at traffic cycle %0d", name, kind, at_cycle);
      end
    join
    if (core) begin
      wait (!late_active);
      wait_quiet(QUIET_WAIT);
      wait_ports_ready();
    end else begin
      finish_case();
    end
    $display("CASE %s: %0d records checked", name, received_count);
  endtask

  // ==========================================================================
  // Own stimulus
  // ==========================================================================

  function automatic logic [127:0] track_word(input int qpt, input int phi0, input int cot, input int z0,
                                              input int quality, input int crossing);
    logic [127:0] word;
    word          = 128'd0;
    word[17:0]    = qpt[17:0];
    word[35:18]   = phi0[17:0];
    word[53:36]   = cot[17:0];
    word[71:54]   = z0[17:0];
    word[79:72]   = quality[7:0];
    word[87:80]   = crossing[7:0];
    word[127:88]  = {next_random(), 8'h5a};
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
      word[27*s + 18 +: 8] = 8'(next_random());
      word[27*s + 26]      = stations[s];
    end
    word[125:108] = cot[17:0];
    word[143:126] = phi_vertex[17:0];
    word[151:144] = crossing[7:0];
    word[159:152] = 8'(next_random());
    return word;
  endfunction

  function automatic logic [127:0] unmatched_record(input int crossing, input bit index,
                                                    input bit muon_overflow, input bit track_overflow,
                                                    input bit ring_drop);
    logic [63:0] beat;
    beat        = 64'd0;
    beat[15:0]  = 16'hFFFF;
    beat[45:38] = crossing[7:0];
    beat[47]    = index;
    beat[48]    = muon_overflow;
    beat[49]    = track_overflow;
    beat[50]    = ring_drop;
    return {64'd0, beat};
  endfunction

  function automatic logic [127:0] matched_record(input int crossing, input bit index, input int slot);
    logic [127:0] record;
    record        = unmatched_record(crossing, index, 1'b0, 1'b0, 1'b0);
    record[15:0]  = 16'd0;
    record[37:34] = slot[3:0];
    record[46]    = 1'b1;
    return record;
  endfunction

  task automatic send_track(input logic [127:0] word);
    @(negedge core_clk);
    core_idle();
    trk_valid = 1'b1;
    trk_data  = word;
  endtask

  task automatic send_muon(input logic [159:0] word, output longint capture_edge);
    @(negedge core_clk);
    core_idle();
    mu_valid = 1'b1;
    mu_data  = word;
    capture_edge = core_edge + 1;
  endtask

  function automatic logic [15:0] ring_header(input int hop, input int target, input int select,
                                              input int address);
    return {address[7:0], select[1:0], target[1:0], hop[3:0]};
  endfunction

  task automatic send_frame(input logic [15:0] header, input logic [63:0] payload);
    @(negedge ring_clk);
    {ring_in_valid, ring_in_start, ring_in_data} = {2'b11, header};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      {ring_in_valid, ring_in_start, ring_in_data} = {2'b10, payload[16*i +: 16]};
    end
    @(negedge ring_clk);
    ring_idle();
  endtask

  // One track of the crossing and a muon offset from it in phi and cot
  task automatic probe_track(input int crossing, input int phi_offset, input int cot_offset,
                             input int quality, input bit matched);
    longint capture_edge;
    send_track(track_word(1200, 5000, cot_offset, 300, quality, crossing));
    core_wait(6);
    send_muon(muon_word(5000, 0, 5000 + phi_offset, crossing, 4'hF), capture_edge);
    core_wait(1);
    if (matched)
      add_expected(matched_record(crossing, 1'b0, 0), CARE_CONTROL);
    else
      add_expected(unmatched_record(crossing, 1'b0, 1'b0, 1'b0, 1'b0), CARE_ALL);
    wait_expected(200);
  endtask

  // The default PHI_WINDOW (2048) matches the offset 1000, a window of 0
  // does not.
  task automatic probe_window(input int crossing, input bit matched);
    probe_track(crossing, 1000, 0, 60, matched);
  endtask

  // A muon with no tracks, whose record is fully known
  task automatic probe_unmatched(input int crossing, input bit ring_drop);
    longint capture_edge;
    send_muon(muon_word(-3000, 0, -3000, crossing, 4'hF), capture_edge);
    core_wait(1);
    add_expected(unmatched_record(crossing, 1'b0, 1'b0, 1'b0, ring_drop), CARE_ALL);
    wait_expected(200);
  endtask

  task automatic write_phi_window(input int value);
    send_frame(ring_header(0, 1, 0, 0), 64'(value));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int     isolated_start;
    int     isolated_end;
    int     full_start;
    int     full_end;
    int     idle_start;
    int     idle_end;
    int     full_pairs;
    int     worst;
    int     first;
    int     last;
    longint latency;
    bit     ok;
    run_case_checked("workload", 1'b1, ok);
    if (!ok)
      return;

    isolated_start = int'(sizes[8][31:0]);
    isolated_end   = int'(sizes[9][31:0]);
    full_start     = int'(sizes[10][31:0]);
    full_end       = int'(sizes[11][31:0]);
    idle_start     = int'(sizes[12][31:0]);
    idle_end       = int'(sizes[13][31:0]);
    full_pairs     = int'(sizes[7][31:0]);
    if (isolated_end <= isolated_start || full_end <= full_start || idle_end <= idle_start || full_pairs == 0) begin
      fail("workload case has no isolated, full-load or idle window");
      return;
    end
    if (received_count != muon_count || muon_count > MAX_RECORDS) begin
      fail($sformatf("workload: %0d records for %0d muons, figures not taken", received_count, muon_count));
      return;
    end

    // Latency over the isolated window
    worst = -1;
    for (int k = 0; k < muon_count; k++)
      if (muon_cycles[k] >= isolated_start && muon_cycles[k] <= isolated_end) begin
        latency = received_edges[k] - muon_edges[k];
        if (latency > worst)
          worst = int'(latency);
      end

    // Pair rate over the full-load window
    first = -1;
    last  = -1;
    for (int k = 0; k < muon_count; k++)
      if (muon_cycles[k] >= full_start && muon_cycles[k] <= full_end) begin
        if (first < 0)
          first = k;
        last = k;
      end
    if (worst < 0 || first < 0 || last <= first) begin
      fail("workload: a window holds no muon");
      return;
    end

    $display("FIGURE muon_latency_cycles %0d", worst);
    // The span from the first record to the last holds the pair slots of every muon but the last
    $display("FIGURE pair_cycles %0.2f", real'(received_edges[last] - received_edges[first]) /
             (real'(full_pairs) * real'(last - first) / real'(last - first + 1)));
    $display("FIGURE isolated_start_ns %0.3f", traffic_time0 + core_period_ns * isolated_start);
    $display("FIGURE isolated_end_ns %0.3f", traffic_time0 + core_period_ns * isolated_end);
    $display("FIGURE full_start_ns %0.3f", traffic_time0 + core_period_ns * full_start);
    $display("FIGURE full_end_ns %0.3f", traffic_time0 + core_period_ns * full_end);
    $display("FIGURE idle_start_ns %0.3f", traffic_time0 + core_period_ns * idle_start);
    $display("FIGURE idle_end_ns %0.3f", traffic_time0 + core_period_ns * idle_end);
  endtask

  task automatic test_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ seed;
    idle_junk    = 1'b1;
    run_case($sformatf("random_%0d", seed), 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Ring forwarding
  // --------------------------------------------------------------------------

  // Random words, frames and cut frames. A header with hop 0 carries target
  // 3, so nothing that this sector takes changes its state.
  task automatic ring_random_words(input int count);
    logic [15:0] word;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_idle();
      if (random_range(0, 9) < 8) begin
        word          = 16'(next_random());
        ring_in_valid = 1'b1;
        ring_in_start = random_range(0, 3) == 0;
        if (ring_in_start && word[3:0] == 4'd0)
          word[5:4] = 2'd3;
        ring_in_data = word;
      end
    end
    @(negedge ring_clk);
    ring_idle();
  endtask

  task automatic test_ring();
    logic [15:0] header;
    run_case("ring_frames", 1'b1);

    begin_checks("ring_forwarding");

    // Every hop value, including the wrap from 0 to 15
    for (int hop = 0; hop < 16; hop++) begin
      header = ring_header(hop, hop == 0 ? 3 : hop % 4, hop % 4, 16 * hop + 1);
      send_frame(header, {16'(hop), 16'h8001, 16'h7ffe, 16'hffff});
    end

    // Words outside a frame, a cut frame and back-to-back frames
    @(negedge ring_clk);
    {ring_in_valid, ring_in_start, ring_in_data} = {2'b10, 16'h1234};
    @(negedge ring_clk);
    {ring_in_valid, ring_in_start, ring_in_data} = {2'b11, ring_header(2, 1, 0, 0)};
    @(negedge ring_clk);
    {ring_in_valid, ring_in_start, ring_in_data} = {2'b10, 16'hbeef};
    ring_wait(1);
    send_frame(ring_header(5, 0, 2, 250), 64'h0123_4567_89ab_cdef);
    ring_random_words(200);

    // Ring resets amid words, with words during and right after each reset
    for (int n = 0; n < 4; n++) begin
      fork
        ring_random_words(30);
        begin
          repeat (random_range(2, 20)) @(negedge ring_clk);
          #1.0;
          hold_reset(1'b0, 1'b1, RESET_MIN_NS);
        end
      join
    end

    // A core reset alone leaves forwarding running
    fork
      ring_random_words(20);
      pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    join
    wait_ports_ready();

    ring_wait(4);
    probe_window(8'h31, 1'b1);
    wait_quiet(QUIET_WAIT);
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  task automatic first_access_muons();
    longint capture_edge;
    begin_checks("first_access_muons");
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);

    // Edges 1 and 2 after the release are ignored, the third captures
    mu_valid = 1'b1;
    mu_data  = muon_word(-3000, 0, -3000, 8'h41, 4'hF);
    @(posedge core_clk);
    @(negedge core_clk);
    mu_data  = muon_word(-3000, 0, -3000, 8'h42, 4'hF);
    @(posedge core_clk);
    @(negedge core_clk);
    mu_data  = muon_word(-3000, 0, -3000, 8'h42, 4'hF);
    @(negedge core_clk);
    core_idle();
    add_expected(unmatched_record(8'h42, 1'b0, 1'b0, 1'b0, 1'b0), CARE_ALL);
    wait_expected(200);
    wait_quiet(100);
  endtask

  task automatic first_access_tracks();
    longint capture_edge;
    begin_checks("first_access_tracks");
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);

    trk_valid = 1'b1;
    trk_data  = track_word(1200, 5000, 0, 300, 60, 8'h50);
    @(posedge core_clk);
    @(negedge core_clk);
    trk_data  = track_word(1200, 5000, 0, 300, 60, 8'h51);
    @(posedge core_clk);
    @(negedge core_clk);
    trk_data  = track_word(1200, 5000, 0, 300, 60, 8'h52);
    core_wait(6);

    // Muons of the ignored crossings see no track
    add_expected(unmatched_record(8'h50, 1'b0, 1'b0, 1'b0, 1'b0), CARE_ALL);
    send_muon(muon_word(5000, 0, 5100, 8'h50, 4'hF), capture_edge);
    core_wait(40);
    add_expected(unmatched_record(8'h51, 1'b0, 1'b0, 1'b0, 1'b0), CARE_ALL);
    send_muon(muon_word(5000, 0, 5100, 8'h51, 4'hF), capture_edge);
    core_wait(40);
    add_expected(matched_record(8'h52, 1'b0, 0), CARE_CONTROL);
    send_muon(muon_word(5000, 0, 5100, 8'h52, 4'hF), capture_edge);
    core_wait(1);
    wait_expected(300);
    wait_quiet(100);
  endtask

  // Windows set away from their reset values, then a core reset. A
  // difference equal to a reset window matches and one more does not.
  task automatic window_edges(input int crossing);
    begin_checks("window_edges");
    send_frame(ring_header(0, 1, 0, 0), 64'd100);
    send_frame(ring_header(0, 1, 0, 1), 64'd100);
    send_frame(ring_header(0, 1, 0, 2), 64'd200);
    ring_wait(4);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ports_ready();
    probe_track(crossing,     2048,  0,    0, 1'b1);
    probe_track(crossing + 1, 2049,  0,    0, 1'b0);
    probe_track(crossing + 2, -2048, 0,    0, 1'b1);
    probe_track(crossing + 3, -2049, 0,    0, 1'b0);
    probe_track(crossing + 4, 0,     4096, 0, 1'b1);
    probe_track(crossing + 5, 0,    -4096, 0, 1'b1);
    probe_track(crossing + 6, 0,     4097, 0, 1'b0);
    probe_track(crossing + 7, 0,    -4097, 0, 1'b0);
    wait_quiet(100);
  endtask

  task automatic test_reset_core();
    bit ok;
    reset_unless_random_start();
    for (int n = 0; n < 5; n++) begin
      run_case_with_reset("reset_base", 1'b1, 1'b0, 1'b0, ok);
      if (!ok)
        return;
    end
    run_case("reset_base", 1'b0);

    first_access_muons();
    first_access_tracks();
    window_edges(8'h90);

    run_case("reset_restore_a", 1'b1);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ports_ready();
    run_case("reset_restore_b", 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Ring reset
  // --------------------------------------------------------------------------

  // A frame that would set PHI_WINDOW to 0, cut by a ring reset in the given
  // word, is taken by nobody; the good frame after it is taken.
  task automatic ring_reset_in_word(input int word, input int crossing);
    logic [15:0] frame [5];
    frame[0] = ring_header(0, 1, 0, 0);
    for (int i = 1; i < 5; i++)
      frame[i] = 16'd0;
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      {ring_in_valid, ring_in_start, ring_in_data} = {1'b1, i == 0, frame[i]};
      if (i == word)
        fork
          begin
            #1.0;
            hold_reset(1'b0, 1'b1, RESET_MIN_NS);
          end
        join_none
    end
    ring_wait(1);
    wait (ring_rst_n === 1'b1);
    ring_wait(4);
    probe_window(crossing, 1'b1);

    write_phi_window(0);
    ring_wait(4);
    probe_window(crossing + 1, 1'b0);

    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ports_ready();
    ring_wait(4);
  endtask

  // A header at the first or second ring edge after the release is ignored,
  // at the third it is taken.
  task automatic first_ring_word(input int edge_number, input int crossing);
    logic [15:0] frame [5];
    frame[0] = ring_header(0, 1, 0, 0);
    for (int i = 1; i < 5; i++)
      frame[i] = 16'd0;
    @(negedge ring_clk);
    #1.0;
    hold_reset(1'b0, 1'b1, RESET_MIN_NS);
    for (int e = 1; e < edge_number; e++)
      @(negedge ring_clk);
    for (int i = 0; i < 5; i++) begin
      {ring_in_valid, ring_in_start, ring_in_data} = {1'b1, i == 0, frame[i]};
      @(negedge ring_clk);
    end
    ring_idle();
    ring_wait(4);
    probe_window(crossing, edge_number < 3);

    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ports_ready();
    ring_wait(4);
  endtask

  task automatic test_reset_ring();
    bit ok;
    reset_unless_random_start();
    for (int n = 0; n < 3; n++) begin
      run_case_with_reset("reset_base", 1'b0, 1'b1, 1'b0, ok);
      if (!ok)
        return;
    end

    begin_checks("ring_reset_in_frame");
    for (int word = 0; word < 5; word++)
      ring_reset_in_word(word, 8'h60 + 2 * word);

    begin_checks("first_ring_word");
    for (int e = 1; e <= 3; e++)
      first_ring_word(e, 8'h70 + e);
    wait_quiet(QUIET_WAIT);
  endtask

  // --------------------------------------------------------------------------
  // Both resets
  // --------------------------------------------------------------------------

  // The frame writes an unused coefficient row, so whether the command
  // survives the reset changes no record. The delay counts core cycles from
  // the ring edge that takes the last data word.
  task automatic reset_in_transfer(input int delay, input bit core, input bit ring, input int crossing);
    logic [15:0] header;
    logic [63:0] payload;
    header  = ring_header(0, 0, delay % 4, 250 + delay % 6);
    payload = {next_random(), next_random()};
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      {ring_in_valid, ring_in_start, ring_in_data} = {1'b1, i == 0, i == 0 ? header : payload[16*(i-1) +: 16]};
    end
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_idle();
      end
    join_none
    repeat (delay) @(negedge core_clk);
    @(negedge core_clk);
    while (!clear_of_edges(1'b1, 1'b1))
      @(negedge core_clk);
    hold_reset(core, ring, RESET_MIN_NS);
    wait_ports_ready();
    probe_unmatched(crossing, 1'b0);
  endtask

  task automatic test_reset_both();
    bit ok;
    reset_unless_random_start();
    for (int n = 0; n < 2; n++) begin
      run_case_with_reset("reset_base", 1'b1, 1'b1, 1'b0, ok);
      if (!ok)
        return;
      run_case("reset_base", 1'b0);
    end

    // One ring cycle is 28 core cycles, so delays from 0 to 39 cover the
    // FIFO write, both synchronizers and the core write.
    begin_checks("reset_in_transfer");
    for (int delay = 0; delay < 40; delay++) begin
      reset_in_transfer(delay, 1'b1, 1'b1, delay);
      reset_in_transfer(delay, 1'b1, 1'b0, 8'h40 + delay);
      reset_in_transfer(delay, 1'b0, 1'b1, 8'h80 + delay);
    end
    wait_quiet(QUIET_WAIT);
    run_case("reset_base", 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Overflow
  // --------------------------------------------------------------------------

  localparam int BURST_CROSSINGS = 8;
  localparam int BURST_MUONS     = 2 * BURST_CROSSINGS;

  logic [127:0] reference_records [BURST_MUONS];

  // Crossing 0x80+c has three tracks 300 apart in phi. Muon 2c sits next to
  // the first and muon 2c+1 next to the third, so each has two candidates.
  // Every muon has cot 0 and four stations, which is bin 20.
  function automatic int burst_base(input int crossing);
    return 1500 * crossing - 6000;
  endfunction

  function automatic logic [127:0] burst_track(input int crossing, input int track);
    return track_word(400 + 37 * crossing + 150 * track, burst_base(crossing) + 300 * track,
                      100 * track - 100, 40 * crossing + track, 20 + track, 8'h80 + crossing);
  endfunction

  function automatic logic [159:0] burst_muon(input int muon);
    int phi;
    phi = burst_base(muon / 2) + ((muon % 2) ? 590 : 10);
    return muon_word(phi, 0, phi, 8'h80 + muon / 2, 4'hF);
  endfunction

  task automatic send_burst_tracks(input int crossing);
    for (int t = 0; t < 3; t++)
      send_track(burst_track(crossing, t));
    core_wait(1);
  endtask

  task automatic send_burst_muon(input int muon, output longint capture_edge);
    send_muon(burst_muon(muon), capture_edge);
  endtask

  task automatic overflow_reference();
    longint capture_edge;
    string  text;
    begin_checks("overflow_reference");
    for (int c = 0; c < BURST_CROSSINGS; c++) begin
      send_burst_tracks(c);
      core_wait(4);
      for (int m = 2 * c; m < 2 * c + 2; m++) begin
        send_burst_muon(m, capture_edge);
        core_wait(1);
        add_expected(matched_record(8'h80 + c, m % 2, 0), CARE_CONTROL & ~(128'hF << 34));
        wait_expected(200);
      end
    end
    wait_quiet(50);
    text = "";
    for (int m = 0; m < BURST_MUONS; m++) begin
      reference_records[m] = received_words[m];
      text = {text, $sformatf(" %0d/%0d", received_words[m][15:0], received_words[m][37:34])};
    end
    $display("CASE overflow_reference: chi2/slot%s", text);
  endtask

  // The queue holds four waiting muons, so a burst of sixteen must drop
  // some. The crossing and muon index of each record name its muon.
  task automatic overflow_muon_burst();
    longint edges   [BURST_MUONS + 1];
    bit     seen    [BURST_MUONS];
    bit     pending [BURST_MUONS];
    int     muon;
    int     previous;
    int     drops;
    bit     flag;
    logic [127:0] want;
    logic [127:0] care;

    begin_checks("overflow_burst");
    check_records = 1'b0;
    for (int c = 0; c < BURST_CROSSINGS; c++)
      send_burst_tracks(c);
    core_wait(4);
    for (int m = 0; m < BURST_MUONS; m++)
      send_burst_muon(m, edges[m]);
    core_wait(1);
    wait_quiet(400);

    // A later muon takes any flag still pending
    send_burst_tracks(0);
    core_wait(4);
    send_burst_muon(0, edges[BURST_MUONS]);
    core_wait(1);
    wait_quiet(200);

    foreach (seen[m])
      seen[m] = 1'b0;
    previous = -1;
    for (int r = 0; r < received_count - 1; r++) begin
      muon = 2 * (int'(received_words[r][45:38]) - 8'h80) + int'(received_words[r][47]);
      if (muon < 0 || muon >= BURST_MUONS || muon <= previous) begin
        fail($sformatf("burst record %0d names crossing %h index %0d, after muon %0d",
                       r, received_words[r][45:38], received_words[r][47], previous));
        return;
      end
      seen[muon] = 1'b1;
      previous   = muon;
    end
    drops = 0;
    foreach (seen[m])
      drops += seen[m] ? 0 : 1;
    $display("CASE overflow_burst: %0d of %0d muons accepted", BURST_MUONS - drops, BURST_MUONS);
    if (received_count != BURST_MUONS - drops + 1)
      fail($sformatf("burst gave %0d records for %0d accepted muons and one later muon",
                     received_count, BURST_MUONS - drops));
    for (int m = 0; m < 4; m++)
      if (!seen[m])
        fail($sformatf("burst muon %0d was dropped with fewer than four muons waiting", m));
    if (drops == 0)
      fail("a burst of sixteen muons dropped none");

    // Each drop at edge E flags the first record with its first beat at
    // E+3 or later.
    foreach (pending[m])
      pending[m] = !seen[m];
    for (int r = 0; r < received_count; r++) begin
      muon = (r == received_count - 1) ? 0 : 2 * (int'(received_words[r][45:38]) - 8'h80) + int'(received_words[r][47]);
      flag = 1'b0;
      foreach (pending[m])
        if (pending[m] && edges[m] + 3 <= received_edges[r]) begin
          flag       = 1'b1;
          pending[m] = 1'b0;
        end
      want     = reference_records[muon];
      want[48] = flag;
      care     = CARE_ALL;
      if (received_words[r] != want) begin
        expect_words[r] = {4'h0, want};
        care_masks[r]   = care;
        report_mismatch(r, received_words[r], received_edges[r]);
      end
    end
  endtask

  // Full load with the ring clock at 0.5 ns, so that commands to an unused
  // row pile up in the command FIFO and some are dropped. Muon 0 gets index
  // 1 here because the last muon of the burst test had its crossing.
  task automatic overflow_ring_fifo();
    longint burst_start;
    longint burst_end;
    int     late_records;
    int     muon;
    logic [127:0] want;

    begin_checks("overflow_ring_fifo");
    burst_start = 0;
    burst_end   = 0;

    // The burst test ended with tracks of crossing 0x80, which the tracks
    // below would extend rather than restart without a track between.
    send_track(track_word(0, 0, 0, 0, 0, 8'h7f));
    core_wait(1);
    fork
      begin
        for (int cycle = 0; cycle < 14 * BURST_MUONS + 10; cycle++) begin
          @(negedge core_clk);
          core_idle();
          if (cycle % 28 < 3 && cycle / 28 < BURST_CROSSINGS)
            {trk_valid, trk_data} = {1'b1, burst_track(cycle / 28, cycle % 28)};
          if (cycle >= 10 && (cycle - 10) % 14 == 0) begin
            muon = (cycle - 10) / 14;
            {mu_valid, mu_data} = {1'b1, burst_muon(muon)};
            want = reference_records[muon];
            if (muon == 0)
              want[47] = 1'b1;
            add_expected(want, CARE_ALL & ~(128'd1 << 50));
          end
        end
        @(negedge core_clk);
        core_idle();
      end
      begin
        repeat (40) @(negedge core_clk);
        burst_start    = core_edge;
        ring_period_ns = 0.5;
        for (int f = 0; f < 24; f++)
          send_frame(ring_header(0, 0, f % 4, 250 + f % 6), {next_random(), next_random()});
        burst_end      = core_edge;
        ring_period_ns = RING_PERIOD;
      end
    join
    wait_expected(400);
    wait_quiet(100);

    // Bit 50 is masked above because the drop and the synchronizer put no
    // fixed edge on its rise. It must be clear before the burst and set
    // from a few cycles after its end.
    late_records = 0;
    for (int r = 0; r < received_count; r++) begin
      if (received_edges[r] < burst_start && received_words[r][50])
        fail($sformatf("ring_drop set in record %0d before the ring burst", r));
      if (received_edges[r] > burst_end + 8) begin
        late_records++;
        if (!received_words[r][50])
          fail($sformatf("ring_drop clear in record %0d after the ring burst", r));
      end
    end
    if (late_records < 3)
      fail($sformatf("only %0d records after the ring burst", late_records));

    // Only a ring reset clears the flag
    begin_checks("ring_drop_sticky");
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ports_ready();
    probe_unmatched(8'h21, 1'b1);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    wait_ports_ready();
    probe_unmatched(8'h22, 1'b0);
    wait_quiet(QUIET_WAIT);
  endtask

  // Random coefficients and slopes for one bin, so that the refined values
  // of the burst muons are not all zero. Coefficients stay within +-1/16,
  // which keeps most chi-square sums below saturation.
  function automatic logic [63:0] small_fields();
    logic [63:0] word;
    for (int i = 0; i < 4; i++)
      word[16*i +: 16] = 16'(random_range(-2048, 2047));
    return word;
  endfunction

  task automatic load_bin(input int bin);
    for (int k = 0; k < 6; k++)
      for (int sram = 0; sram < 4; sram++)
        send_frame(ring_header(0, 0, sram, 6 * bin + k), small_fields());
    send_frame(ring_header(0, 0, bin % 4, 240 + bin / 4), small_fields());
    ring_wait(4);
  endtask

  task automatic test_overflow();
    run_case("reset_base", 1'b1);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    wait_ports_ready();
    load_bin(20);
    overflow_reference();
    overflow_muon_burst();
    overflow_ring_fifo();
  endtask

  // --------------------------------------------------------------------------
  // Scan enable during traffic
  // --------------------------------------------------------------------------

`ifdef GATE_WATCH
  localparam int GATES = 10;

  localparam string GATE_PATHS [GATES] = '{
    "u_queue_gate",
    "u_seed_gate",
    "u_config_gate",
    "u_refit.u_operand_gate",
    "u_refit.g_quadrant[0].u_lane_gate",
    "u_refit.g_quadrant[1].u_lane_gate",
    "u_refit.g_quadrant[2].u_lane_gate",
    "u_refit.g_quadrant[3].u_lane_gate",
    "u_refit.u_reduction_gate",
    "u_refit.u_coefficient_gate"
  };

  // Every gate must have its watch, and each watch must have seen the run
  task automatic check_gate_watches(input int unsigned min_edges);
    string path;
    bit    found;
    if (clock_gate_watch_pkg::names.size() != GATES)
      fail($sformatf("%0d clock gates watched, %0d expected", clock_gate_watch_pkg::names.size(), GATES));
    foreach (GATE_PATHS[g]) begin
      path  = {"matcher_tb.dut.", GATE_PATHS[g], ".u_icg.u_watch"};
      found = 1'b0;
      foreach (clock_gate_watch_pkg::names[n]) begin
        if (clock_gate_watch_pkg::names[n] == path) begin
          found = 1'b1;
          if (clock_gate_watch_pkg::edges[n] < min_edges)
            fail($sformatf("clock gate %s checked at %0d edges", GATE_PATHS[g], clock_gate_watch_pkg::edges[n]));
        end
      end
      if (!found)
        fail($sformatf("clock gate %s has no watch", GATE_PATHS[g]));
    end
    if (clock_gate_watch_pkg::failures > 0)
      fail($sformatf("gated clocks left core_clk at %0d edges in scan mode", clock_gate_watch_pkg::failures));
  endtask
`endif

  // scan_en opens every gate and drives nothing else, so the records must
  // still equal the model while it is high
  task automatic test_scan_open();
    longint first_edge;
    reset_both();
    @(negedge core_clk);
    scan_en    = 1'b1;
    first_edge = core_edge;
`ifdef GATE_WATCH
    clock_gate_watch_pkg::active = 1'b1;
`endif
    run_case("workload", 1'b0);
    random_state = 32'h9e37_79b9 ^ 1;
    idle_junk    = 1'b1;
    run_case("random_1", 1'b0);
    idle_junk    = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b0;
`ifdef GATE_WATCH
    clock_gate_watch_pkg::active = 1'b0;
    check_gate_watches(int'(2 * (core_edge - first_edge)) - 4);
    $display("CASE scan_open: %0d clock gates watched over %0d cycles, %0d edges off core_clk",
             clock_gate_watch_pkg::names.size(), core_edge - first_edge, clock_gate_watch_pkg::failures);
`else
    $display("CASE scan_open: records checked over %0d cycles, clock gates not watched in this build",
             core_edge - first_edge);
`endif
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run still going at %0.0f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    error_count      = 0;
    random_state     = 32'h2545_f491;
    core_edge        = 0;
    ring_edge        = 0;
    core_rise_time   = 0.0;
    ring_rise_time   = 0.0;
    core_rst_sampled = 1'b0;
    core_reset_acted = 1'b0;
    ring_reset_acted = 1'b0;
    ring_released_edges = 0;
    ring_forwarding  = 1'b0;
    ring_expected    = 18'd0;
    check_records    = 1'b0;
    beat_pending     = 1'b0;
    received_count   = 0;
    expected_count   = 0;
    alt_limit        = 0;
    idle_junk        = 1'b0;
    traffic_cycle    = 0;
    traffic_abort    = 1'b0;
    late_active      = 1'b0;
    traffic_cycles   = 0;
    late_count       = 0;
    case_name        = "power-up";

    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.891;
    ring_period_ns = RING_PERIOD;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("start=%s", start_order))
      start_order = "reset";
`ifdef GATE_WATCH
    clock_gate_watch_pkg::active   = 1'b0;
    clock_gate_watch_pkg::failures = 0;
`endif

    // Power-up with both resets asserted and every input driven
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 8'd0;
    core_idle();
    ring_idle();
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + test_name[i];
    if (start_order == "reset") begin
      #(2.0 * RESET_CASE_NS);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      random_start(start_order);
    end
    wait_ports_ready();

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "boundaries": begin
        run_case("tracks_count", 1'b1);
        run_case("ties", 1'b1);
        run_case("crowded", 1'b1);
        run_case("saturation", 1'b1);
        run_case("stations", 1'b1);
        run_case("wrap", 1'b1);
      end
      "hazards": begin
        run_case("dr2_offsets", 1'b1);
        run_case("dr3_idle", 1'b1);
        run_case("dr7_age", 1'b1);
        run_case("entry_age", 1'b1);
      end
      "coefficients": begin
        run_case("dr8_inflight", 1'b1);
        run_case("starve", 1'b1);
        run_case("slope_first", 1'b1);
        run_case("config", 1'b1);
        run_case("thresholds_a", 1'b1);
        run_case("thresholds_b", 1'b1);
      end
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "overflow":     test_overflow();
      "scan_open":    test_scan_open();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("TEST %s finished at %0.1f ns after %0d core cycles, %0d errors",
             test_name, $realtime, core_edge, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
