// ============================================================================
// reset_sync.sv  Reset synchronizer: the first stage asserts without a clock,
// the output register asserts and releases on clock edges
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic meta;
  logic hold;

  // The only asynchronous-reset flop of its domain. It is set as soon as the
  // reset input falls, and cleared at the first edge after the input rises.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b1;
    end else begin
      meta <= 1'b0;
    end
  end

  // The output register takes the first stage at every edge, so the reset
  // that the domain reads changes only at clock edges: it asserts at the
  // first edge after the input falls and releases at the second edge after
  // the input rises. Every register of the domain therefore sees it change
  // at the same edge, a timed path from this register.
  always_ff @(posedge clk) begin
    hold <= meta;
  end

  assign reset_out = hold;

endmodule
