// ============================================================================
// route_delay.v  Route and clock delays for the reset FIFO bench
// ============================================================================

`timescale 1ns/1ps

// Transport delays, so that every clock edge and reset change passes. The
// values are set by the bench at run time, per variant.
module reset_fifo_passage_route (
  input  wire a,
  output reg  y
);

  initial y = 1'b0;

  always @(a) y <= #(reset_fifo_drop_tb.passage_delay) a;

endmodule

module reset_fifo_reset_clock (
  input  wire a,
  output reg  y
);

  initial y = 1'b0;

  always @(a) y <= #(reset_fifo_drop_tb.reset_clock_delay) a;

endmodule
