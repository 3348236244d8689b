// Lane partition
module cpr_lane #(
  parameter int COLUMNS = 2
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [223:0] in_data,
  input  logic         in_valid,
  output logic [191:0] out_data,
  output logic         out_valid,
  output logic         out_frame,
  input  logic [7:0]   cfg_threshold,
  input  logic [2:0]   cfg_miss_limit,
  input  logic         cfg_hold,
  output logic         stat_locked,
  output logic [3:0]   stat_hypothesis,
  output logic [2:0]   stat_offset,
  output logic [1:0]   stat_rotation,
  output logic [7:0]   stat_loss_count,
  output logic [15:0]  stat_frequency,
  input  logic         mbist_enable,
  input  logic         mbist_read,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_background,
  input  logic [5:0]   mbist_select,
  input  logic         mbist_clear,
  output logic [5:0]   mbist_fail,
  // The layout stitches the scan segments, so scan_in has no load here, and
  // scan_en has none at two columns, where no column is gated
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                  mission_hold;
  logic                  carrier_rst_n;
  logic                  lane_rst_n;
  logic [2:0]            run_rst_n;
  logic                  fold_target;
  logic [1:0]            fold_m;
  logic [7:0]            fold_position;
  logic [191:0]          derotated_data;
  logic                  derotated_valid;
  logic [4*COLUMNS-1:0]  column_hypothesis;
  logic [64*COLUMNS-1:0] column_scores;
  // Unloaded at two columns
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  column_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  frame_push;
  logic [8:0]            frame_start;
  logic [2:0]            frame_offset;
  logic                  frame_detected;
  logic [1:0]            frame_rotation;
  logic [1:0]            frame_step;
  logic [5:0]            request_enable;
  logic [5:0]            request_write;
  logic [7:0]            request_address;
  logic [191:0]          request_data;
  logic [5:0]            macro_enable;
  logic [5:0]            macro_write;
  logic [7:0]            macro_address;
  logic [191:0]          macro_data;
  logic [383:0]          macro_read_data;
  logic                  read_valid;
  logic [191:0]          read_word;
  logic [191:0]          held_word;
  logic                  status_locked;
  logic [3:0]            status_hypothesis;
  logic [2:0]            status_offset;
  logic [1:0]            status_rotation;
  logic [7:0]            status_loss_count;
  logic [15:0]           status_frequency;

  // Register the status at the east edge
  // The status registers inside also feed the lane's own logic, so each
  // output gets a copy of its own that is placed beside its pin.
  always_ff @(posedge core_clk) begin
    stat_locked <= status_locked;
    stat_hypothesis <= status_hypothesis;
    stat_offset <= status_offset;
    stat_rotation <= status_rotation;
    stat_loss_count <= status_loss_count;
    stat_frequency <= status_frequency;
  end

  // Tie off the scan outputs until the layout stitches the chains
  assign scan_out = '0;

  // Hold the mission logic in reset while the collar owns the macros
  // The carrier group takes the pin's reset unregistered, because its input
  // register samples it beside the data and one more register would drop the
  // first word after reset. The other units take a registered copy each, for
  // fanout. Their extra cycle is harmless, since a derotated word comes many
  // cycles after its input.
  assign carrier_rst_n = rst_n & ~mission_hold;

  always_ff @(posedge core_clk) begin
    lane_rst_n <= rst_n;
    run_rst_n <= {3{carrier_rst_n}};
  end

  // Recover the carrier
  carrier_recovery u_carrier (
    .core_clk        (core_clk),
    .rst_n           (carrier_rst_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .fold_target     (fold_target),
    .fold_m          (fold_m),
    .fold_position   (fold_position),
    .derotated_data  (derotated_data),
    .derotated_valid (derotated_valid),
    .frequency       (status_frequency)
  );

  // Window and correlate, gating all but the two lock columns while locked
  // Each column keeps its own window, since one window bit feeds 64
  // comparisons across the columns, and a gated column's window stops with it.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic         column_clk;
    logic [159:0] window;

    if (c < 2) begin : g_free
      assign column_clk = core_clk;
    end else begin : g_gated
      cpr_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (column_enable),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );
    end

    header_window u_window (
      .clk        (column_clk),
      .word_data  (derotated_data),
      .word_valid (derotated_valid),
      .window     (window)
    );

    correlator_column u_column (
      .clk        (column_clk),
      .hypothesis (column_hypothesis[4*c +: 4]),
      .window     (window),
      .scores     (column_scores[64*c +: 64])
    );
  end

  // Acquire and monitor the lock
  acquisition_control #(.COLUMNS(COLUMNS)) u_acquisition (
    .clk               (core_clk),
    .rst_n             (run_rst_n[0]),
    .word_valid        (derotated_valid),
    .column_scores     (column_scores),
    .cfg_threshold     (cfg_threshold),
    .cfg_miss_limit    (cfg_miss_limit),
    .cfg_hold          (cfg_hold),
    .column_hypothesis (column_hypothesis),
    .column_enable     (column_enable),
    .fold_target       (fold_target),
    .fold_m            (fold_m),
    .fold_position     (fold_position),
    .frame_push        (frame_push),
    .frame_start       (frame_start),
    .frame_offset      (frame_offset),
    .frame_detected    (frame_detected),
    .frame_rotation    (frame_rotation),
    .frame_step        (frame_step),
    .stat_locked       (status_locked),
    .stat_hypothesis   (status_hypothesis),
    .stat_offset       (status_offset),
    .stat_rotation     (status_rotation),
    .stat_loss_count   (status_loss_count)
  );

  // Buffer the frames
  frame_buffer u_buffer (
    .clk             (core_clk),
    .rst_n           (run_rst_n[1]),
    .word_data       (derotated_data),
    .word_valid      (derotated_valid),
    .request_enable  (request_enable),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .macro_enable    (macro_enable),
    .macro_write     (macro_write),
    .macro_address   (macro_address),
    .macro_data      (macro_data),
    .macro_read_data (macro_read_data),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .held_word       (held_word)
  );

  // Test the macros
  lane_mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (lane_rst_n),
    .mbist_enable     (mbist_enable),
    .mbist_read       (mbist_read),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_select     (mbist_select),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (mbist_fail),
    .mission_hold     (mission_hold),
    .request_enable   (request_enable),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_data       (macro_data),
    .macro_read_data  (macro_read_data)
  );

  // Release the aligned frames
  frame_release u_release (
    .clk            (core_clk),
    .rst_n          (run_rst_n[2]),
    .frame_push     (frame_push),
    .frame_start    (frame_start),
    .frame_offset   (frame_offset),
    .frame_detected (frame_detected),
    .frame_rotation (frame_rotation),
    .frame_step     (frame_step),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .held_word      (held_word),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_frame      (out_frame)
  );

endmodule
