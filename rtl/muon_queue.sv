// ============================================================================
// muon_queue.sv  Muon port register, bin lookup and four-entry queue
// ============================================================================

module muon_queue (
  input  logic              clk,
  input  logic              queue_clk,
  input  logic              rst,

  // Muon port
  input  logic              mu_valid,
  input  logic [159:0]      mu_data,

  input  logic [6:0][17:0]  eta_threshold,

  // Head of the queue
  output logic              head_valid,
  output logic [3:0][17:0]  head_phi,
  output logic [3:0]        head_station_valid,
  output logic [17:0]       head_cot,
  output logic [17:0]       head_phi_vertex,
  output logic [7:0]        head_crossing,
  output logic              head_index,
  output logic [5:0]        head_bin,
  output logic              head_has_bin,
  input  logic              head_pop,

  // Gate enables and flags
  output logic              port_busy,
  output logic              queue_busy,
  output logic              muon_drop
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Bend fields and bits [159:152] are unread
  logic                port_valid;
  logic [3:0][17:0]    port_phi;
  logic [3:0]          port_station_valid;
  logic [17:0]         port_cot;
  logic [17:0]         port_phi_vertex;
  logic [7:0]          port_crossing;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mu_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mu_valid) begin
      for (int s = 0; s < 4; s++) begin
        port_phi[s]           <= mu_data[27*s +: 18];
        port_station_valid[s] <= mu_data[27*s + 26];
      end
      port_cot        <= mu_data[125:108];
      port_phi_vertex <= mu_data[143:126];
      port_crossing   <= mu_data[151:144];
    end
  end

  assign port_busy = port_valid;

  // ==========================================================================
  // Muon index
  // ==========================================================================

  logic       last_open;
  logic [7:0] last_crossing;
  logic       port_index;

  assign port_index = last_open && (port_crossing == last_crossing);

  // A dropped word also counts as captured
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      last_open     <= 1'b0;
      last_crossing <= 8'd0;
    end else if (port_valid) begin
      last_open     <= 1'b1;
      last_crossing <= port_crossing;
    end
  end

  // ==========================================================================
  // Eta comparisons and station pattern
  // ==========================================================================

  logic [6:0] port_above;
  logic [2:0] port_pattern;
  logic       port_has_bin;

  for (genvar k = 0; k < 7; k++) begin : g_eta
    assign port_above[k] = ($signed(port_cot) >= $signed(eta_threshold[k]));
  end

  always_comb begin
    port_pattern = 3'd0;
    port_has_bin = 1'b1;
    case (port_station_valid)
      4'b1111: port_pattern = 3'd0;
      4'b1110: port_pattern = 3'd1;
      4'b1101: port_pattern = 3'd2;
      4'b1011: port_pattern = 3'd3;
      4'b0111: port_pattern = 3'd4;
      default: port_has_bin = 1'b0;
    endcase
  end

  // ==========================================================================
  // Drop decision
  // ==========================================================================

  // Muons wait from capture until seeding pops them, in the stage register
  // or in the queue, and at most four wait at once.
  logic                stage_valid;
  logic [2:0]          count;
  logic                accept;
  logic                drop;

  assign drop   = port_valid && ({2'b00, stage_valid} + count == 3'(DEPTH));
  assign accept = port_valid && !drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      muon_drop <= 1'b0;
    end else begin
      muon_drop <= drop;
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic [3:0][17:0]    stage_phi;
  logic [3:0]          stage_station_valid;
  logic [17:0]         stage_cot;
  logic [17:0]         stage_phi_vertex;
  logic [7:0]          stage_crossing;
  logic                stage_index;
  logic [6:0]          stage_above;
  logic [2:0]          stage_pattern;
  logic                stage_has_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  // Stage data is on the gated clock, which mu_valid at the pin opens for
  // the edge after the capture
  always_ff @(posedge queue_clk) begin
    if (port_valid) begin
      stage_phi           <= port_phi;
      stage_station_valid <= port_station_valid;
      stage_cot           <= port_cot;
      stage_phi_vertex    <= port_phi_vertex;
      stage_crossing      <= port_crossing;
      stage_index         <= port_index;
      stage_above         <= port_above;
      stage_pattern       <= port_pattern;
      stage_has_bin       <= port_has_bin;
    end
  end

  // Bin number
  logic [2:0] stage_eta;
  logic [5:0] stage_bin;

  always_comb begin
    stage_eta = 3'd0;
    for (int k = 0; k < 7; k++) begin
      stage_eta = stage_eta + {2'b00, stage_above[k]};
    end
  end

  assign stage_bin = stage_has_bin ? ({stage_eta, 2'b00} + {3'b000, stage_eta} + {3'b000, stage_pattern}) : 6'd0;

  // ==========================================================================
  // Queue
  // ==========================================================================

  localparam int ENTRY_BITS = 128;

  logic [ENTRY_BITS-1:0] stage_entry;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic                  queue_write;
  logic                  queue_pop;

  assign stage_entry = {stage_has_bin, stage_bin, stage_index, stage_crossing,
                        stage_phi_vertex, stage_cot, stage_station_valid, stage_phi};

  // The stage register bypasses the queue when the queue is empty
  assign queue_pop   = head_pop && (count != 3'd0);
  assign queue_write = stage_valid && !(head_pop && count == 3'd0);

  // Entries are on the gated clock, which port_valid keeps open for the
  // second edge after a capture
  always_ff @(posedge queue_clk) begin
    if (queue_write) begin
      entry[write_pointer] <= stage_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, queue_write} - {2'b00, queue_pop};
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign head_entry = (count != 3'd0) ? entry[read_pointer] : stage_entry;
  assign head_valid = (count != 3'd0) || stage_valid;

  assign head_phi           = head_entry[71:0];
  assign head_station_valid = head_entry[75:72];
  assign head_cot           = head_entry[93:76];
  assign head_phi_vertex    = head_entry[111:94];
  assign head_crossing      = head_entry[119:112];
  assign head_index         = head_entry[120];
  assign head_bin           = head_entry[126:121];
  assign head_has_bin       = head_entry[127];

  assign queue_busy = head_valid;

endmodule
