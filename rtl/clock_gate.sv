// ============================================================================
// clock_gate.sv  Registered-enable integrated clock gate
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic force_open,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_q;

  // Enable register beside the gate
  always_ff @(posedge clk) begin
    enable_q <= enable | force_open;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable_q),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
