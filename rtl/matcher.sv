// ============================================================================
// matcher.sv  Sector muon-to-track matcher with joint helix refit
// ============================================================================

module matcher
  import matcher_pkg::*;
(
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Track stream
  input  logic         trk_valid,
  input  logic [127:0] trk_data,

  // Muon stream
  input  logic         mu_valid,
  input  logic [159:0] mu_data,

  // Result stream
  output logic         res_valid,
  output logic [63:0]  res_data,

  // Register ring
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_start,
  output logic [15:0]  ring_out_data,

  // Scan, connected at scan insertion
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic ring_rst;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .reset_out  (rst)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .reset_out  (ring_rst)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic queue_clk;
  logic seed_clk;
  logic queue_enable;
  logic seed_enable;
  logic port_busy;
  logic queue_busy;
  logic seed_busy;
  logic linearize_busy;

  // mu_valid at the pin opens the queue branch for the stage register edge
  // after a capture, and the port register's valid for the entry edge after it
  assign queue_enable = mu_valid || port_busy;

  // A captured muon needs the seeding branch from the second edge after it
  assign seed_enable = port_busy || queue_busy || seed_busy || linearize_busy;

  clock_gate u_queue_gate (
    .clk         (core_clk),
    .force_open  (rst),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  clock_gate u_seed_gate (
    .clk         (core_clk),
    .force_open  (rst),
    .enable      (seed_enable),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  // Loads behind the queue gate. Unknown values pass, so the four-state
  // reset simulation reports nothing before reset.
  always @(posedge core_clk) begin
    assert (scan_en !== 1'b0 || u_muon_queue.port_valid !== 1'b1 || u_queue_gate.enable_q !== 1'b0)
      else $error("muon stage register loads behind a closed gate");
    assert (scan_en !== 1'b0 || u_muon_queue.queue_write !== 1'b1 || u_queue_gate.enable_q !== 1'b0)
      else $error("muon queue entry loads behind a closed gate");
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic             config_write;
  logic [7:0]       config_address;
  logic [17:0]      config_data;
  logic [17:0]      phi_window;
  logic [17:0]      cot_window;
  logic [7:0]       quality_min;
  logic [6:0][17:0] eta_threshold;
  logic             config_clk;

  // A write is staged for one cycle, so the gate opens in time for it
  clock_gate u_config_gate (
    .clk         (core_clk),
    .force_open  (rst),
    .enable      (config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge core_clk) begin
    assert (scan_en !== 1'b0 || u_config_registers.write_q !== 1'b1 || u_config_gate.enable_q !== 1'b0)
      else $error("configuration registers load behind a closed gate");
  end

  config_registers u_config_registers (
    .clk            (core_clk),
    .config_clk     (config_clk),
    .rst            (rst),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .phi_window     (phi_window),
    .cot_window     (cot_window),
    .quality_min    (quality_min),
    .eta_threshold  (eta_threshold)
  );

  // ==========================================================================
  // Track path
  // ==========================================================================

  logic [3:0]        track_write_enable;
  logic [3:0][6:0]   track_write_address;
  logic [3:0][63:0]  track_write_data;
  logic [3:0]        track_read_enable;
  logic [3:0][6:0]   track_read_address;
  logic [3:0][63:0]  track_read_data;
  logic [15:0][7:0]  entry_tag;
  logic [15:0][4:0]  entry_count;
  logic [15:0]       entry_expired;
  logic              track_drop;

  track_input u_track_input (
    .clk           (core_clk),
    .rst           (rst),
    .trk_valid     (trk_valid),
    .trk_data      (trk_data),
    .write_enable  (track_write_enable),
    .write_address (track_write_address),
    .write_data    (track_write_data),
    .entry_tag     (entry_tag),
    .entry_count   (entry_count),
    .entry_expired (entry_expired),
    .track_drop    (track_drop)
  );

  track_buffer u_track_buffer (
    .clk           (core_clk),
    .write_enable  (track_write_enable),
    .write_address (track_write_address),
    .write_data    (track_write_data),
    .read_enable   (track_read_enable),
    .read_address  (track_read_address),
    .read_data     (track_read_data)
  );

  // ==========================================================================
  // Muon queue
  // ==========================================================================

  logic              head_valid;
  logic [3:0][17:0]  head_phi;
  logic [3:0]        head_station_valid;
  logic [17:0]       head_cot;
  logic [17:0]       head_phi_vertex;
  logic [7:0]        head_crossing;
  logic              head_index;
  logic [5:0]        head_bin;
  logic              head_has_bin;
  logic              head_pop;
  logic              muon_drop;

  muon_queue u_muon_queue (
    .clk                (core_clk),
    .queue_clk          (queue_clk),
    .rst                (rst),
    .mu_valid           (mu_valid),
    .mu_data            (mu_data),
    .eta_threshold      (eta_threshold),
    .head_valid         (head_valid),
    .head_phi           (head_phi),
    .head_station_valid (head_station_valid),
    .head_cot           (head_cot),
    .head_phi_vertex    (head_phi_vertex),
    .head_crossing      (head_crossing),
    .head_index         (head_index),
    .head_bin           (head_bin),
    .head_has_bin       (head_has_bin),
    .head_pop           (head_pop),
    .port_busy          (port_busy),
    .queue_busy         (queue_busy),
    .muon_drop          (muon_drop)
  );

  // ==========================================================================
  // Seeding
  // ==========================================================================

  logic              scan_busy;
  logic              seed_pending;
  logic              seed_need_slope;
  logic [3:0][17:0]  seed_phi;
  logic [3:0]        seed_station_valid;
  logic [7:0]        seed_crossing;
  logic              seed_index;
  logic [5:0]        seed_bin;
  logic              result_valid;
  logic              take;
  logic [1:0]        best_valid;
  logic [1:0][17:0]  best_qpt;
  logic [1:0][17:0]  best_phi0;
  logic [1:0][17:0]  best_cot;
  logic [1:0][3:0]   best_slot;
  logic              check_done;
  logic              check_ok;
  logic [1:0][17:0]  second_z0;

  seed_match u_seed_match (
    .clk                (seed_clk),
    .rst                (rst),
    .head_valid         (head_valid),
    .head_phi           (head_phi),
    .head_station_valid (head_station_valid),
    .head_cot           (head_cot),
    .head_phi_vertex    (head_phi_vertex),
    .head_crossing      (head_crossing),
    .head_index         (head_index),
    .head_bin           (head_bin),
    .head_has_bin       (head_has_bin),
    .head_pop           (head_pop),
    .entry_tag          (entry_tag),
    .entry_count        (entry_count),
    .entry_expired      (entry_expired),
    .read_enable        (track_read_enable),
    .read_address       (track_read_address),
    .read_data          (track_read_data),
    .phi_window         (phi_window),
    .cot_window         (cot_window),
    .quality_min        (quality_min),
    .scan_busy          (scan_busy),
    .seed_pending       (seed_pending),
    .seed_need_slope    (seed_need_slope),
    .seed_phi           (seed_phi),
    .seed_station_valid (seed_station_valid),
    .seed_crossing      (seed_crossing),
    .seed_index         (seed_index),
    .seed_bin           (seed_bin),
    .result_valid       (result_valid),
    .take               (take),
    .best_valid         (best_valid),
    .best_qpt           (best_qpt),
    .best_phi0          (best_phi0),
    .best_cot           (best_cot),
    .best_slot          (best_slot),
    .check_done         (check_done),
    .check_ok           (check_ok),
    .second_z0          (second_z0),
    .busy               (seed_busy)
  );

  // ==========================================================================
  // Linearization
  // ==========================================================================

  logic                    slope_request;
  logic [5:0]              slope_bin;
  logic                    slope_grant;
  logic                    slope_valid;
  logic [63:0]             slope_data;
  logic                    pair_ready;
  logic                    pair_write;
  logic [8*VALUE_BITS-1:0] pair_residual;
  pair_info_t              pair_info;

  linearize u_linearize (
    .clk                (seed_clk),
    .rst                (rst),
    .seed_start         (head_pop),
    .seed_pending       (seed_pending),
    .seed_need_slope    (seed_need_slope),
    .seed_phi           (seed_phi),
    .seed_station_valid (seed_station_valid),
    .seed_crossing      (seed_crossing),
    .seed_index         (seed_index),
    .seed_bin           (seed_bin),
    .result_valid       (result_valid),
    .take               (take),
    .best_valid         (best_valid),
    .best_qpt           (best_qpt),
    .best_phi0          (best_phi0),
    .best_cot           (best_cot),
    .best_slot          (best_slot),
    .check_done         (check_done),
    .check_ok           (check_ok),
    .second_z0          (second_z0),
    .slope_request      (slope_request),
    .slope_bin          (slope_bin),
    .slope_grant        (slope_grant),
    .slope_valid        (slope_valid),
    .slope_data         (slope_data),
    .pair_ready         (pair_ready),
    .pair_write         (pair_write),
    .pair_residual      (pair_residual),
    .pair_info          (pair_info),
    .busy               (linearize_busy)
  );

  // The residual stage in the operand network is on the seeding clock
  always @(posedge core_clk) begin
    assert (scan_en !== 1'b0 || pair_write !== 1'b1 || u_seed_gate.enable_q !== 1'b0)
      else $error("residual stage loads behind a closed gate");
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic                    command_push;
  logic [COMMAND_BITS-1:0] command_word;
  logic                    command_valid;
  logic [COMMAND_BITS-1:0] command_data;
  logic                    command_pop;
  logic                    ring_drop;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .command_push   (command_push),
    .command_word   (command_word)
  );

  ring_fifo u_ring_fifo (
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .push          (command_push),
    .push_data     (command_word),
    .core_clk      (core_clk),
    .core_rst      (rst),
    .command_valid (command_valid),
    .command_data  (command_data),
    .command_pop   (command_pop),
    .ring_drop     (ring_drop)
  );

  // ==========================================================================
  // Refit
  // ==========================================================================

  refit u_refit (
    .clk            (core_clk),
    .seed_clk       (seed_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slope_request  (slope_request),
    .slope_bin      (slope_bin),
    .slope_grant    (slope_grant),
    .slope_valid    (slope_valid),
    .slope_data     (slope_data),
    .pair_ready     (pair_ready),
    .pair_write     (pair_write),
    .pair_residual  (pair_residual),
    .pair_info      (pair_info),
    .muon_drop      (muon_drop),
    .track_drop     (track_drop),
    .ring_drop      (ring_drop),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .command_pop    (command_pop),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .scan_busy      (scan_busy),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

endmodule
