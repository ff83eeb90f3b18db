// ============================================================================
// track_input.sv  Track port register, slot numbering and count entries
// ============================================================================

module track_input (
  input  logic              clk,
  input  logic              rst,

  // Track port
  input  logic              trk_valid,
  input  logic [127:0]      trk_data,

  // Track buffer writes
  output logic [3:0]        write_enable,
  output logic [3:0][6:0]   write_address,
  output logic [3:0][63:0]  write_data,

  // Count entries
  output logic [15:0][7:0]  entry_tag,
  output logic [15:0][4:0]  entry_count,
  output logic [15:0]       entry_expired,

  output logic              track_drop
);

  localparam int          TICK_CYCLES = 28;
  localparam logic [5:0]  AGE_EXPIRED = 6'd32;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Bits [127:88] are reserved for the track finder and are not registered
  logic        port_valid;
  logic [87:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= trk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_valid) begin
      port_data <= trk_data[87:0];
    end
  end

  logic [17:0] qpt;
  logic [17:0] phi0;
  logic [17:0] cot;
  logic [17:0] z0;
  logic [7:0]  quality;
  logic [7:0]  crossing;
  logic [3:0]  entry_index;

  assign qpt         = port_data[17:0];
  assign phi0        = port_data[35:18];
  assign cot         = port_data[53:36];
  assign z0          = port_data[71:54];
  assign quality     = port_data[79:72];
  assign crossing    = port_data[87:80];
  assign entry_index = crossing[3:0];

  // ==========================================================================
  // Slot numbering
  // ==========================================================================

  // The running crossing and its count mirror the active entry, so the slot
  // is known without a 16-way lookup in front of the SRAM write.
  logic       crossing_open;
  logic [7:0] current_crossing;
  logic [4:0] current_count;
  logic       new_crossing;
  logic [3:0] slot;
  logic       accept;

  assign new_crossing = !crossing_open || (crossing != current_crossing);
  assign slot         = new_crossing ? 4'd0 : current_count[3:0];
  assign accept       = port_valid && (new_crossing || !current_count[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      crossing_open    <= 1'b0;
      current_crossing <= 8'd0;
      current_count    <= 5'd0;
    end else if (accept) begin
      crossing_open    <= 1'b1;
      current_crossing <= crossing;
      current_count    <= {1'b0, slot} + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_drop <= 1'b0;
    end else begin
      track_drop <= port_valid && !accept;
    end
  end

  // ==========================================================================
  // Track buffer writes
  // ==========================================================================

  // The seed word goes to SRAM slot mod 4 and the second word to SRAM
  // (slot + 2) mod 4, so SRAM i is written when slot[0] equals i[0].
  logic [63:0] seed_word;
  logic [63:0] second_word;

  assign seed_word   = {2'b00, quality, cot, phi0, qpt};
  assign second_word = {38'd0, crossing, z0};

  for (genvar i = 0; i < 4; i++) begin : g_write
    logic takes_seed;

    assign takes_seed       = (slot[1] == 1'(i >> 1));
    assign write_enable[i]  = accept && (slot[0] == 1'(i & 1));
    assign write_address[i] = {entry_index, !takes_seed, slot[3:2]};
    assign write_data[i]    = takes_seed ? seed_word : second_word;
  end

  // ==========================================================================
  // Count entries and age
  // ==========================================================================

  logic [4:0] tick_count;
  logic       tick;

  assign tick = (tick_count == 5'(TICK_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= 5'd0;
    end else if (tick) begin
      tick_count <= 5'd0;
    end else begin
      tick_count <= tick_count + 5'd1;
    end
  end

  logic [15:0][5:0] entry_age;

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic written;

    assign written = accept && (entry_index == 4'(e));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_tag[e]   <= 8'd0;
        entry_count[e] <= 5'd0;
      end else if (written) begin
        entry_tag[e]   <= crossing;
        entry_count[e] <= {1'b0, slot} + 5'd1;
      end
    end

    // A write clears the age and wins over a tick
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_age[e] <= AGE_EXPIRED;
      end else if (written) begin
        entry_age[e] <= 6'd0;
      end else if (tick && entry_age[e] != AGE_EXPIRED) begin
        entry_age[e] <= entry_age[e] + 6'd1;
      end
    end

    assign entry_expired[e] = (entry_age[e] == AGE_EXPIRED);
  end

endmodule
