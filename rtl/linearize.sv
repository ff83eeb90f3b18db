// ============================================================================
// linearize.sv  Slope request, station residuals and operand set writes
// ============================================================================

module linearize
  import matcher_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Muon under seeding
  input  logic              seed_start,
  input  logic              seed_pending,
  input  logic              seed_need_slope,
  input  logic [3:0][17:0]  seed_phi,
  input  logic [3:0]        seed_station_valid,
  input  logic [7:0]        seed_crossing,
  input  logic              seed_index,
  input  logic [5:0]        seed_bin,

  // Selected tracks
  input  logic              result_valid,
  output logic              take,
  input  logic [1:0]        best_valid,
  input  logic [1:0][17:0]  best_qpt,
  input  logic [1:0][17:0]  best_phi0,
  input  logic [1:0][17:0]  best_cot,
  input  logic [1:0][3:0]   best_slot,

  // Second-word check
  input  logic              check_done,
  input  logic              check_ok,
  input  logic [1:0][17:0]  second_z0,

  // Slope read
  output logic              slope_request,
  output logic [5:0]        slope_bin,
  input  logic              slope_grant,
  input  logic              slope_valid,
  input  logic [63:0]       slope_data,

  // Operand set write
  input  logic              pair_ready,
  output logic              pair_write,
  output logic [143:0]      pair_residual,
  output pair_info_t        pair_info,

  output logic              busy
);

  localparam int SUM_BITS = 35;

  // ==========================================================================
  // Slope register
  // ==========================================================================

  // One slope word is held at a time. The muon under seeding asks for it as
  // soon as the word is free, and the muon in linearization frees it after
  // the slope product of its last pair.
  typedef enum logic [1:0] {
    SLOPE_FREE,
    SLOPE_PENDING,
    SLOPE_INFLIGHT,
    SLOPE_HELD
  } slope_state_t;

  slope_state_t slope_state;
  logic [5:0]   slope_bin_held;
  logic [63:0]  slope_word;
  logic         seed_asked;
  logic         ask;
  logic         release_slope;

  assign ask = (slope_state == SLOPE_FREE) && seed_pending && seed_need_slope && !seed_asked;

  assign slope_request = (slope_state == SLOPE_PENDING) || ask;
  assign slope_bin     = (slope_state == SLOPE_PENDING) ? slope_bin_held : seed_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      slope_state <= SLOPE_FREE;
    end else begin
      case (slope_state)
        SLOPE_FREE: begin
          if (ask && slope_grant) begin
            slope_state <= SLOPE_INFLIGHT;
          end else if (ask) begin
            slope_state <= SLOPE_PENDING;
          end
        end
        SLOPE_PENDING: begin
          if (slope_grant) begin
            slope_state <= SLOPE_INFLIGHT;
          end
        end
        SLOPE_INFLIGHT: begin
          if (slope_valid) begin
            slope_state <= SLOPE_HELD;
          end
        end
        default: begin
          if (release_slope) begin
            slope_state <= SLOPE_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ask) begin
      slope_bin_held <= seed_bin;
    end
    if (slope_state == SLOPE_INFLIGHT && slope_valid) begin
      slope_word <= slope_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_asked <= 1'b0;
    end else if (seed_start) begin
      seed_asked <= 1'b0;
    end else if (ask) begin
      seed_asked <= 1'b1;
    end
  end

  // ==========================================================================
  // Muon in linearization
  // ==========================================================================

  logic              active;
  logic [1:0]        pairs;
  logic [1:0][17:0]  pair_qpt;
  logic [1:0][17:0]  pair_phi0;
  logic [1:0][17:0]  pair_cot;
  logic [1:0][3:0]   pair_slot;
  logic [3:0]        station_valid;
  logic [7:0]        crossing;
  logic              muon_index;
  logic [5:0]        bin;
  logic              slope_owned;
  logic              checked;
  logic              matched;
  logic [1:0][17:0]  pair_z0;
  logic              pair_select;
  logic              written;
  logic              second_product;
  logic              checked_now;
  logic              matched_now;
  logic              last_pair;
  logic              finish;

  // Both pairs need the slopes in the take cycle and the one after it
  assign take = result_valid && !active
                && (best_valid == 2'b00 || slope_state == SLOPE_HELD);

  always_ff @(posedge clk) begin
    if (take) begin
      pairs         <= best_valid;
      pair_qpt      <= best_qpt;
      pair_phi0     <= best_phi0;
      pair_cot      <= best_cot;
      pair_slot     <= best_slot;
      station_valid <= seed_station_valid;
      crossing      <= seed_crossing;
      muon_index    <= seed_index;
      bin           <= seed_bin;
    end
  end

  // The check result and z0 are read from seed_match until they are latched
  // here, because seed_match overwrites them with the next muon
  assign checked_now = checked || check_done;
  assign matched_now = checked ? matched : check_ok;
  assign last_pair   = !matched_now || pair_select || !pairs[1];
  assign finish      = active && written && !slope_owned;

  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      slope_owned    <= 1'b0;
      checked        <= 1'b0;
      matched        <= 1'b0;
      pair_select    <= 1'b0;
      written        <= 1'b0;
      second_product <= 1'b0;
    end else if (take) begin
      active         <= 1'b1;
      slope_owned    <= (seed_asked || ask) && (best_valid != 2'b01);
      checked        <= 1'b0;
      matched        <= 1'b0;
      pair_select    <= 1'b0;
      written        <= 1'b0;
      second_product <= best_valid[1];
    end else begin
      second_product <= 1'b0;
      if (release_slope) begin
        slope_owned <= 1'b0;
      end
      if (active && check_done && !checked) begin
        checked <= 1'b1;
        matched <= check_ok;
      end
      if (pair_write) begin
        if (last_pair) begin
          written <= 1'b1;
        end else begin
          pair_select <= 1'b1;
        end
      end
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && check_done && !checked) begin
      pair_z0 <= second_z0;
    end
  end

  // A muon with pairs frees the slopes after its last slope product. A muon
  // without pairs that asked for them frees them once they have arrived.
  assign release_slope = (slope_state == SLOPE_HELD)
                         && ((take && best_valid == 2'b01)
                             || second_product
                             || (active && slope_owned && pairs == 2'b00));

  assign busy = active || result_valid || (slope_state != SLOPE_FREE);

  // ==========================================================================
  // Slope product
  // ==========================================================================

  // Pair 0 is multiplied in the take cycle and pair 1 in the next, both from
  // the selected-track registers of seed_match, which hold until the next
  // muon starts. The product is negated in the Booth digits so that the
  // second stage only adds.
  logic                            product_valid;
  logic                            product_pair;
  logic [3:0][SUM_BITS-1:0]        product_sum;
  logic [3:0][SUM_BITS-1:0]        product_carry;
  logic [3:0][18:0]                product_difference;
  logic                            product_fire;
  logic                            product_select;
  logic [17:0]                     multiplicand;

  assign product_fire   = (take && best_valid[0]) || second_product;
  assign product_select = second_product;
  assign multiplicand   = best_qpt[product_select];

  function automatic logic [2*SUM_BITS-1:0] compress(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  for (genvar s = 0; s < 4; s++) begin : g_station
    logic [15:0]                  slope;
    logic [16:0]                  recoded;
    logic [8:0][SUM_BITS-1:0]     row;
    logic [SUM_BITS-1:0]          correction;
    logic [SUM_BITS-1:0]          level1_sum [3];
    logic [SUM_BITS-1:0]          level1_carry [3];
    logic [SUM_BITS-1:0]          level2_sum [2];
    logic [SUM_BITS-1:0]          level2_carry [2];
    logic [SUM_BITS-1:0]          level3_sum;
    logic [SUM_BITS-1:0]          level3_carry;
    logic [SUM_BITS-1:0]          level4_sum;
    logic [SUM_BITS-1:0]          level4_carry;

    assign slope   = slope_word[16*s +: 16];
    assign recoded = {slope, 1'b0};

    // Booth digits of -slope, radix 4
    always_comb begin
      correction = '0;
      for (int i = 0; i < 8; i++) begin
        logic [2:0]          bits;
        logic                negative;
        logic                single;
        logic                double;
        logic [18:0]         magnitude;
        logic [SUM_BITS-1:0] extended;

        bits      = recoded[2*i +: 3];
        single    = bits[1] ^ bits[0];
        double    = (bits == 3'b011) || (bits == 3'b100);
        negative  = !bits[2] && (bits[1] || bits[0]);
        magnitude = single ? 19'(signed'(multiplicand)) : (double ? {multiplicand, 1'b0} : 19'd0);
        extended  = SUM_BITS'(signed'(magnitude));
        row[i]    = (negative ? ~extended : extended) << (2 * i);
        correction[2*i] = negative;
      end
      row[8] = correction;
    end

    // Nine rows to two in four carry-save levels
    always_comb begin
      {level1_carry[0], level1_sum[0]} = compress(row[0], row[1], row[2]);
      {level1_carry[1], level1_sum[1]} = compress(row[3], row[4], row[5]);
      {level1_carry[2], level1_sum[2]} = compress(row[6], row[7], row[8]);
      {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
      {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
      {level3_carry, level3_sum}       = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
      {level4_carry, level4_sum}       = compress(level3_sum, level3_carry, level2_carry[1]);
    end

    always_ff @(posedge clk) begin
      if (product_fire) begin
        product_sum[s]        <= level4_sum;
        product_carry[s]      <= level4_carry;
        product_difference[s] <= 19'(signed'(seed_phi[s])) - 19'(signed'(best_phi0[product_select]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= product_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (product_fire) begin
      product_pair <= product_select;
    end
  end

  // ==========================================================================
  // Subtract and round
  // ==========================================================================

  logic                     total_valid;
  logic                     total_pair;
  logic [3:0][SUM_BITS-1:0] total;

  for (genvar s = 0; s < 4; s++) begin : g_total
    logic [SUM_BITS-1:0] shifted;

    // (d << 12) + 2048 has no carry into the low twelve bits
    assign shifted = (SUM_BITS'(signed'(product_difference[s])) << 12) | SUM_BITS'(2048);

    always_ff @(posedge clk) begin
      if (product_valid) begin
        total[s] <= shifted + product_sum[s] + product_carry[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      total_pair <= product_pair;
    end
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  logic [1:0][3:0][17:0] residual;
  logic [1:0]            residual_ready;
  logic [3:0][17:0]      limited;

  for (genvar s = 0; s < 4; s++) begin : g_saturate
    logic [22:0] quotient;
    logic        overflow;

    assign quotient   = total[s][34:12];
    assign overflow   = (quotient[22:17] != 6'b000000) && (quotient[22:17] != 6'b111111);
    assign limited[s] = !station_valid[s] ? 18'd0 : (overflow ? (quotient[22] ? 18'h20000 : 18'h1ffff) : quotient[17:0]);
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      residual[total_pair] <= limited;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_ready <= 2'b00;
    end else if (take) begin
      residual_ready <= 2'b00;
    end else if (total_valid) begin
      residual_ready[total_pair] <= 1'b1;
    end
  end

  // ==========================================================================
  // Operand set write
  // ==========================================================================

  logic                  pair_available;
  logic [3:0][17:0]      selected_residual;

  assign selected_residual = residual[pair_select];

  assign pair_available = active && !written && checked_now
                          && (!matched_now || residual_ready[pair_select]);

  assign pair_write = pair_available && pair_ready;

  assign pair_residual = {selected_residual,
                          checked ? pair_z0[pair_select] : second_z0[pair_select], pair_cot[pair_select],
                          pair_phi0[pair_select], pair_qpt[pair_select]};

  assign pair_info.empty      = !matched_now;
  assign pair_info.last       = last_pair;
  assign pair_info.bin        = bin;
  assign pair_info.slot       = matched_now ? pair_slot[pair_select] : 4'd0;
  assign pair_info.crossing   = crossing;
  assign pair_info.muon_index = muon_index;

endmodule
