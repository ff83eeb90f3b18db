// ============================================================================
// gate_cells.v  Yosys generic gates with unit delay
// ============================================================================

`timescale 1ns/1ps

// Every gate takes 20 ps and every flop none, so the depth of a path in
// gates sets its arrival after a clock edge or a reset.
`define GATE_DELAY 0.020

// ============================================================================
// Gates
// ============================================================================

module \$_NOT_ (input A, output Y);
  assign #`GATE_DELAY Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  assign #`GATE_DELAY Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  assign #`GATE_DELAY Y = S ? B : A;
endmodule

// ============================================================================
// Flops
// ============================================================================

module \$_DFF_P_ (input D, input C, output reg Q);
  always @(posedge C) Q <= D;
endmodule

module \$_DFF_PN0_ (input D, input C, input R, output reg Q);
  always @(posedge C or negedge R) begin
    if (!R) Q <= 1'b0;
    else    Q <= D;
  end
endmodule

module \$_DFF_PN1_ (input D, input C, input R, output reg Q);
  always @(posedge C or negedge R) begin
    if (!R) Q <= 1'b1;
    else    Q <= D;
  end
endmodule
