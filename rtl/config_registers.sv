// ============================================================================
// config_registers.sv  Seeding windows, quality minimum and eta thresholds
// ============================================================================

module config_registers (
  input  logic             clk,
  input  logic             config_clk,
  input  logic             rst,
  input  logic             config_write,
  input  logic [7:0]       config_address,
  input  logic [17:0]      config_data,
  output logic [17:0]      phi_window,
  output logic [17:0]      cot_window,
  output logic [7:0]       quality_min,
  output logic [6:0][17:0] eta_threshold
);

  // Register addresses
  localparam logic [7:0] ADDRESS_PHI_WINDOW  = 8'd0;
  localparam logic [7:0] ADDRESS_COT_WINDOW  = 8'd1;
  localparam logic [7:0] ADDRESS_QUALITY_MIN = 8'd2;
  localparam logic [7:0] ADDRESS_ETA_FIRST   = 8'd3;

  // Reset values
  localparam logic [17:0] RESET_PHI_WINDOW = 18'd2048;
  localparam logic [17:0] RESET_COT_WINDOW = 18'd4096;

  // Write stage on the free clock
  logic        write_q;
  logic [7:0]  address_q;
  logic [17:0] data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      address_q <= config_address;
      data_q    <= config_data;
    end
  end

  // Registers on the gated clock, which config_write opens for the next edge
  always_ff @(posedge config_clk) begin
    if (rst) begin
      phi_window  <= RESET_PHI_WINDOW;
      cot_window  <= RESET_COT_WINDOW;
      quality_min <= 8'd0;
    end else if (write_q) begin
      if (address_q == ADDRESS_PHI_WINDOW) begin
        phi_window <= data_q;
      end
      if (address_q == ADDRESS_COT_WINDOW) begin
        cot_window <= data_q;
      end
      if (address_q == ADDRESS_QUALITY_MIN) begin
        quality_min <= data_q[7:0];
      end
    end
  end

  // Thresholds reset to (k - 3) * 16384
  for (genvar k = 0; k < 7; k++) begin : g_eta
    always_ff @(posedge config_clk) begin
      if (rst) begin
        eta_threshold[k] <= 18'((k - 3) * 16384);
      end else if (write_q && address_q == ADDRESS_ETA_FIRST + 8'(k)) begin
        eta_threshold[k] <= data_q;
      end
    end
  end

endmodule
