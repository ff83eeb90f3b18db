// ============================================================================
// fifo_fill_tb.sv  Command FIFO filled and drained at slow core clocks
// ============================================================================

`timescale 1ns/1ps

module fifo_fill_tb;

  localparam real RING_HALF      = 12.475;
  localparam int  SYNC_EDGES     = 3;
  localparam int  SEGMENT_WRAPS  = 16;
  localparam int  DRAIN_CYCLES   = 64;
  localparam int  SETTLE_CYCLES  = 8;
  localparam real TIME_LIMIT     = 2.0e6;

  localparam logic [1:0] TARGET_CONFIG  = 2'd1;
  localparam logic [1:0] TARGET_DISCARD = 2'd3;

  typedef logic [75:0] command_t;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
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
    .trk_valid      (1'b0),
    .trk_data       (128'd0),
    .mu_valid       (1'b0),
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

  // Every core half period is a whole number of 10 ps steps and the ring
  // edges lie 7 ps and 2 ps past such a step, so no core edge shares a time
  // step with a ring edge. The monitors rely on this to read the other
  // domain's registers without a race.
  real core_periods [4] = '{150.0, 80.0, 400.0, 1000.0};
  real core_half = 75.0;

  initial begin : core_clock
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  int first_seed;
  int seed;
  int frames_sent = 0;
  int pushes = 0;
  int stored_count = 0;
  int dropped_count = 0;
  int pops = 0;
  int wraps = 0;
  int most_held = 0;
  bit drop_at_pointer [8];
  bit finished = 1'b0;

  task automatic print_counts;
    string pointers = "";
    for (int value = 0; value < 8; value++) pointers = {pointers, drop_at_pointer[value] ? "1" : "0"};
    $display("seed %0d  frames %0d  pushes %0d  stored %0d  dropped %0d  popped %0d  wraps %0d  most held %0d  drops by pointer %s",
             first_seed, frames_sent, pushes, stored_count, dropped_count, pops, wraps, most_held, pointers);
  endtask

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      print_counts();
      $display("at %0.3f ns", $realtime);
      $display("FILL FAIL %s", reason);
    end
    $finish(0);
  endtask

  initial begin : watchdog
    #(TIME_LIMIT);
    fail("time-out");
  end

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  command_t sent [$];

  function automatic command_t random_command();
    logic [1:0]  target;
    logic [1:0]  select;
    logic [7:0]  address;
    logic [63:0] payload;
    target  = ($dist_uniform(seed, 0, 1) == 0) ? TARGET_DISCARD : TARGET_CONFIG;
    select  = 2'($dist_uniform(seed, 0, 3));
    address = 8'($dist_uniform(seed, 0, 11));
    payload = {32'($random(seed)), 32'($random(seed))};
    return {target, select, address, payload};
  endfunction

  task automatic send_frame(input command_t command);
    sent.push_back(command);
    frames_sent++;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data  = {command[71:64], command[73:72], command[75:74], 4'd0};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_start = 1'b0;
      ring_in_data  = command[16*i +: 16];
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_start = 1'b0;
      ring_in_data  = '0;
    end
  endtask

  // Bursts of frames, mostly back to back, fill the FIFO. The gap after a
  // burst is short, or up to ten core cycles to drain part or all of it.
  function automatic int frame_gap();
    return ($dist_uniform(seed, 0, 99) < 70) ? 0 : $dist_uniform(seed, 1, 3);
  endfunction

  function automatic int burst_gap(input real core_period);
    if ($dist_uniform(seed, 0, 99) < 60) return $dist_uniform(seed, 1, 30);
    return $dist_uniform(seed, 0, $rtoi(10.0 * core_period / (2.0 * RING_HALF)));
  endfunction

  // ==========================================================================
  // Ring side monitor
  // ==========================================================================

  // The ring side compares its write pointer with the read pointer as it was
  // SYNC_EDGES ring_clk edges earlier (two synchronizer flops and the third
  // register). A drop is legal while that older pointer shows four entries
  // held. A push is never stored over an entry that the core has not read.
  command_t   stored [$];
  logic [2:0] read_history [SYNC_EDGES+1];
  bit         monitor_on = 1'b0;

  always @(posedge ring_clk) begin : ring_monitor
    logic       push;
    command_t   push_data;
    logic [2:0] write_before;
    logic [2:0] write_after;
    logic [2:0] held_now;
    logic [2:0] held_seen;
    logic [2:0] pointer_seen;

    if (monitor_on) begin
      for (int k = SYNC_EDGES; k > 0; k--) read_history[k] = read_history[k-1];
      read_history[0] = dut.\u_ring_fifo.read_binary ;
      pointer_seen    = read_history[SYNC_EDGES];
      push            = dut.\u_ring_fifo.push ;
      push_data       = dut.\u_ring_fifo.push_data ;
      write_before    = dut.\u_ring_fifo.write_binary ;
      held_now        = write_before - read_history[0];
      held_seen       = write_before - pointer_seen;

      if ($isunknown(push) || $isunknown(write_before) || $isunknown(read_history[0]))
        fail($sformatf("ring side push %b, write pointer %b or read pointer %b unknown",
                       push, write_before, read_history[0]));
      if (held_now > 3'd4)
        fail($sformatf("%0d entries held", held_now));

      // Frame order and words
      if (push) begin
        pushes++;
        if (sent.size() == 0)
          fail("push without a frame sent");
        if (push_data !== sent[0])
          fail($sformatf("push %0d carries %h, frame was %h", pushes, push_data, sent[0]));
        void'(sent.pop_front());
      end

      #1;
      write_after = dut.\u_ring_fifo.write_binary ;

      // Stored or dropped
      if (push && write_after == write_before + 3'd1) begin
        if (held_now == 3'd4)
          fail($sformatf("push %0d stored over an unread entry, read pointer %0d, write pointer %0d",
                         pushes, read_history[0], write_before));
        stored.push_back(push_data);
        stored_count++;
        if (int'(held_now) + 1 > most_held) most_held = int'(held_now) + 1;
      end else if (push && write_after == write_before) begin
        if (held_seen != 3'd4)
          fail($sformatf("push %0d dropped with %0d entries held, read pointer %0d, %0d at %0d edges before",
                         pushes, held_now, read_history[0], pointer_seen, SYNC_EDGES));
        if (dut.\u_ring_fifo.drop_flag !== 1'b1)
          fail($sformatf("push %0d dropped without the drop flag", pushes));
        dropped_count++;
        drop_at_pointer[pointer_seen] = 1'b1;
      end else if (write_after != write_before) begin
        fail($sformatf("write pointer moved from %0d to %0d on push %b", write_before, write_after, push));
      end

      if (dropped_count == 0 && dut.\u_ring_fifo.drop_flag !== 1'b0)
        fail("drop flag set without a drop");
    end
  end

  // ==========================================================================
  // Core side monitor
  // ==========================================================================

  // Configuration registers as the popped commands leave them
  logic [17:0] config_model [10] = '{
    18'd2048, 18'd4096, 18'd0,
    18'h34000, 18'h38000, 18'h3c000, 18'h00000,
    18'h04000, 18'h08000, 18'h0c000
  };

  always @(posedge core_clk) begin : core_monitor
    logic     valid;
    logic     pop;
    command_t data;

    if (monitor_on) begin
      valid = dut.\u_ring_fifo.command_valid ;
      pop   = dut.\u_ring_fifo.command_pop ;
      data  = dut.\u_ring_fifo.command_data ;

      if ($isunknown(valid) || (valid && $isunknown(pop)))
        fail("command valid or pop unknown");
      if (valid && stored.size() == 0)
        fail("command valid with nothing stored");

      if (valid && pop) begin
        pops++;
        if (data !== stored[0])
          fail($sformatf("pop %0d reads %h, stored %h", pops, data, stored[0]));
        void'(stored.pop_front());
        if (dut.\u_ring_fifo.read_binary == 3'd7) wraps++;
        if (data[75:74] == TARGET_CONFIG && data[71:64] < 8'd10)
          config_model[data[71:64]] = (data[71:64] == 8'd2) ? {10'd0, data[7:0]} : data[17:0];
      end
    end
  end

  function automatic logic [17:0] config_value(input int address);
    case (address)
      0:       return dut.\u_config_registers.phi_window ;
      1:       return dut.\u_config_registers.cot_window ;
      2:       return {10'd0, dut.\u_config_registers.quality_min };
      default: return dut.\u_config_registers.eta_threshold [18*(address-3) +: 18];
    endcase
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    real period;
    int  first_wrap;
    int  first_push;
    int  first_drop;

    if (!$value$plusargs("seed=%d", first_seed)) first_seed = 1;
    seed = first_seed;

    // Resets of both domains, long enough for the slowest core clock
    core_half = core_periods[0] / 2.0;
    #(12.0 * core_periods[0]);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(core_half);
    core_rst_n = 1'b1;
    #(6.0 * core_periods[0]);
    idle(SETTLE_CYCLES);
    if (dut.\u_ring_fifo.write_rst !== 1'b0 || dut.\u_ring_fifo.read_rst !== 1'b0)
      fail("command FIFO still in reset");
    for (int k = 0; k <= SYNC_EDGES; k++) read_history[k] = dut.\u_ring_fifo.read_binary ;
    monitor_on = 1'b1;

    // Segments, one for each core period
    for (int segment = 0; segment < 4; segment++) begin
      period     = core_periods[segment];
      core_half  = period / 2.0;
      first_wrap = wraps;
      first_push = pushes;
      first_drop = dropped_count;
      while (wraps - first_wrap < SEGMENT_WRAPS) begin
        idle(burst_gap(period));
        repeat ($dist_uniform(seed, 1, 10)) begin
          idle(frame_gap());
          send_frame(random_command());
        end
      end
      $display("core period %6.1f ns  pushes %4d  dropped %4d  at %0.1f us",
               period, pushes - first_push, dropped_count - first_drop, $realtime / 1000.0);
    end
    idle(1);

    // Drain
    for (int cycle = 0; cycle < DRAIN_CYCLES && (sent.size() != 0 || stored.size() != 0); cycle++)
      @(posedge core_clk);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    if (sent.size() != 0) fail($sformatf("%0d frames never pushed", sent.size()));
    if (stored.size() != 0) fail($sformatf("%0d stored commands never popped", stored.size()));
    if (dut.\u_ring_fifo.command_valid !== 1'b0) fail("command valid after the drain");

    // Registers and flags
    for (int address = 0; address < 10; address++) begin
      if (config_value(address) !== config_model[address])
        fail($sformatf("config register %0d is %h, expected %h", address, config_value(address), config_model[address]));
    end
    if (dut.\u_ring_fifo.ring_drop !== (dropped_count != 0))
      fail($sformatf("ring_drop is %b after %0d drops", dut.\u_ring_fifo.ring_drop , dropped_count));

    // Coverage
    for (int value = 0; value < 8; value++) begin
      if (!drop_at_pointer[value]) fail($sformatf("no drop seen at read pointer %0d", value));
    end
    if (most_held != 4) fail($sformatf("FIFO never held four entries, at most %0d", most_held));

    if (!finished) begin
      finished = 1'b1;
      print_counts();
      $display("FILL PASS");
    end
    $finish(0);
  end

endmodule
