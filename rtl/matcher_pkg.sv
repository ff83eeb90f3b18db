// ============================================================================
// matcher_pkg.sv  Shared sizes and record types of the matcher
// ============================================================================

package matcher_pkg;

  // Lane array
  localparam int LANES        = 12;
  localparam int TERMS        = 68;
  localparam int LANE_CYCLES  = (TERMS + LANES - 1) / LANES;
  localparam int SLOT_CYCLES  = LANE_CYCLES + 1;
  localparam int ROWS_PER_BIN = (LANE_CYCLES > 6) ? 6 : LANE_CYCLES;
  localparam int OUTPUT_ROWS  = 12;

  // Field widths
  localparam int VALUE_BITS   = 18;
  localparam int COEF_BITS    = 16;
  localparam int ACC_BITS     = 40;
  localparam int CHI2_BITS    = 16;
  localparam int CHI2_SHIFT   = 6;
  localparam int SLOPE_FRAC   = 12;
  localparam int BINS         = 40;
  localparam int SLOPE_ROW    = 240;

  // Ring command
  localparam int COMMAND_BITS = 76;
  localparam logic [1:0] TARGET_COEF     = 2'd0;
  localparam logic [1:0] TARGET_CONFIG   = 2'd1;
  localparam logic [1:0] TARGET_SCHEDULE = 2'd2;

  // Output rows in fill order
  // Gain rows G0 to G3 take eight terms each, weight rows W7 down to W0 take
  // eight down to one.
  function automatic int row_length(input int fill);
    return (fill < 4) ? 8 : 12 - fill;
  endfunction

  function automatic int row_start(input int fill);
    int start;
    start = 0;
    for (int f = 0; f < fill; f++) start += row_length(f);
    return start;
  endfunction

  function automatic bit is_row_start(input int term);
    for (int fill = 0; fill < OUTPUT_ROWS; fill++) begin
      if (row_start(fill) == term) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Accumulator segments
  // A segment opens at every row start and at the first term of every lane.
  function automatic bit segment_starts(input int term);
    return is_row_start(term) || (term % LANE_CYCLES) == 0;
  endfunction

  function automatic int segments_before(input int term);
    int count;
    count = 0;
    for (int n = 0; n < term && n < TERMS; n++) begin
      if (segment_starts(n)) count++;
    end
    return count;
  endfunction

  // Booth sign extension
  // The sum of the sign corrections of a radix-4 Booth array whose partial
  // products carry an inverted sign bit. Callers keep the low bits they need.
  function automatic logic [63:0] booth_constant(input int digits, input int product_bits);
    logic [63:0] constant;
    constant = '0;
    for (int i = 0; i < digits; i++) begin
      constant = constant - (64'd1 << (product_bits - 1 + 2 * i));
    end
    return constant;
  endfunction

  // Pair handed from linearization to the refit
  typedef struct packed {
    logic       empty;
    logic       last;
    logic [5:0] bin;
    logic [3:0] slot;
    logic [7:0] crossing;
    logic       muon_index;
  } pair_info_t;

endpackage
