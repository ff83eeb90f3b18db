// ============================================================================
// mac_lane.sv  18x16 Booth multiply with 40-bit segment accumulate
// ============================================================================

module mac_lane
  import matcher_pkg::*;
#(
  parameter int LANE          = 0,
  parameter int SEGMENT_PORTS = 3
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [VALUE_BITS-1:0]                operand,
  input  logic [COEF_BITS-1:0]                 coefficient,
  input  logic                                 mul_valid,
  input  logic [2:0]                           mul_cycle,
  output logic [SEGMENT_PORTS-1:0][ACC_BITS-1:0] segment_sum
);

  // ==========================================================================
  // Segment layout of this lane
  // ==========================================================================

  localparam int C = LANE_CYCLES;
  localparam int ROUND_HALF = 1 << 14;

  function automatic bit term_used(input int cycle);
    return (LANE * C + cycle) < TERMS;
  endfunction

  function automatic bit segment_first(input int cycle);
    return term_used(cycle) && segment_starts(LANE * C + cycle);
  endfunction

  function automatic bit segment_closes(input int cycle);
    int term;
    term = LANE * C + cycle;
    return term_used(cycle) && (cycle == C - 1 || term + 1 == TERMS || is_row_start(term + 1));
  endfunction

  function automatic int segment_of(input int cycle);
    int count;
    count = 0;
    for (int k = 1; k <= cycle; k++) begin
      if (segment_first(k)) count++;
    end
    return count;
  endfunction

  localparam int SEGMENTS = segments_before(LANE * C + C) - segments_before(LANE * C);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [VALUE_BITS-1:0] operand_q;

  always_ff @(posedge clk) begin
    operand_q <= operand;
  end

  // ==========================================================================
  // Radix-4 Booth partial products
  // ==========================================================================

  localparam int DIGITS  = COEF_BITS / 2;
  localparam int PP_BITS = VALUE_BITS + 1;

  // Each partial product is kept with its sign bit inverted, so its sign
  // extension collapses into the single constant row below.
  logic [DIGITS:0][ACC_BITS-1:0] product_rows;

  always_comb begin
    logic                     bit_high;
    logic                     bit_middle;
    logic                     bit_low;
    logic                     select_one;
    logic                     select_two;
    logic [PP_BITS-1:0]       magnitude;
    logic [PP_BITS-1:0]       partial;
    logic [ACC_BITS-1:0]      negate_bits;

    negate_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      bit_high   = coefficient[2 * i + 1];
      bit_middle = coefficient[2 * i];
      bit_low    = (i == 0) ? 1'b0 : coefficient[2 * i - 1];
      select_one = bit_middle ^ bit_low;
      select_two = (bit_high & ~bit_middle & ~bit_low) | (~bit_high & bit_middle & bit_low);
      magnitude  = select_one ? {operand_q[VALUE_BITS-1], operand_q} :
                   select_two ? {operand_q, 1'b0} : '0;
      partial    = magnitude ^ {PP_BITS{bit_high}};
      partial[PP_BITS-1] = ~partial[PP_BITS-1];
      product_rows[i] = ACC_BITS'(partial) << (2 * i);
      negate_bits[2 * i] = bit_high;
    end
    product_rows[DIGITS] = ACC_BITS'(booth_constant(DIGITS, PP_BITS)) | negate_bits;
  end

  // ==========================================================================
  // Carry-save compression to two rows
  // ==========================================================================

  function automatic logic [1:0][ACC_BITS-1:0] compress(input logic [DIGITS:0][ACC_BITS-1:0] rows);
    logic [ACC_BITS-1:0] work [DIGITS+1];
    logic [ACC_BITS-1:0] next [DIGITS+1];
    int count;
    int next_count;
    for (int i = 0; i <= DIGITS; i++) work[i] = rows[i];
    count = DIGITS + 1;
    while (count > 2) begin
      next_count = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        next[next_count]     = work[i] ^ work[i+1] ^ work[i+2];
        next[next_count + 1] = ((work[i] & work[i+1]) | (work[i] & work[i+2]) |
                                (work[i+1] & work[i+2])) << 1;
        next_count += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        next[next_count] = work[i];
        next_count += 1;
      end
      for (int i = 0; i < next_count; i++) work[i] = next[i];
      count = next_count;
    end
    return {work[1], work[0]};
  endfunction

  logic [1:0][ACC_BITS-1:0] carry_save;

  always_ff @(posedge clk) begin
    carry_save <= compress(product_rows);
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // The rounding constant enters at the first term of each row, so the
  // reduction only has to add segments.
  function automatic logic [C-1:0] cycle_mask(input int kind);
    logic [C-1:0] mask;
    for (int k = 0; k < C; k++) begin
      case (kind)
        0:       mask[k] = term_used(k);
        1:       mask[k] = segment_first(k);
        default: mask[k] = term_used(k) && is_row_start(LANE * C + k);
      endcase
    end
    return mask;
  endfunction

  function automatic logic [C-1:0] close_mask(input int segment);
    logic [C-1:0] mask;
    for (int k = 0; k < C; k++) mask[k] = segment_closes(k) && segment_of(k) == segment;
    return mask;
  endfunction

  localparam logic [C-1:0] USED      = cycle_mask(0);
  localparam logic [C-1:0] FIRST     = cycle_mask(1);
  localparam logic [C-1:0] ROW_START = cycle_mask(2);

  generate
    if (SEGMENTS == 0) begin : g_idle
      assign segment_sum = '0;
    end else begin : g_accumulate
      // Accumulator control is registered here from the multiply stage, so the
      // wide enables fan out from a flop inside the lane.
      logic                write_q;
      logic                restart_q;
      logic                round_q;
      logic [ACC_BITS-1:0] running;
      logic [ACC_BITS-1:0] addend;
      logic [ACC_BITS-1:0] total;

      always_ff @(posedge clk) begin
        if (rst) begin
          write_q <= 1'b0;
        end else begin
          write_q <= mul_valid && mul_cycle < 3'(C) && USED[mul_cycle];
        end
      end

      always_ff @(posedge clk) begin
        restart_q <= mul_cycle < 3'(C) && FIRST[mul_cycle];
        round_q   <= mul_cycle < 3'(C) && ROW_START[mul_cycle];
      end

      assign addend = !restart_q ? running :
                      round_q    ? ACC_BITS'(ROUND_HALF) : '0;
      assign total  = addend + carry_save[0] + carry_save[1];

      always_ff @(posedge clk) begin
        if (write_q) running <= total;
      end

      // Closed segments followed by another in the same pair
      for (genvar j = 0; j < SEGMENTS - 1; j++) begin : g_hold
        localparam logic [C-1:0] CLOSE = close_mask(j);

        logic                capture_q;
        logic [ACC_BITS-1:0] held;

        always_ff @(posedge clk) begin
          if (rst) begin
            capture_q <= 1'b0;
          end else begin
            capture_q <= mul_valid && mul_cycle < 3'(C) && CLOSE[mul_cycle];
          end
        end

        always_ff @(posedge clk) begin
          if (capture_q) held <= total;
        end

        assign segment_sum[j] = held;
      end

      assign segment_sum[SEGMENTS-1] = running;
      for (genvar j = SEGMENTS; j < SEGMENT_PORTS; j++) begin : g_unused
        assign segment_sum[j] = '0;
      end
    end
endgenerate

endmodule
