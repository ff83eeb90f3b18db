// ============================================================================
// result_select.sv  Best pair per muon and two-beat result record
// ============================================================================

module result_select
  import matcher_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        result_valid,
  input  pair_info_t                  result_info,
  input  logic [CHI2_BITS-1:0]        chi2,
  input  logic [3:0][VALUE_BITS-1:0]  parameter_value,
  input  logic                        muon_drop,
  input  logic                        track_drop,
  input  logic                        ring_drop,
  output logic                        res_valid,
  output logic [63:0]                 res_data
);

  // ==========================================================================
  // Best pair of the muon
  // ==========================================================================

  logic                       have_best;
  logic [CHI2_BITS-1:0]       best_chi2;
  logic [3:0][VALUE_BITS-1:0] best_value;
  logic [3:0]                 best_slot;

  logic                       take_best;
  logic [CHI2_BITS-1:0]       chosen_chi2;
  logic [3:0][VALUE_BITS-1:0] chosen_value;
  logic [3:0]                 chosen_slot;
  logic                       matched;
  logic                       emit;

  // On equal chi-square the earlier pair stays
  assign take_best    = have_best && best_chi2 <= chi2;
  assign matched      = !result_info.empty;
  assign chosen_chi2  = !matched ? '1 : take_best ? best_chi2 : chi2;
  assign chosen_value = !matched ? '0 : take_best ? best_value : parameter_value;
  assign chosen_slot  = !matched ? '0 : take_best ? best_slot : result_info.slot;
  assign emit         = result_valid && result_info.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      have_best <= 1'b0;
    end else if (result_valid) begin
      have_best <= !result_info.last && matched;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      best_chi2  <= chosen_chi2;
      best_value <= chosen_value;
      best_slot  <= chosen_slot;
    end
  end

  // ==========================================================================
  // Overflow flags
  // ==========================================================================

  // A drop pulse is counted at the edge that ends it, so a record registered
  // at that same edge does not carry it.
  logic muon_overflow;
  logic track_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      muon_overflow  <= 1'b0;
      track_overflow <= 1'b0;
    end else begin
      muon_overflow  <= (muon_overflow && !emit) || muon_drop;
      track_overflow <= (track_overflow && !emit) || track_drop;
    end
  end

  // ==========================================================================
  // Result port register
  // ==========================================================================

  // The port register's outputs are gated by the synchronized core reset, so
  // that the port is low from the first edge at which the reset is asserted,
  // while the register itself is cleared at the edge after it with the rest of
  // the domain. Both are decided by the one reset register.
  logic        second_beat;
  logic        res_valid_q;
  logic [63:0] res_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
      res_valid_q <= 1'b0;
      res_data_q  <= '0;
    end else begin
      second_beat <= emit;
      res_valid_q <= emit || second_beat;
      if (emit) begin
        res_data_q <= {13'd0, ring_drop, track_overflow, muon_overflow,
                       result_info.muon_index, matched, result_info.crossing,
                       chosen_slot, chosen_value[0], chosen_chi2};
      end else if (second_beat) begin
        res_data_q <= {10'd0, best_value[3], best_value[2], best_value[1]};
      end else begin
        res_data_q <= '0;
      end
    end
  end

  assign res_valid = res_valid_q && !rst;
  assign res_data  = rst ? 64'd0 : res_data_q;

endmodule
