// ============================================================================
// reduction.sv  Segment join, rounding, squares and chi-square
// ============================================================================

module reduction
  import matcher_pkg::*;
#(
  parameter int SEGMENT_COUNT = 22
) (
  input  logic                                  clk,
  input  logic [SEGMENT_COUNT-1:0][ACC_BITS-1:0] segment_sum,
  input  logic                                  join_load,
  output logic [3:0][VALUE_BITS-1:0]            parameter_value,
  output logic [CHI2_BITS-1:0]                  chi2
);

  // ==========================================================================
  // Fill order of the output rows
  // ==========================================================================

  // Row G0 to G3 keep their number, W7 down to W0 follow in fill order
  function automatic int output_row(input int fill);
    return (fill < 4) ? fill : 4 + (OUTPUT_ROWS - 1 - fill);
  endfunction

  // ==========================================================================
  // Segment join and rounding
  // ==========================================================================

  // A product is at most 2^32 in magnitude and a row has at most eight, so a
  // row sum fits in 37 bits. The join drops the accumulator bits above that,
  // which only repeat the sign.
  localparam int SUM_BITS     = 37;
  localparam int SHIFTED_BITS = SUM_BITS - 15;

  function automatic logic [VALUE_BITS-1:0] saturate(input logic [SUM_BITS-1:0] sum);
    logic [SHIFTED_BITS-1:0] shifted;
    shifted = sum[SUM_BITS-1:15];
    if (shifted[SHIFTED_BITS-1:VALUE_BITS-1] == {(SHIFTED_BITS-VALUE_BITS+1){shifted[VALUE_BITS-1]}}) begin
      return shifted[VALUE_BITS-1:0];
    end
    return shifted[SHIFTED_BITS-1] ? {1'b1, {(VALUE_BITS-1){1'b0}}} : {1'b0, {(VALUE_BITS-1){1'b1}}};
  endfunction

  logic [OUTPUT_ROWS-1:0][VALUE_BITS-1:0] row_value;

  for (genvar fill = 0; fill < OUTPUT_ROWS; fill++) begin : g_join
    localparam int FIRST = segments_before(row_start(fill));
    localparam int COUNT = segments_before(row_start(fill) + row_length(fill)) - FIRST;

    logic [SUM_BITS-1:0] part [3];
    logic [SUM_BITS-1:0] sum;

    for (genvar i = 0; i < 3; i++) begin : g_part
      if (i < COUNT) begin : g_used
        assign part[i] = segment_sum[FIRST + i][SUM_BITS-1:0];
      end else begin : g_zero
        assign part[i] = '0;
      end
    end

    if (COUNT == 1) begin : g_one
      assign sum = part[0];
    end else if (COUNT == 2) begin : g_two
      assign sum = part[0] + part[1];
    end else begin : g_three
      logic [SUM_BITS-1:0] partial_sum;
      logic [SUM_BITS-1:0] partial_carry;
      assign partial_sum   = part[0] ^ part[1] ^ part[2];
      assign partial_carry = ((part[0] & part[1]) | (part[0] & part[2]) | (part[1] & part[2])) << 1;
      assign sum = partial_sum + partial_carry;
    end

    assign row_value[output_row(fill)] = saturate(sum);
  end

  // Refined parameters are held for the select stage, three cycles later
  logic [3:0][VALUE_BITS-1:0] parameter_q;
  logic [7:0][VALUE_BITS-1:0] weighted_q;

  always_ff @(posedge clk) begin
    if (join_load) parameter_q <= row_value[3:0];
    weighted_q <= row_value[OUTPUT_ROWS-1:4];
  end

  assign parameter_value = parameter_q;

  // ==========================================================================
  // Squares in carry-save form
  // ==========================================================================

  // Any |w| of 2048 or more saturates the chi-square on its own, so the
  // squares are formed from the low 12 bits and the sum needs 26 bits.
  localparam int SMALL_BITS  = 12;
  localparam int SQUARE_BITS = 26;
  localparam int DIGITS      = SMALL_BITS / 2;
  localparam int PP_BITS     = SMALL_BITS + 1;

  function automatic logic [1:0][SQUARE_BITS-1:0] compress_rows(
    input logic [15:0][SQUARE_BITS-1:0] rows,
    input int                           row_count
  );
    logic [SQUARE_BITS-1:0] work [16];
    logic [SQUARE_BITS-1:0] next [16];
    int count;
    int next_count;
    for (int i = 0; i < 16; i++) work[i] = rows[i];
    count = row_count;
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

  function automatic logic [1:0][SQUARE_BITS-1:0] square_rows(input logic [SMALL_BITS-1:0] value);
    logic [15:0][SQUARE_BITS-1:0] rows;
    logic                         bit_high;
    logic                         bit_middle;
    logic                         bit_low;
    logic                         select_one;
    logic                         select_two;
    logic [PP_BITS-1:0]           magnitude;
    logic [PP_BITS-1:0]           partial;
    logic [SQUARE_BITS-1:0]       negate_bits;

    rows        = '0;
    negate_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      bit_high   = value[2 * i + 1];
      bit_middle = value[2 * i];
      bit_low    = (i == 0) ? 1'b0 : value[2 * i - 1];
      select_one = bit_middle ^ bit_low;
      select_two = (bit_high & ~bit_middle & ~bit_low) | (~bit_high & bit_middle & bit_low);
      magnitude  = select_one ? {value[SMALL_BITS-1], value} :
                   select_two ? {value, 1'b0} : '0;
      partial    = magnitude ^ {PP_BITS{bit_high}};
      partial[PP_BITS-1] = ~partial[PP_BITS-1];
      rows[i] = SQUARE_BITS'(partial) << (2 * i);
      negate_bits[2 * i] = bit_high;
    end
    rows[DIGITS] = SQUARE_BITS'(booth_constant(DIGITS, PP_BITS)) | negate_bits;
    return compress_rows(rows, DIGITS + 1);
  endfunction

  logic [15:0][SQUARE_BITS-1:0] square_q;
  logic [7:0]                   oversize;
  logic                         oversize_q;

  for (genvar i = 0; i < 8; i++) begin : g_square
    logic [VALUE_BITS-1:0] weight;

    assign weight      = weighted_q[i];
    assign oversize[i] = weight[VALUE_BITS-1:SMALL_BITS-1] != {(VALUE_BITS-SMALL_BITS+1){weight[VALUE_BITS-1]}};

    always_ff @(posedge clk) begin
      square_q[2*i+1:2*i] <= square_rows(weight[SMALL_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    oversize_q <= |oversize;
  end

  // ==========================================================================
  // Sum of squares
  // ==========================================================================

  logic [1:0][SQUARE_BITS-1:0] total_q;
  logic                        total_oversize_q;

  always_ff @(posedge clk) begin
    total_q       <= compress_rows(square_q, 16);
    total_oversize_q <= oversize_q;
  end

  // ==========================================================================
  // Shift and saturate
  // ==========================================================================

  logic [SQUARE_BITS-1:0] total;
  logic [CHI2_BITS-1:0]   chi2_q;

  assign total = total_q[0] + total_q[1];

  always_ff @(posedge clk) begin
    if (total_oversize_q || total[SQUARE_BITS-1:CHI2_BITS+CHI2_SHIFT] != '0) begin
      chi2_q <= '1;
    end else begin
      chi2_q <= total[CHI2_BITS+CHI2_SHIFT-1:CHI2_SHIFT];
    end
  end

  assign chi2 = chi2_q;

endmodule
