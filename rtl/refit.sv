// ============================================================================
// refit.sv  Joint helix refit of muon-track pairs
// ============================================================================

module refit
  import matcher_pkg::*;
(
  input  logic                      clk,
  input  logic                      seed_clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Slope reads for linearization
  input  logic                      slope_request,
  input  logic [5:0]                slope_bin,
  output logic                      slope_grant,
  output logic                      slope_valid,
  output logic [63:0]               slope_data,

  // Pairs
  output logic                      pair_ready,
  input  logic                      pair_write,
  input  logic [8*VALUE_BITS-1:0]   pair_residual,
  input  pair_info_t                pair_info,

  // Drop flags
  input  logic                      muon_drop,
  input  logic                      track_drop,
  input  logic                      ring_drop,

  // Command FIFO
  input  logic                      command_valid,
  input  logic [COMMAND_BITS-1:0]   command_data,
  output logic                      command_pop,
  output logic                      config_write,
  output logic [7:0]                config_address,
  output logic [17:0]               config_data,
  input  logic                      scan_busy,

  // Results
  output logic                      res_valid,
  output logic [63:0]               res_data
);

  localparam int C = LANE_CYCLES;

  // ==========================================================================
  // Segment numbering
  // ==========================================================================

  localparam int SEGMENT_COUNT = segments_before(TERMS);
  localparam int SEGMENT_PORTS = 3;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                       write_set;
  logic [1:0]                 slope_sram;
  logic                       schedule_write;
  logic [3:0]                 sram_enable;
  logic                       sram_write;
  logic [7:0]                 sram_address;
  logic [2:0]                 access_cycle;
  logic                       access_set;
  logic                       mul_valid;
  logic [2:0]                 mul_cycle;
  logic                       join_load;
  logic                       result_valid;
  pair_info_t                 result_info;
  logic                       operand_enable;
  logic                       lane_enable;
  logic                       reduction_enable;

  pair_sequencer u_pair_sequencer (
    .clk              (clk),
    .rst              (rst),
    .pair_write       (pair_write),
    .pair_info        (pair_info),
    .pair_ready       (pair_ready),
    .write_set        (write_set),
    .slope_request    (slope_request),
    .slope_bin        (slope_bin),
    .slope_grant      (slope_grant),
    .slope_valid      (slope_valid),
    .slope_sram       (slope_sram),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .command_pop      (command_pop),
    .config_write     (config_write),
    .scan_busy        (scan_busy),
    .schedule_write   (schedule_write),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .access_cycle     (access_cycle),
    .access_set       (access_set),
    .mul_valid        (mul_valid),
    .mul_cycle        (mul_cycle),
    .join_load        (join_load),
    .result_valid     (result_valid),
    .result_info      (result_info),
    .operand_enable   (operand_enable),
    .lane_enable      (lane_enable),
    .reduction_enable (reduction_enable)
  );

  assign config_address = command_data[71:64];
  assign config_data    = command_data[17:0];

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  localparam int QUADRANTS = 4;

  logic                 operand_clk;
  logic [QUADRANTS-1:0] lane_clk;
  logic                 reduction_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .force_open  (rst),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
    clock_gate u_lane_gate (
      .clk         (clk),
      .force_open  (rst),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[q])
    );
  end

  clock_gate u_reduction_gate (
    .clk         (clk),
    .force_open  (rst),
    .enable      (reduction_enable),
    .test_enable (scan_en),
    .gated_clk   (reduction_clk)
  );

  // Coefficient read registers
  logic coefficient_clk;
  logic coefficient_read;

  clock_gate u_coefficient_gate (
    .clk         (clk),
    .force_open  (rst),
    .enable      (coefficient_read),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  // Read register loads that a lane or a slope product uses. Unknown values
  // pass, so the four-state reset simulation reports nothing before reset.
  always @(posedge clk) begin
    assert (scan_en !== 1'b0 ||
            (u_pair_sequencer.crossbar_valid || u_pair_sequencer.slope_read_q) !== 1'b1 ||
            u_coefficient_gate.enable_q !== 1'b0)
      else $error("coefficient read registers load behind a closed gate");
  end

  // ==========================================================================
  // Coefficient store
  // ==========================================================================

  logic [LANES-1:0][COEF_BITS-1:0] lane_coefficient;

  coefficient_store u_coefficient_store (
    .clk              (clk),
    .read_clk         (coefficient_clk),
    .rst              (rst),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_data  (command_data[63:0]),
    .slope_sram       (slope_sram),
    .slope_data       (slope_data),
    .read_active      (coefficient_read),
    .mul_valid        (mul_valid),
    .mul_cycle        (mul_cycle),
    .lane_coefficient (lane_coefficient)
  );

  // ==========================================================================
  // Operand network
  // ==========================================================================

  logic [LANES-1:0][VALUE_BITS-1:0] lane_operand;

  operand_network u_operand_network (
    .clk              (clk),
    .seed_clk         (seed_clk),
    .gated_clk        (operand_clk),
    .rst              (rst),
    .pair_write       (pair_write),
    .write_set        (write_set),
    .pair_residual    (pair_residual),
    .access_cycle     (access_cycle),
    .access_set       (access_set),
    .schedule_write   (schedule_write),
    .schedule_address (command_data[71:64]),
    .schedule_data    (command_data[3*LANES-1:0]),
    .lane_operand     (lane_operand)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [SEGMENT_COUNT-1:0][ACC_BITS-1:0] segment_sum;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int QUADRANT = (QUADRANTS * l) / LANES;
    localparam int FIRST    = segments_before(l * C);
    localparam int COUNT    = segments_before(l * C + C) - FIRST;

    logic [SEGMENT_PORTS-1:0][ACC_BITS-1:0] lane_sum;

    mac_lane #(
      .LANE          (l),
      .SEGMENT_PORTS (SEGMENT_PORTS)
    ) u_mac_lane (
      .clk         (lane_clk[QUADRANT]),
      .rst         (rst),
      .operand     (lane_operand[l]),
      .coefficient (lane_coefficient[l]),
      .mul_valid   (mul_valid),
      .mul_cycle   (mul_cycle),
      .segment_sum (lane_sum)
    );

    for (genvar j = 0; j < COUNT; j++) begin : g_segment
      assign segment_sum[FIRST + j] = lane_sum[j];
    end
  end

  // ==========================================================================
  // Reduction and result
  // ==========================================================================

  logic [3:0][VALUE_BITS-1:0] parameter_value;
  logic [CHI2_BITS-1:0]       chi2;

  reduction #(
    .SEGMENT_COUNT (SEGMENT_COUNT)
  ) u_reduction (
    .clk             (reduction_clk),
    .segment_sum     (segment_sum),
    .join_load       (join_load),
    .parameter_value (parameter_value),
    .chi2            (chi2)
  );

  result_select u_result_select (
    .clk             (clk),
    .rst             (rst),
    .result_valid    (result_valid),
    .result_info     (result_info),
    .chi2            (chi2),
    .parameter_value (parameter_value),
    .muon_drop       (muon_drop),
    .track_drop      (track_drop),
    .ring_drop       (ring_drop),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

endmodule
