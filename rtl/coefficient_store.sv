// ============================================================================
// coefficient_store.sv  Coefficient SRAMs with input and output registers
// ============================================================================

module coefficient_store
  import matcher_pkg::*;
(
  input  logic                             clk,
  input  logic                             read_clk,
  input  logic                             rst,
  input  logic [3:0]                       sram_enable,
  input  logic                             sram_write,
  input  logic [7:0]                       sram_address,
  input  logic [63:0]                      sram_write_data,
  input  logic [1:0]                       slope_sram,
  output logic [63:0]                      slope_data,
  output logic                             read_active,
  input  logic                             mul_valid,
  input  logic [2:0]                       mul_cycle,
  output logic [LANES-1:0][COEF_BITS-1:0]  lane_coefficient
);

  localparam int C = LANE_CYCLES;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [3:0]  enable_q;
  logic [3:0]  write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 4'b0000;
      write_q  <= 4'b0000;
    end else begin
      enable_q <= sram_enable;
      write_q  <= sram_enable & {4{sram_write}};
    end
  end

  always_ff @(posedge clk) begin
    address_q <= sram_address;
    if (sram_write) write_data_q <= sram_write_data;
  end

  // ==========================================================================
  // SRAMs and output registers
  // ==========================================================================

  logic [3:0][63:0] read_data;
  logic [3:0][63:0] read_q;

  sram_1p_256x64 u_coef0 (
    .clk        (clk),
    .enable     (enable_q[0]),
    .write      (write_q[0]),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (read_data[0])
  );

  sram_1p_256x64 u_coef1 (
    .clk        (clk),
    .enable     (enable_q[1]),
    .write      (write_q[1]),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (read_data[1])
  );

  sram_1p_256x64 u_coef2 (
    .clk        (clk),
    .enable     (enable_q[2]),
    .write      (write_q[2]),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (read_data[2])
  );

  sram_1p_256x64 u_coef3 (
    .clk        (clk),
    .enable     (enable_q[3]),
    .write      (write_q[3]),
    .address    (address_q),
    .write_data (write_data_q),
    .read_data  (read_data[3])
  );

  // The output registers take an edge only after an SRAM access, so
  // slope_data and the lane fields hold the last word read between accesses.
  assign read_active = |enable_q;

  always_ff @(posedge read_clk) begin
    read_q <= read_data;
  end

  assign slope_data = read_q[slope_sram];

  // ==========================================================================
  // Lane fields
  // ==========================================================================

  logic [15:0][COEF_BITS-1:0] field;

  assign field = read_q;

  generate
    if (C > ROWS_PER_BIN) begin : g_held
      // Below 12 lanes the last lane cycle has no row of its own. Its
      // coefficients sit in the spare fields of rows 0 to 5 and are held here.
      localparam int SPARE = 16 - LANES;

      logic [LANES-1:0][COEF_BITS-1:0] held;

      always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
          if (mul_valid && mul_cycle == 3'(l / SPARE)) held[l] <= field[LANES + l % SPARE];
        end
      end

      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          lane_coefficient[l] = (mul_cycle == 3'(C - 1)) ? held[l] : field[l];
        end
      end
    end else begin : g_direct
      assign lane_coefficient = field[LANES-1:0];
    end
  endgenerate

endmodule
