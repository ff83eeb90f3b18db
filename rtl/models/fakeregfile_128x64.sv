// ============================================================================
// fakeregfile_128x64.sv  Behavioural model of the 128x64 two-port regfile
// ============================================================================

// Pins follow the kit's LEF and Liberty views. The Liberty declares wen_in,
// ren_in and wmask_in without a polarity or enable function, so this model
// takes all three as active high: a row is written at a rising wclk edge
// while wen_in is high, only in the bits whose wmask_in bit is high, and
// rdata_out is loaded at a rising rclk edge while ren_in is high and holds
// otherwise. A read and a write of one row at one edge return the old word.

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        wclk
);

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
