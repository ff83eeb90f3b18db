// ============================================================================
// reset_passage_tb.sv  Ring reset against a command in flight
// ============================================================================

`timescale 1ns/1ps

module reset_passage_tb;

  localparam real RESET_LENGTH  = 120.0;
  localparam int  WATCH_CYCLES  = 160;
  localparam int  SETTLE_CYCLES = 6;
  localparam int  OFFSET_STEP   = 10;

  localparam logic [1:0] TARGET_COEF     = 2'd0;
  localparam logic [1:0] TARGET_CONFIG   = 2'd1;
  localparam logic [1:0] TARGET_SCHEDULE = 2'd2;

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

  // Both clocks restart at the same phases in every trial, so edge N of the
  // reference trial is edge N of every trial after it.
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
  // State under check
  // ==========================================================================

  // Reference schedule and configuration reset values
  logic [35:0] reference_row [6] = '{
    36'h289530530, 36'h0d2779779, 36'h01b982982,
    36'h064bcbbcb, 36'h085c14c14, 36'h00805de5d
  };

  logic [17:0] config_reset [10] = '{
    18'd2048, 18'd4096, 18'd0,
    18'h34000, 18'h38000, 18'h3c000, 18'h00000,
    18'h04000, 18'h08000, 18'h0c000
  };

  function automatic logic [35:0] schedule_row(input int k);
    case (k)
      0:       return dut.\u_refit.u_operand_network.schedule_q[0] ;
      1:       return dut.\u_refit.u_operand_network.schedule_q[1] ;
      2:       return dut.\u_refit.u_operand_network.schedule_q[2] ;
      3:       return dut.\u_refit.u_operand_network.schedule_q[3] ;
      4:       return dut.\u_refit.u_operand_network.schedule_q[4] ;
      default: return dut.\u_refit.u_operand_network.schedule_q[5] ;
    endcase
  endfunction

  function automatic logic [17:0] config_value(input int address);
    case (address)
      0:       return dut.phi_window;
      1:       return dut.cot_window;
      2:       return {10'd0, dut.quality_min};
      default: return dut.eta_threshold[18*(address-3) +: 18];
    endcase
  endfunction

  function automatic logic [63:0] sram_word(input int sram, input int row);
    case (sram)
      0:       return dut.\u_refit.u_coefficient_store.u_coef0.u_macro .memory[row];
      1:       return dut.\u_refit.u_coefficient_store.u_coef1.u_macro .memory[row];
      2:       return dut.\u_refit.u_coefficient_store.u_coef2.u_macro .memory[row];
      default: return dut.\u_refit.u_coefficient_store.u_coef3.u_macro .memory[row];
    endcase
  endfunction

  // SRAM contents are not initialized by the design, so the bench loads a
  // known pattern to compare against
  task automatic load_srams;
    for (int row = 0; row < 256; row++) begin
      dut.\u_refit.u_coefficient_store.u_coef0.u_macro .memory[row] = {16'h5a00, 16'(row), 32'h0f0f3c3c};
      dut.\u_refit.u_coefficient_store.u_coef1.u_macro .memory[row] = {16'h5a01, 16'(row), 32'h0f0f3c3c};
      dut.\u_refit.u_coefficient_store.u_coef2.u_macro .memory[row] = {16'h5a02, 16'(row), 32'h0f0f3c3c};
      dut.\u_refit.u_coefficient_store.u_coef3.u_macro .memory[row] = {16'h5a03, 16'(row), 32'h0f0f3c3c};
    end
  endtask

  // The command under test changes the strobe after edge N
  logic [1:0] command_target;

  function automatic logic strobe();
    case (command_target)
      TARGET_SCHEDULE: return dut.\u_refit.u_pair_sequencer.schedule_busy ;
      TARGET_CONFIG:   return dut.\u_config_registers.write_q ;
      default:         return |dut.\u_refit.u_coefficient_store.write_q ;
    endcase
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================

  string       command_name;
  logic [1:0]  first_target;
  logic [1:0]  first_select;
  logic [7:0]  first_address;
  logic [63:0] first_payload;
  logic [1:0]  command_select;
  logic [7:0]  command_address;
  logic [63:0] command_payload;

  // Each command follows one of another target, whose words stay in FIFO
  // entry 0 and would land on a different row or register if taken
  task automatic choose_command(input int index);
    case (index)
      0: begin
        command_name    = "schedule";
        first_target    = TARGET_CONFIG;
        first_select    = 2'd0;
        first_address   = 8'd3;
        first_payload   = 64'h12345;
        command_target  = TARGET_SCHEDULE;
        command_select  = 2'd0;
        command_address = 8'd0;
        command_payload = 64'd0;
      end
      1: begin
        command_name    = "config";
        first_target    = TARGET_COEF;
        first_select    = 2'd1;
        first_address   = 8'd5;
        first_payload   = 64'h0123456789abcdef;
        command_target  = TARGET_CONFIG;
        command_select  = 2'd0;
        command_address = 8'd1;
        command_payload = 64'h2aaaa;
      end
      default: begin
        command_name    = "coef";
        first_target    = TARGET_SCHEDULE;
        first_select    = 2'd0;
        first_address   = 8'd2;
        first_payload   = 64'h987654321;
        command_target  = TARGET_COEF;
        command_select  = 2'd3;
        command_address = 8'd200;
        command_payload = 64'hfedcba9876543210;
      end
    endcase
  endtask

  task automatic send_frame(input logic [1:0] target, input logic [1:0] select,
                            input logic [7:0] address, input logic [63:0] payload);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_start = 1'b1;
    ring_in_data  = {address, select, target, 4'd0};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_in_start = 1'b0;
      ring_in_data  = payload[16*i +: 16];
    end
  endtask

  // ==========================================================================
  // Snapshot and comparison
  // ==========================================================================

  logic [35:0] schedule_before [6];
  logic [17:0] config_before [10];
  logic [63:0] sram_before [4][256];

  task automatic take_snapshot;
    for (int k = 0; k < 6; k++) schedule_before[k] = schedule_row(k);
    for (int a = 0; a < 10; a++) config_before[a] = config_value(a);
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 256; row++) sram_before[s][row] = sram_word(s, row);
    end
  endtask

  int    problem_count;
  string problem;
  string addressed_state;

  task automatic note_problem(input string text);
    if (problem_count == 0) problem = text;
    problem_count++;
  endtask

  // The addressed item may hold its old or its new value, every other item
  // only its old one. With must_write set it must hold the new value.
  task automatic compare_item(input string name, input logic [63:0] value, input logic [63:0] old_value,
                              input bit addressed, input logic [63:0] written, input bit must_write);
    if ($isunknown(value)) begin
      note_problem($sformatf("%s unknown (%h)", name, value));
    end else if (addressed) begin
      addressed_state = (value === written) ? "new" : (value === old_value) ? "old" : "other";
      if (value !== written && (must_write || value !== old_value))
        note_problem($sformatf("%s is %h, was %h, written %h", name, value, old_value, written));
    end else if (value !== old_value) begin
      note_problem($sformatf("%s is %h, was %h", name, value, old_value));
    end
  endtask

  task automatic compare_state(input bit must_write);
    addressed_state = "";
    for (int k = 0; k < 6; k++) begin
      compare_item($sformatf("schedule row %0d", k), 64'(schedule_row(k)), 64'(schedule_before[k]),
                   command_target == TARGET_SCHEDULE && command_address == 8'(k),
                   64'(command_payload[35:0]), must_write);
    end
    for (int a = 0; a < 10; a++) begin
      compare_item($sformatf("config register %0d", a), 64'(config_value(a)), 64'(config_before[a]),
                   command_target == TARGET_CONFIG && command_address == 8'(a),
                   64'(a == 2 ? {10'd0, command_payload[7:0]} : command_payload[17:0]), must_write);
    end
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 256; row++) begin
        compare_item($sformatf("sram %0d row %0d", s, row), sram_word(s, row), sram_before[s][row],
                     command_target == TARGET_COEF && command_select == 2'(s) && command_address == 8'(row),
                     command_payload, must_write);
      end
    end
  endtask

  task automatic check_reset_values;
    for (int k = 0; k < 6; k++) begin
      if (schedule_row(k) !== reference_row[k])
        note_problem($sformatf("after reset schedule row %0d is %h", k, schedule_row(k)));
    end
    for (int a = 0; a < 10; a++) begin
      if (config_value(a) !== config_reset[a])
        note_problem($sformatf("after reset config register %0d is %h", a, config_value(a)));
    end
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  realtime trial_start;
  realtime edge_n;
  bit      taken;

  task automatic watch_strobe;
    realtime edge_time;
    taken = 1'b0;
    repeat (WATCH_CYCLES) begin
      @(posedge core_clk);
      edge_time = $realtime;
      #0.001;
      if (!taken && strobe() === 1'b1) begin
        taken  = 1'b1;
        edge_n = edge_time - trial_start;
      end
    end
  endtask

  task automatic pulse_ring_reset(input int offset);
    #(trial_start + edge_n - 0.001 * offset - $realtime);
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    if (dut.\u_ring_fifo.ring_rst_in_core  !== 1'b1) note_problem("ring reset did not reach the core side");
    ring_rst_n = 1'b1;
  endtask

  // A trial without a pulse finds edge N and must see the command written
  task automatic run_trial(input int offset, input bit pulse);
    problem_count = 0;
    problem       = "";

    // Fresh resets of both domains, and the SRAM pattern again, since an
    // earlier trial may have written the addressed row
    load_srams();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;
    trial_start   = $realtime;
    -> start_clocks;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    check_reset_values();

    // Earlier command, then the command under test
    send_frame(first_target, first_select, first_address, first_payload);
    send_frame(command_target, command_select, command_address, command_payload);
    take_snapshot();
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_start = 1'b0;
        ring_in_data  = '0;
      end
      if (pulse) pulse_ring_reset(offset);
      else watch_strobe();
    join
    repeat (SETTLE_CYCLES) @(negedge ring_clk);

    if (problem_count == 0) compare_state(!pulse);
    stop_clocks();
    #1.0;
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int    failures = 0;
  int    commands_run = 0;
  string only;
  int    first_offset;
  int    last_offset;

  initial begin
    if (!$value$plusargs("command=%s", only)) only = "all";
    if (!$value$plusargs("first=%d", first_offset)) first_offset = 0;
    if (!$value$plusargs("last=%d", last_offset)) last_offset = 300;

    for (int index = 0; index < 3; index++) begin
      choose_command(index);
      if (only != "all" && only != command_name) continue;
      commands_run++;

      run_trial(0, 1'b0);
      if (!taken) note_problem("edge N not found");
      if (problem_count != 0) begin
        failures++;
        $display("%-8s  reference      FAIL  %s", command_name, problem);
        continue;
      end
      $display("%-8s  reference      addressed %s  PASS  edge N at %0.3f ns", command_name, addressed_state, edge_n);

      for (int offset = first_offset; offset <= last_offset; offset += OFFSET_STEP) begin
        run_trial(offset, 1'b1);
        if (problem_count != 0) begin
          failures++;
          $display("%-8s  offset %3d ps  FAIL  %s", command_name, offset, problem);
        end else begin
          $display("%-8s  offset %3d ps  addressed %s  PASS", command_name, offset, addressed_state);
        end
      end
    end

    if (commands_run == 0) begin
      failures++;
      $display("no command named %s", only);
    end

    if (failures == 0) begin
      $display("PASSAGE PASS");
      $finish(0);
    end
    $display("PASSAGE FAIL");
    // vvp -N turns the stop into exit status 1 with nothing printed after
    // the verdict
    $stop(0);
  end

endmodule
