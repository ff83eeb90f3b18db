// ============================================================================
// track_buffer.sv  Four two-port SRAMs holding sixteen crossings of tracks
// ============================================================================

module track_buffer (
  input  logic             clk,

  input  logic [3:0]       write_enable,
  input  logic [3:0][6:0]  write_address,
  input  logic [3:0][63:0] write_data,

  input  logic [3:0]       read_enable,
  input  logic [3:0][6:0]  read_address,
  output logic [3:0][63:0] read_data
);

  sram_2p_128x64 u_track0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  sram_2p_128x64 u_track1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  sram_2p_128x64 u_track2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2])
  );

  sram_2p_128x64 u_track3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3])
  );

endmodule
