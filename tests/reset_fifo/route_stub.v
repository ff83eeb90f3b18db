// ============================================================================
// route_stub.v  Port views of the bench delay cells for elaboration
// ============================================================================

(* blackbox *)
module reset_fifo_passage_route (
  input  wire a,
  output wire y
);
endmodule

(* blackbox *)
module reset_fifo_reset_clock (
  input  wire a,
  output wire y
);
endmodule
