// ============================================================================
// seed_match.sv  Crossing scan, seeding windows and best-two selection
// ============================================================================

module seed_match (
  input  logic              clk,
  input  logic              rst,

  // Head of the muon queue
  input  logic              head_valid,
  input  logic [3:0][17:0]  head_phi,
  input  logic [3:0]        head_station_valid,
  input  logic [17:0]       head_cot,
  input  logic [17:0]       head_phi_vertex,
  input  logic [7:0]        head_crossing,
  input  logic              head_index,
  input  logic [5:0]        head_bin,
  input  logic              head_has_bin,
  output logic              head_pop,

  // Count entries
  input  logic [15:0][7:0]  entry_tag,
  input  logic [15:0][4:0]  entry_count,
  input  logic [15:0]       entry_expired,

  // Track buffer reads
  output logic [3:0]        read_enable,
  output logic [3:0][6:0]   read_address,
  input  logic [3:0][63:0]  read_data,

  // Configuration
  input  logic [17:0]       phi_window,
  input  logic [17:0]       cot_window,
  input  logic [7:0]        quality_min,
  output logic              scan_busy,

  // Muon under seeding
  output logic              seed_pending,
  output logic              seed_need_slope,
  output logic [3:0][17:0]  seed_phi,
  output logic [3:0]        seed_station_valid,
  output logic [7:0]        seed_crossing,
  output logic              seed_index,
  output logic [5:0]        seed_bin,

  // Selected tracks
  output logic              result_valid,
  input  logic              take,
  output logic [1:0]        best_valid,
  output logic [1:0][17:0]  best_qpt,
  output logic [1:0][17:0]  best_phi0,
  output logic [1:0][17:0]  best_cot,
  output logic [1:0][3:0]   best_slot,

  // Second-word check
  output logic              check_done,
  output logic              check_ok,
  output logic [1:0][17:0]  second_z0,

  output logic              busy
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SECOND,
    CHECK_TAG,
    CHECK_LATE,
    CHECK,
    HOLD
  } state_t;

  state_t     state;
  logic [2:0] phase;
  logic       start;
  logic       taken;

  // ==========================================================================
  // Muon registers
  // ==========================================================================

  logic [17:0] seed_cot;
  logic [17:0] seed_phi_vertex;
  logic [4:0]  seed_count;
  logic [3:0]  start_entry;
  logic        start_visible;
  logic [4:0]  start_count;

  assign start    = (state == IDLE) && head_valid;
  assign head_pop = start;

  // Count entry of the muon's crossing, read when the muon starts
  assign start_entry   = head_crossing[3:0];
  assign start_visible = head_has_bin
                         && (entry_tag[start_entry] == head_crossing)
                         && !entry_expired[start_entry];
  assign start_count   = start_visible ? entry_count[start_entry] : 5'd0;

  always_ff @(posedge clk) begin
    if (start) begin
      seed_phi           <= head_phi;
      seed_station_valid <= head_station_valid;
      seed_cot           <= head_cot;
      seed_phi_vertex    <= head_phi_vertex;
      seed_crossing      <= head_crossing;
      seed_index         <= head_index;
      seed_bin           <= head_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_count      <= 5'd0;
      seed_need_slope <= 1'b0;
    end else if (start) begin
      seed_count      <= start_count;
      seed_need_slope <= (start_count != 5'd0);
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic conflict;
  logic tag_ok;
  logic first_ok;
  logic second_ok;

  // Both second words sit in one SRAM when the two slots agree mod 4
  assign conflict = best_valid[1] && (best_slot[0][1:0] == best_slot[1][1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
            phase <= 3'd0;
          end
        end
        SCAN: begin
          phase <= phase + 3'd1;
          if (phase == 3'd5) begin
            state <= SECOND;
          end
        end
        SECOND: begin
          state <= CHECK_TAG;
        end
        CHECK_TAG: begin
          if (conflict) begin
            state <= CHECK_LATE;
          end else begin
            state <= CHECK;
          end
        end
        CHECK_LATE: begin
          state <= CHECK;
        end
        CHECK: begin
          if (taken || take) begin
            state <= IDLE;
          end else begin
            state <= HOLD;
          end
        end
        default: begin
          if (take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The check runs on its own schedule, so its timing does not depend on
  // when linearize takes the muon
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else if (start) begin
      taken <= 1'b0;
    end else if (take) begin
      taken <= 1'b1;
    end
  end

  assign result_valid = (state != IDLE) && (state != SCAN) && !taken;
  assign seed_pending = (state == SCAN) || result_valid;
  assign busy         = (state != IDLE);

  // The last window comparison is made in phase 4
  assign scan_busy    = (state == SCAN) && (phase <= 3'd4);

  // ==========================================================================
  // Track buffer reads
  // ==========================================================================

  // Seed rows 0 to 3 are read at the start edge and the three edges after it.
  // The second words are read at the edge after the last merge, and the
  // second pair one edge later when both words sit in one SRAM.
  logic [1:0][1:0] second_sram;
  logic [1:0][6:0] second_row;

  for (genvar p = 0; p < 2; p++) begin : g_second_address
    assign second_sram[p] = best_slot[p][1:0] + 2'd2;
    assign second_row[p]  = {seed_crossing[3:0], 1'b1, best_slot[p][3:2]};
  end

  logic [6:0] scan_row;

  assign scan_row = {seed_crossing[3:0], 1'b0, phase[1:0] + 2'd1};

  for (genvar j = 0; j < 4; j++) begin : g_read
    logic first_here;
    logic second_here;
    logic late_here;

    assign first_here  = (state == SECOND) && best_valid[0] && (second_sram[0] == 2'(j));
    assign second_here = (state == SECOND) && best_valid[1] && !conflict && (second_sram[1] == 2'(j));
    assign late_here   = (state == CHECK_TAG) && conflict && (second_sram[1] == 2'(j));

    always_comb begin
      read_enable[j]  = 1'b0;
      read_address[j] = scan_row;
      if (start) begin
        read_enable[j]  = 1'b1;
        read_address[j] = {head_crossing[3:0], 3'd0};
      end else if (state == SCAN && phase <= 3'd2) begin
        read_enable[j] = 1'b1;
      end else if (first_here) begin
        read_enable[j]  = 1'b1;
        read_address[j] = second_row[0];
      end else if (second_here || late_here) begin
        read_enable[j]  = 1'b1;
        read_address[j] = second_row[1];
      end
    end
  end

  // ==========================================================================
  // Read data register
  // ==========================================================================

  logic [3:0][61:0] scan_word;

  for (genvar j = 0; j < 4; j++) begin : g_scan_word
    always_ff @(posedge clk) begin
      if (state == SCAN) begin
        scan_word[j] <= read_data[j][61:0];
      end
    end
  end

  // ==========================================================================
  // Window comparison
  // ==========================================================================

  // Differences are taken at 19 bits and each bound is tested as the sign of
  // one three-operand sum, to keep the abs and the compare in parallel.
  logic [1:0]       compare_row;
  logic [3:0]       candidate;
  logic [3:0][17:0] candidate_key;
  logic [3:0][53:0] candidate_track;
  logic [1:0]       candidate_row;

  assign compare_row = phase[1:0] - 2'd1;

  for (genvar j = 0; j < 4; j++) begin : g_compare
    logic signed [19:0] phi_track;
    logic signed [19:0] phi_muon;
    logic signed [19:0] cot_track;
    logic signed [19:0] cot_muon;
    logic signed [19:0] phi_limit;
    logic signed [19:0] cot_limit;
    logic signed [19:0] phi_above;
    logic signed [19:0] phi_below;
    logic signed [19:0] cot_above;
    logic signed [19:0] cot_below;
    logic signed [19:0] phi_forward;
    logic signed [19:0] phi_backward;
    logic [7:0]         quality;
    logic               in_window;

    assign phi_track    = 20'(signed'(scan_word[j][35:18]));
    assign phi_muon     = 20'(signed'(seed_phi_vertex));
    assign cot_track    = 20'(signed'(scan_word[j][53:36]));
    assign cot_muon     = 20'(signed'(seed_cot));
    assign phi_limit    = signed'({2'b00, phi_window});
    assign cot_limit    = signed'({2'b00, cot_window});
    assign quality      = scan_word[j][61:54];

    assign phi_above    = phi_track - phi_muon - phi_limit - 20'sd1;
    assign phi_below    = phi_muon - phi_track - phi_limit - 20'sd1;
    assign cot_above    = cot_track - cot_muon - cot_limit - 20'sd1;
    assign cot_below    = cot_muon - cot_track - cot_limit - 20'sd1;
    assign phi_forward  = phi_track - phi_muon;
    assign phi_backward = phi_muon - phi_track;

    assign in_window = phi_above[19] && phi_below[19]
                    && cot_above[19] && cot_below[19]
                    && (quality >= quality_min)
                    && ({1'b0, compare_row, 2'(j)} < seed_count);

    always_ff @(posedge clk) begin
      candidate_key[j]   <= phi_forward[19] ? phi_backward[17:0] : phi_forward[17:0];
      candidate_track[j] <= scan_word[j][53:0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        candidate[j] <= 1'b0;
      end else begin
        candidate[j] <= in_window && (state == SCAN) && (phase >= 3'd1) && (phase <= 3'd4);
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_row <= compare_row;
  end

  // ==========================================================================
  // Best-two update
  // ==========================================================================

  // Items 0 and 1 are the current best two and come before the new
  // candidates in slot order. An item beats a later one on a smaller or equal
  // key and an earlier one only on a strictly smaller key.
  localparam int ITEMS = 6;

  logic [ITEMS-1:0]         item_valid;
  logic [18*ITEMS-1:0]      item_key;
  logic [76*ITEMS-1:0]      item_data;
  logic [ITEMS*ITEMS-1:0]   beats;
  logic [ITEMS-1:0]         first_select;
  logic [ITEMS-1:0]         second_select;
  logic [76*ITEMS-1:0]      first_masked;
  logic [76*ITEMS-1:0]      second_masked;
  logic [1:0][17:0]         best_key;
  logic [75:0]              first_data;
  logic [75:0]              second_data;
  logic                     merge;

  // Item vectors are flat, with item i in bits [w*i +: w]
  assign item_valid[1:0]    = best_valid;
  assign item_key[35:0]     = {best_key[1], best_key[0]};
  assign item_data[151:0]   = {best_key[1], best_slot[1], best_cot[1], best_phi0[1], best_qpt[1],
                               best_key[0], best_slot[0], best_cot[0], best_phi0[0], best_qpt[0]};

  for (genvar j = 0; j < 4; j++) begin : g_item
    assign item_valid[j+2]            = candidate[j];
    assign item_key[18*(j+2) +: 18]   = candidate_key[j];
    assign item_data[76*(j+2) +: 76]  = {candidate_key[j], candidate_row, 2'(j), candidate_track[j]};
  end

  // Magnitude comparison as a log-depth tree, since it sits in front of the
  // rank logic in the longest path of the block
  function automatic logic key_greater(input logic [17:0] a, input logic [17:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = {14'd0, a & ~b};
    equal   = {14'h3fff, ~(a ^ b)};
    for (int span = 1; span < 32; span = 2 * span) begin
      for (int i = 0; i < 32; i += 2 * span) begin
        greater[i] = greater[i + span] || (equal[i + span] && greater[i]);
        equal[i]   = equal[i + span] && equal[i];
      end
    end
    return greater[0];
  endfunction

  // beats[ITEMS*x + y] is set when item x beats item y
  for (genvar x = 0; x < ITEMS; x++) begin : g_beats_row
    for (genvar y = 0; y < ITEMS; y++) begin : g_beats
      if (x == y) begin : g_self
        assign beats[ITEMS*x + y] = 1'b0;
      end else if (x == 0 && y == 1) begin : g_best
        assign beats[ITEMS*x + y] = item_valid[x];
      end else if (x == 1 && y == 0) begin : g_best_reverse
        assign beats[ITEMS*x + y] = 1'b0;
      end else if (x < y) begin : g_earlier
        assign beats[ITEMS*x + y] = item_valid[x]
                                    && (!item_valid[y] || !key_greater(item_key[18*x +: 18], item_key[18*y +: 18]));
      end else begin : g_later
        assign beats[ITEMS*x + y] = item_valid[x]
                                    && (!item_valid[y] || key_greater(item_key[18*y +: 18], item_key[18*x +: 18]));
      end
    end
  end

  for (genvar y = 0; y < ITEMS; y++) begin : g_rank
    logic [2:0] beaten;

    always_comb begin
      beaten = 3'd0;
      for (int x = 0; x < ITEMS; x++) begin
        beaten = beaten + {2'b00, beats[ITEMS*x + y]};
      end
    end

    assign first_select[y]            = item_valid[y] && (beaten == 3'd0);
    assign second_select[y]           = item_valid[y] && (beaten == 3'd1);
    assign first_masked[76*y +: 76]   = {76{first_select[y]}} & item_data[76*y +: 76];
    assign second_masked[76*y +: 76]  = {76{second_select[y]}} & item_data[76*y +: 76];
  end

  always_comb begin
    first_data  = '0;
    second_data = '0;
    for (int y = 0; y < ITEMS; y++) begin
      first_data  = first_data | first_masked[76*y +: 76];
      second_data = second_data | second_masked[76*y +: 76];
    end
  end

  assign merge = (state == SCAN) && (phase >= 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 2'b00;
    end else if (start) begin
      best_valid <= 2'b00;
    end else if (merge) begin
      best_valid <= {|second_select, |first_select};
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      {best_key[0], best_slot[0], best_cot[0], best_phi0[0], best_qpt[0]} <= first_data;
      {best_key[1], best_slot[1], best_cot[1], best_phi0[1], best_qpt[1]} <= second_data;
    end
  end

  // ==========================================================================
  // Second-word check
  // ==========================================================================

  logic [1:0][7:0] second_crossing;
  logic            capture_first;
  logic            capture_second;

  // The tag is checked again in the cycle after the second-word read
  always_ff @(posedge clk) begin
    if (state == CHECK_TAG) begin
      tag_ok <= (entry_tag[seed_crossing[3:0]] == seed_crossing);
    end
  end

  assign capture_first  = (state == CHECK_TAG);
  assign capture_second = conflict ? (state == CHECK_LATE) : (state == CHECK_TAG);

  logic [255:0] read_flat;
  logic [25:0]  first_word;
  logic [25:0]  second_word;

  assign read_flat   = read_data;
  assign first_word  = read_flat[64*second_sram[0] +: 26];
  assign second_word = read_flat[64*second_sram[1] +: 26];

  always_ff @(posedge clk) begin
    if (capture_first) begin
      second_z0[0]       <= first_word[17:0];
      second_crossing[0] <= first_word[25:18];
    end
    if (capture_second) begin
      second_z0[1]       <= second_word[17:0];
      second_crossing[1] <= second_word[25:18];
    end
  end

  assign first_ok  = !best_valid[0] || (second_crossing[0] == seed_crossing);
  assign second_ok = !best_valid[1] || (second_crossing[1] == seed_crossing);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_done <= 1'b0;
      check_ok   <= 1'b0;
    end else if (start) begin
      check_done <= 1'b0;
      check_ok   <= 1'b0;
    end else if (state == CHECK) begin
      check_done <= 1'b1;
      check_ok   <= best_valid[0] && tag_ok && first_ok && second_ok;
    end
  end

endmodule
