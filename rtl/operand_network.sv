// ============================================================================
// operand_network.sv  Operand sets, schedule table and lane crossbar
// ============================================================================

module operand_network
  import matcher_pkg::*;
(
  input  logic                               clk,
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

  function automatic int row_length(input int fill);
    return (fill < 4) ? 8 : 12 - fill;
  endfunction

  function automatic logic [2:0] residual_index(input int term);
    int start;
    start = 0;
    for (int fill = 0; fill < OUTPUT_ROWS; fill++) begin
      if (term >= start && term < start + row_length(fill)) return 3'(term - start);
      start += row_length(fill);
    end
    return 3'd0;
  endfunction

  function automatic logic [C-1:0][3*LANES-1:0] reference_schedule();
    logic [C-1:0][3*LANES-1:0] table_value;
    for (int k = 0; k < C; k++) begin
      for (int l = 0; l < LANES; l++) begin
        table_value[k][3*l +: 3] = residual_index(l * C + k);
      end
    end
    return table_value;
  endfunction

  localparam logic [C-1:0][3*LANES-1:0] REFERENCE = reference_schedule();

  // ==========================================================================
  // Residual staging on the free clock
  // ==========================================================================

  // The gate enable is registered one cycle ahead, so a write cannot reach the
  // gated sets in the cycle after pair_write. It waits here for one cycle.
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

  always_ff @(posedge clk) begin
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

  logic [C-1:0][3*LANES-1:0] schedule_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      schedule_q <= REFERENCE;
    end else if (schedule_write) begin
      for (int k = 0; k < C; k++) begin
        if (schedule_address == 8'(k)) schedule_q[k] <= schedule_data;
      end
    end
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [LANES-1:0][3:0] select_q;

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < LANES; l++) begin
      select_q[l] <= {access_set, schedule_q[access_cycle][3*l +: 3]};
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_operand[l] = operand_q[select_q[l]];
    end
  end

endmodule
