// ============================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic meta;
  logic hold;

  // These are the only asynchronous-reset flops of the design
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b1;
      hold <= 1'b1;
    end else begin
      meta <= 1'b0;
      hold <= meta;
    end
  end

  assign reset_out = hold;

endmodule
