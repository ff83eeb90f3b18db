// ============================================================================
// pair_sequencer.sv  Pair slots, SRAM arbitration and refit control
// ============================================================================

module pair_sequencer
  import matcher_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Pairs from linearization
  input  logic                      pair_write,
  input  pair_info_t                pair_info,
  output logic                      pair_ready,
  output logic                      write_set,

  // Slope reads
  input  logic                      slope_request,
  input  logic [5:0]                slope_bin,
  output logic                      slope_grant,
  output logic                      slope_valid,
  output logic [1:0]                slope_sram,

  // Command FIFO head
  input  logic                      command_valid,
  input  logic [COMMAND_BITS-1:0]   command_data,
  output logic                      command_pop,
  output logic                      config_write,
  input  logic                      scan_busy,
  output logic                      schedule_write,

  // Coefficient SRAM requests for the next cycle
  output logic [3:0]                sram_enable,
  output logic                      sram_write,
  output logic [7:0]                sram_address,

  // Refit pipeline control
  output logic [2:0]                access_cycle,
  output logic                      access_set,
  output logic                      mul_valid,
  output logic [2:0]                mul_cycle,
  output logic                      join_load,
  output logic                      result_valid,
  output pair_info_t                result_info,

  // Clock gate enables
  output logic                      operand_enable,
  output logic                      lane_enable,
  output logic                      reduction_enable
);

  localparam int C = LANE_CYCLES;
  localparam int R = ROWS_PER_BIN;

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic [1:0] command_target;
  logic [1:0] command_select;
  logic [7:0] command_address;

  assign command_target  = command_data[75:74];
  assign command_select  = command_data[73:72];
  assign command_address = command_data[71:64];

  // ==========================================================================
  // Operand sets
  // ==========================================================================

  logic [1:0]             set_full;
  pair_info_t [1:0]       set_info;
  logic                   write_pointer;
  logic                   read_pointer;

  assign pair_ready = !rst && !set_full[write_pointer];
  assign write_set  = write_pointer;

  // ==========================================================================
  // Head check
  // ==========================================================================

  logic       open_muon;
  logic [7:0] open_first_row;
  logic [7:0] row_offset;
  logic       head_checked;
  logic       head_blocked;
  logic       schedule_busy;

  // The bin interlock is evaluated one cycle ahead. A row write to the open
  // muon's bin waits. Slope rows lie above every coefficient row, so the range
  // test never holds them back. The offset wraps at 256, so rows below the
  // bin give a large offset.
  always_ff @(posedge clk) begin
    if (rst || command_pop) begin
      head_checked <= 1'b0;
    end else begin
      head_checked <= command_valid;
    end
  end

  assign row_offset = command_address - open_first_row;

  always_ff @(posedge clk) begin
    head_blocked <= open_muon && row_offset < 8'(R);
  end

  // ==========================================================================
  // Slot decision for the next cycle
  // ==========================================================================

  logic       access_active;
  logic       access_empty;
  logic [7:0] row_address;
  pair_info_t access_info;

  logic       slot_boundary;
  logic       sram_reserved;
  logic       free_claimed;
  logic       slot_start;
  pair_info_t start_info;
  logic [7:0] start_address;
  logic       next_active;
  logic [2:0] next_cycle;
  logic       next_empty;
  logic       next_row_read;
  logic       next_lane_cycle;
  logic [7:0] next_row_address;

  // A pair already waiting in a set owns the next SRAM cycle. A pair written
  // in this cycle yields it to a slope read or a coefficient write.
  assign slot_boundary = !access_active || access_cycle == 3'(C);
  assign sram_reserved = (slot_boundary && set_full[read_pointer] && !set_info[read_pointer].empty) ||
                         (access_active && access_cycle != 3'(C) && !access_empty &&
                          access_cycle + 3'd1 < 3'(R));
  assign slot_start    = slot_boundary && (set_full[read_pointer] || (pair_write && !free_claimed));
  assign start_info    = set_full[read_pointer] ? set_info[read_pointer] : pair_info;
  assign start_address = 8'(R) * 8'(start_info.bin);

  assign next_active      = slot_start || (access_active && access_cycle != 3'(C));
  assign next_cycle       = slot_start ? 3'd0 : access_cycle + 3'd1;
  assign next_empty       = slot_start ? start_info.empty : access_empty;
  assign next_row_read    = next_active && !next_empty && next_cycle < 3'(R);
  assign next_lane_cycle  = next_active && !next_empty && next_cycle < 3'(C);
  assign next_row_address = slot_start ? start_address : row_address + 8'd1;

  // ==========================================================================
  // Free-cycle arbitration
  // ==========================================================================

  logic yielded;
  logic grant_q;
  logic head_live;
  logic slope_pending;
  logic coef_allowed;
  logic coef_go;
  logic slope_go;
  logic discard;
  logic schedule_go;

  assign head_live     = command_valid && head_checked && !schedule_busy && !rst;
  assign slope_pending = slope_request && !grant_q && !rst;
  assign coef_allowed  = head_live && command_target == TARGET_COEF && !head_blocked;

  assign coef_go      = !sram_reserved && coef_allowed && (yielded || !slope_pending);
  assign slope_go     = !sram_reserved && slope_pending && !coef_go;
  assign free_claimed = coef_go || slope_go;

  assign config_write = head_live && command_target == TARGET_CONFIG && !scan_busy;
  assign discard      = head_live && command_target == 2'd3;
  assign schedule_go  = head_live && command_target == TARGET_SCHEDULE &&
                        !next_lane_cycle && !open_muon;

  assign command_pop    = coef_go || config_write || discard || schedule_busy;
  assign schedule_write = schedule_busy;

  always_comb begin
    sram_enable  = 4'b0000;
    sram_write   = 1'b0;
    sram_address = next_row_address;
    if (next_row_read) begin
      sram_enable = 4'b1111;
    end else if (coef_go) begin
      sram_enable[command_select] = 1'b1;
      sram_write   = 1'b1;
      sram_address = command_address;
    end else if (slope_go) begin
      sram_enable[slope_bin[1:0]] = 1'b1;
      sram_address = 8'(SLOPE_ROW) + 8'(slope_bin[5:2]);
    end
  end

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  logic set_clear;

  assign set_clear = access_active && access_cycle == 3'(C - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      set_full      <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      access_active <= 1'b0;
      access_cycle  <= 3'd0;
      open_muon     <= 1'b0;
      yielded       <= 1'b0;
      schedule_busy <= 1'b0;
    end else begin
      if (set_clear) set_full[access_set] <= 1'b0;
      if (pair_write) begin
        set_full[write_pointer] <= 1'b1;
        write_pointer           <= !write_pointer;
      end
      if (slot_start) read_pointer <= !read_pointer;

      access_active <= next_active;
      access_cycle  <= next_active ? next_cycle : 3'd0;

      if (slot_start) begin
        if (start_info.last) begin
          open_muon <= 1'b0;
        end else if (!start_info.empty) begin
          open_muon <= 1'b1;
        end
      end

      // A command that a ring reset removed from the FIFO leaves no yield
      // behind: the flag clears in every cycle without a command.
      if (coef_go || !command_valid) begin
        yielded <= 1'b0;
      end else if (coef_allowed && slope_go) begin
        yielded <= 1'b1;
      end

      schedule_busy <= schedule_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write) set_info[write_pointer] <= pair_info;
    row_address <= next_row_address;
    if (slot_start) begin
      access_set     <= read_pointer;
      access_empty   <= start_info.empty;
      access_info    <= start_info;
      open_first_row <= start_address;
    end
  end

  // ==========================================================================
  // Slope read pipeline
  // ==========================================================================

  logic             slope_read_q;
  logic [1:0][1:0]  slope_sram_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q      <= 1'b0;
      slope_read_q <= 1'b0;
      slope_valid  <= 1'b0;
    end else begin
      grant_q      <= slope_go;
      slope_read_q <= grant_q;
      slope_valid  <= slope_read_q;
    end
  end

  always_ff @(posedge clk) begin
    slope_sram_q[0] <= slope_bin[1:0];
    slope_sram_q[1] <= slope_sram_q[0];
    slope_sram      <= slope_sram_q[1];
  end

  assign slope_grant = grant_q;

  // ==========================================================================
  // Lane pipeline control
  // ==========================================================================

  logic       lane_cycle_q;
  logic       crossbar_valid;
  logic [2:0] crossbar_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_cycle_q   <= 1'b0;
      crossbar_valid <= 1'b0;
      mul_valid      <= 1'b0;
    end else begin
      lane_cycle_q   <= next_lane_cycle;
      crossbar_valid <= lane_cycle_q;
      mul_valid      <= crossbar_valid;
    end
  end

  always_ff @(posedge clk) begin
    crossbar_cycle <= access_cycle;
    mul_cycle      <= crossbar_cycle;
  end

  // ==========================================================================
  // Slot completion and record order
  // ==========================================================================

  // Stage n of these shift registers lies n cycles after the last lane cycle
  // of a slot. The join is at stage 4 and the chi-square register at stage 8.
  logic [8:1] done_any;
  logic [8:1] done_full;
  logic       slot_done;

  assign slot_done = access_active && access_cycle == 3'(C - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_any  <= '0;
      done_full <= '0;
    end else begin
      done_any  <= {done_any[7:1], slot_done};
      done_full <= {done_full[7:1], slot_done && !access_empty};
    end
  end

  assign join_load    = done_full[4];
  assign result_valid = done_any[8];

  // At most two slots lie between their last lane cycle and their record
  pair_info_t [1:0] pending_info;
  logic             pending_write;
  logic             pending_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 1'b0;
      pending_read  <= 1'b0;
    end else begin
      if (slot_done) pending_write <= !pending_write;
      if (done_any[8]) pending_read <= !pending_read;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) pending_info[pending_write] <= access_info;
  end

  assign result_info = pending_info[pending_read];

  // ==========================================================================
  // Clock gate enables
  // ==========================================================================

  assign operand_enable   = pair_write || next_lane_cycle || schedule_go;
  assign lane_enable      = lane_cycle_q || crossbar_valid || mul_valid;
  assign reduction_enable = |done_full[6:3];

endmodule
