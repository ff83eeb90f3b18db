// ============================================================================
// operand_sets.sv  Operand set pointer invariant of pair_sequencer
// ============================================================================

module operand_sets
  import matcher_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic pair_write,
  input pair_info_t pair_info,
  input logic slope_request,
  input logic [5:0] slope_bin,
  input logic command_valid,
  input logic [COMMAND_BITS-1:0] command_data,
  input logic scan_busy
);
  logic pair_ready;
  logic write_set;
  pair_sequencer dut (
    .clk(clk), .rst(rst), .pair_write(pair_write), .pair_info(pair_info),
    .pair_ready(pair_ready), .write_set(write_set),
    .slope_request(slope_request), .slope_bin(slope_bin),
    .slope_grant(), .slope_valid(), .slope_sram(),
    .command_valid(command_valid), .command_data(command_data),
    .command_pop(), .config_write(), .scan_busy(scan_busy), .schedule_write(),
    .sram_enable(), .sram_write(), .sram_address(),
    .access_cycle(), .access_set(), .mul_valid(), .mul_cycle(),
    .join_load(), .result_valid(), .result_info(),
    .operand_enable(), .lane_enable(), .reduction_enable()
  );

  // A set that waits to start is never the one at write_pointer, so a
  // write there can only reach the running slot's set.
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
`ifndef FREE_WRITE
    assume (!pair_write || pair_ready);
`endif
    if (started && !rst) begin
      assert (!(dut.set_full[dut.write_pointer] && dut.write_pointer == dut.read_pointer));
      assert (!dut.set_full[dut.write_pointer] || (dut.access_active && dut.access_set == dut.write_pointer));
    end
  end
endmodule
