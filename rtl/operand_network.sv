// ============================================================================
// operand_network.sv  Operand sets, schedule table and lane crossbar
// ============================================================================

module operand_network
  import matcher_pkg::*;
(
  input  logic                               clk,
  input  logic                               seed_clk,
  input  logic                               gated_clk,
  input  logic                               rst,
  input  logic                               pair_write,
  input  logic                               write_set,
  input  logic [8*VALUE_BITS-1:0]            pair_residual,
  input  logic [2:0]                         access_cycle,
  input  logic                               access_set,
  input  logic                               schedule_write,
  input  logic [7:0]                         schedule_address,
  input  logic [3*LANES-1:0]                 schedule_data,
  output logic [LANES-1:0][VALUE_BITS-1:0]   lane_operand
);

  localparam int C = LANE_CYCLES;

  // ==========================================================================
  // Reference schedule
  // ==========================================================================

  function automatic logic [2:0] residual_index(input int term);
    int start;
    start = 0;
    for (int fill = 0; fill < OUTPUT_ROWS; fill++) begin
      if (term >= start && term < start + row_length(fill)) return 3'(term - start);
      start += row_length(fill);
    end
    return 3'd0;
  endfunction

  function automatic logic [3*LANES*C-1:0] reference_schedule();
    logic [3*LANES*C-1:0] table_value;
    for (int k = 0; k < C; k++) begin
      for (int l = 0; l < LANES; l++) begin
        table_value[3*(LANES*k+l) +: 3] = residual_index(l * C + k);
      end
    end
    return table_value;
  endfunction

  localparam logic [3*LANES*C-1:0] REFERENCE = reference_schedule();

  // ==========================================================================
  // Residual staging
  // ==========================================================================

  // The gate enable is registered one cycle ahead, so a write cannot reach the
  // gated sets in the cycle after pair_write. It waits here for one cycle.
  // The data stage is on the seeding clock. Its gate passes the edge after
  // every pair_write, because linearize is busy in the cycle before one.
  logic [8*VALUE_BITS-1:0] staged_residual;
  logic                    staged_valid;
  logic                    staged_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= pair_write;
    end
  end

  always_ff @(posedge seed_clk) begin
    staged_set      <= write_set;
    staged_residual <= pair_residual;
  end

  // ==========================================================================
  // Operand sets
  // ==========================================================================

  logic [15:0][VALUE_BITS-1:0] operand_q;

  always_ff @(posedge gated_clk) begin
    if (staged_valid && !staged_set) operand_q[7:0]  <= staged_residual;
    if (staged_valid &&  staged_set) operand_q[15:8] <= staged_residual;
  end

  // ==========================================================================
  // Schedule table
  // ==========================================================================

  logic [3*LANES-1:0] schedule_q [C];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < C; k++) begin
      if (rst) begin
        schedule_q[k] <= REFERENCE[3*LANES*k +: 3*LANES];
      end else if (schedule_write && schedule_address == 8'(k)) begin
        schedule_q[k] <= schedule_data;
      end
    end
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [3*LANES-1:0] schedule_row;

  assign schedule_row = schedule_q[access_cycle];

  for (genvar l = 0; l < LANES; l++) begin : g_crossbar
    logic [3:0] select_q;

    always_ff @(posedge gated_clk) begin
      select_q <= {access_set, schedule_row[3*l +: 3]};
    end

    assign lane_operand[l] = operand_q[select_q];
  end

endmodule
