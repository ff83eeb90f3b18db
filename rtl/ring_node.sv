// ============================================================================
// ring_node.sv  Register ring stage, frame decode and command assembly
// ============================================================================

module ring_node
  import matcher_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Ring ports
  input  logic                    ring_in_valid,
  input  logic                    ring_in_start,
  input  logic [15:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_start,
  output logic [15:0]             ring_out_data,

  // Taken frames
  output logic                    command_push,
  output logic [COMMAND_BITS-1:0] command_word
);

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  // After a ring reset nothing is forwarded until the next start flag, so a
  // frame cut by the reset cannot misalign the sectors downstream.
  logic aligned;
  logic forward;

  assign forward = ring_in_valid && (aligned || ring_in_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (ring_in_valid && ring_in_start) begin
      aligned <= 1'b1;
    end
  end

  // The stage register's outputs are gated by the synchronized ring reset, so
  // that the ring outputs are low from the first edge at which the reset is
  // asserted, while the register itself is cleared at the edge after it with
  // the rest of the domain. Both are decided by the one reset register.
  logic        out_valid_q;
  logic        out_start_q;
  logic [15:0] out_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_start_q <= 1'b0;
      out_data_q  <= 16'd0;
    end else begin
      out_valid_q <= forward;
      out_start_q <= forward && ring_in_start;
      if (!forward) begin
        out_data_q <= 16'd0;
      end else if (ring_in_start) begin
        out_data_q <= {ring_in_data[15:4], ring_in_data[3:0] - 4'd1};
      end else begin
        out_data_q <= ring_in_data;
      end
    end
  end

  assign ring_out_valid = out_valid_q && !rst;
  assign ring_out_start = out_start_q && !rst;
  assign ring_out_data  = rst ? 16'd0 : out_data_q;

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  logic        in_frame;
  logic [1:0]  word_count;
  logic [11:0] header;
  logic [47:0] payload_low;

  // A frame for this sector is one with hop 0 on arrival; others are only
  // forwarded. An idle cycle or a new start flag ends a frame early.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame   <= 1'b0;
      word_count <= 2'd0;
    end else if (ring_in_valid && ring_in_start) begin
      in_frame   <= (ring_in_data[3:0] == 4'd0);
      word_count <= 2'd0;
    end else if (ring_in_valid && in_frame) begin
      word_count <= word_count + 2'd1;
      if (word_count == 2'd3) begin
        in_frame <= 1'b0;
      end
    end else begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && ring_in_start) begin
      header <= ring_in_data[15:4];
    end
    if (ring_in_valid && !ring_in_start && in_frame) begin
      case (word_count)
        2'd0:    payload_low[15:0]  <= ring_in_data;
        2'd1:    payload_low[31:16] <= ring_in_data;
        2'd2:    payload_low[47:32] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Command
  // ==========================================================================

  // {target, select, address, payload}
  always_ff @(posedge clk) begin
    if (rst) begin
      command_push <= 1'b0;
    end else begin
      command_push <= ring_in_valid && !ring_in_start && in_frame && (word_count == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && !ring_in_start && in_frame && word_count == 2'd3) begin
      command_word <= {header[1:0], header[3:2], header[11:4], ring_in_data, payload_low};
    end
  end

endmodule
