// ============================================================================
// ring_fifo.sv  Dual-clock command FIFO between ring and core
// ============================================================================

module ring_fifo
  import matcher_pkg::*;
(
  // Ring side
  input  logic                    ring_clk,
  input  logic                    ring_rst,
  input  logic                    push,
  input  logic [COMMAND_BITS-1:0] push_data,

  // Core side
  input  logic                    core_clk,
  input  logic                    core_rst,
  output logic                    command_valid,
  output logic [COMMAND_BITS-1:0] command_data,
  input  logic                    command_pop,
  output logic                    ring_drop
);

  // ==========================================================================
  // Resets passed between the domains
  // ==========================================================================

  // Each side is held by its own reset and by the other domain's reset. The
  // copy from the other domain is taken on the local clock, both to assert
  // and to release. An assertion that arrived between edges would reach the
  // read pointer's reset ahead of the command decode, and a command could then
  // go ahead with the words of the wrong entry.
  logic core_rst_in_ring;
  logic ring_rst_in_core;
  logic write_rst;
  logic read_rst;

  sync_2ff u_core_reset_to_ring (
    .clk      (ring_clk),
    .rst      (1'b0),
    .data_in  (core_rst),
    .data_out (core_rst_in_ring)
  );

  sync_2ff u_ring_reset_to_core (
    .clk      (core_clk),
    .rst      (1'b0),
    .data_in  (ring_rst),
    .data_out (ring_rst_in_core)
  );

  assign write_rst = ring_rst || core_rst_in_ring;
  assign read_rst  = core_rst || ring_rst_in_core;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [COMMAND_BITS-1:0] entry [4];
  logic [2:0]              write_binary;
  logic [2:0]              write_gray;
  logic [2:0]              read_gray;
  logic [2:0]              read_gray_ring;
  logic [2:0]              write_binary_next;
  logic                    full;
  logic                    write;
  logic                    drop_flag;

  logic [2:0]              read_gray_synced;

  sync_2ff #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk      (ring_clk),
    .rst      (write_rst),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // A third register, reset with the write side. The core reset and the read
  // pointer that it clears cross on separate paths, and the reset can reach
  // the ring side one ring_clk edge after the cleared pointer. The extra edge
  // makes the cleared pointer arrive no earlier than write_rst, so a core
  // reset cannot make the FIFO look full.
  always_ff @(posedge ring_clk) begin
    if (write_rst) begin
      read_gray_ring <= 3'd0;
    end else begin
      read_gray_ring <= read_gray_synced;
    end
  end

  assign full              = (write_gray == {~read_gray_ring[2:1], read_gray_ring[0]});
  assign write             = push && !full && !write_rst;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge ring_clk) begin
    if (write_rst) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write) begin
      entry[write_binary[1:0]] <= push_data;
    end
  end

  // Only a ring reset clears the drop flag; a core reset only blocks pushes
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      drop_flag <= 1'b0;
    end else if (push && full && !write_rst) begin
      drop_flag <= 1'b1;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The entry registers cross to the core unsynchronized. They are read only
  // while the synchronized write pointer shows them written and stable.
  logic [2:0] read_binary;
  logic [2:0] read_binary_next;
  logic [2:0] write_gray_core;
  logic       empty;

  sync_2ff #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .rst      (read_rst),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign empty            = (read_gray == write_gray_core);
  assign command_valid    = !empty && !read_rst;
  assign command_data     = entry[read_binary[1:0]];
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end else if (command_pop && command_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff u_drop_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (drop_flag),
    .data_out (ring_drop)
  );

endmodule
