// ============================================================================
// clock_gate_watch.sv  Gated clocks follow core_clk in scan mode
// ============================================================================

`timescale 1ns/1ps

package clock_gate_watch_pkg;

  bit          active;
  int          failures;
  string       names [$];
  int unsigned edges [$];

  // RTL, flattened and netlist names of one gate differ only in escapes
  // and separators
  function automatic string plain_name(input string name);
    string text;
    text = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "/")
        text = {text, "."};
      else if (name[i] != "\\" && name[i] != " ")
        text = {text, string'(name[i])};
    end
    return text;
  endfunction

endpackage

module clock_gate_watch (
  input logic clk,
  input logic gated_clk
);

  int index;

  initial begin
    index = clock_gate_watch_pkg::names.size();
    clock_gate_watch_pkg::names.push_back(clock_gate_watch_pkg::plain_name($sformatf("%m")));
    clock_gate_watch_pkg::edges.push_back(0);
  end

  // Compared a few picoseconds after each edge, once the cell has settled
  always @(clk) begin
    if (clock_gate_watch_pkg::active) begin
      #0.010;
      clock_gate_watch_pkg::edges[index]++;
      if (gated_clk !== clk) begin
        clock_gate_watch_pkg::failures++;
        if (clock_gate_watch_pkg::failures <= 20)
          $display("ERROR %0.3f ns  gated clock of %s is %b with core_clk %b in scan mode",
                   $realtime, clock_gate_watch_pkg::names[index], gated_clk, clk);
      end
    end
  end

endmodule

// Every gate of the design is this kit cell, at RTL and in the netlists
bind ICGx1_ASAP7_75t_R clock_gate_watch u_watch (
  .clk       (CLK),
  .gated_clk (GCLK)
);
