// igil-CPR top level
module cpr_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [895:0] lane_data,
  input  logic [3:0]   lane_valid,
  output logic [767:0] fec_data,
  output logic         fec_valid,
  output logic         fec_frame,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  output logic         jtag_tdo_enable,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Chains are stitched after placement, so the RTL leaves the scan inputs open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  logic              core_reset_n;
  logic [3:0]        lane_reset_n;
  logic              feed_reset_n;
  logic [3:0]        deskew_reset_n;
  logic              control_reset_n;
  logic              output_reset_n;
  logic              registers_reset_n;
  logic              mbist_reset_n;
  logic              ring_clock;
  logic              ring_reset_n;
  logic [895:0]      feed_data;
  logic [3:0]        feed_valid;
  logic [3:0][191:0] out_data;
  logic [3:0]        out_valid;
  logic [3:0]        out_frame;
  logic [3:0][7:0]   cfg_threshold;
  logic [3:0][2:0]   cfg_miss_limit;
  logic [3:0]        cfg_hold;
  logic [3:0]        stat_locked;
  logic [3:0][3:0]   stat_hypothesis;
  logic [3:0][2:0]   stat_offset;
  logic [3:0][1:0]   stat_rotation;
  logic [3:0][7:0]   stat_loss_count;
  logic [3:0][15:0]  stat_frequency;
  logic [3:0][5:0]   lane_mbist_fail;
  // Lane segment outputs meet the top's chains only in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]   lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        marked;
  logic [3:0]        marker_held;
  logic [3:0]        nonempty;
  logic [3:0]        behind;
  logic [3:0]        overflow;
  logic [3:0]        read_marker;
  logic [767:0]      aligned_data;
  logic              aligned_read;
  logic              aligned_restart;
  logic              aligned;
  logic [3:0]        skew_error;
  logic              word_valid;
  logic              word_frame;
  logic              realign;
  logic [3:0][2:0]   deskew_mbist_fail;
  logic              core_request;
  logic              core_write;
  logic [7:0]        core_address;
  logic [31:0]       core_write_data;
  logic              core_acknowledge;
  logic [31:0]       core_read_data;
  logic [35:0]       tap_select;
  logic              tap_start;
  logic              mbist_busy;
  logic              mbist_done;
  logic [3:0]        mbist_lane_enable;
  logic [3:0][5:0]   mbist_lane_select;
  logic [3:0]        mbist_deskew_enable;
  logic [3:0][2:0]   mbist_deskew_select;
  logic              mbist_read;
  logic              mbist_write;
  logic [7:0]        mbist_address;
  logic              mbist_background;
  logic              mbist_clear;
  logic              mbist_deskew_read;
  logic              mbist_deskew_write;
  logic [35:0]       mbist_fail;

  // Synchronize the core reset and copy it for each block of the top
  cpr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    deskew_reset_n <= {4{core_reset_n}};
    control_reset_n <= core_reset_n;
    output_reset_n <= core_reset_n;
    registers_reset_n <= core_reset_n;
    mbist_reset_n <= core_reset_n;
  end

  // Give each lane and the feed a synchronizer of its own, whose output flop
  // starts the reset's crossing. A further copy would delay the first input
  // word past the third core cycle after core_rst_n rises.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    cpr_reset_sync u_sync (
      .clk         (core_clk),
      .async_rst_n (core_rst_n),
      .rst_n       (lane_reset_n[lane])
    );
  end

  cpr_reset_sync u_feed_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (feed_reset_n)
  );

  // Clock the ring node from the core clock in scan mode
  cpr_clock_mux u_ring_clock_mux (
    .clk_mission (ring_clk),
    .clk_test    (core_clk),
    .select_test (scan_mode),
    .clk_out     (ring_clock)
  );

  // Reset the ring node straight from its synchronizer, which sits beside it,
  // so that the first packet after the synchronized reset ends is served
  cpr_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // Feed the lanes
  lane_feed u_lane_feed (
    .clk        (core_clk),
    .rst_n      (feed_reset_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .feed_data  (feed_data),
    .feed_valid (feed_valid)
  );

  cpr_lane u_lane0 (
    .core_clk         (core_clk),
    .rst_n            (lane_reset_n[0]),
    .in_data          (feed_data[0 +: 224]),
    .in_valid         (feed_valid[0]),
    .out_data         (out_data[0]),
    .out_valid        (out_valid[0]),
    .out_frame        (out_frame[0]),
    .cfg_threshold    (cfg_threshold[0]),
    .cfg_miss_limit   (cfg_miss_limit[0]),
    .cfg_hold         (cfg_hold[0]),
    .stat_locked      (stat_locked[0]),
    .stat_hypothesis  (stat_hypothesis[0]),
    .stat_offset      (stat_offset[0]),
    .stat_rotation    (stat_rotation[0]),
    .stat_loss_count  (stat_loss_count[0]),
    .stat_frequency   (stat_frequency[0]),
    .mbist_enable     (mbist_lane_enable[0]),
    .mbist_read       (mbist_read),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_select     (mbist_lane_select[0]),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (lane_mbist_fail[0]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (lane_scan_out[0])
  );

  cpr_lane u_lane1 (
    .core_clk         (core_clk),
    .rst_n            (lane_reset_n[1]),
    .in_data          (feed_data[224 +: 224]),
    .in_valid         (feed_valid[1]),
    .out_data         (out_data[1]),
    .out_valid        (out_valid[1]),
    .out_frame        (out_frame[1]),
    .cfg_threshold    (cfg_threshold[1]),
    .cfg_miss_limit   (cfg_miss_limit[1]),
    .cfg_hold         (cfg_hold[1]),
    .stat_locked      (stat_locked[1]),
    .stat_hypothesis  (stat_hypothesis[1]),
    .stat_offset      (stat_offset[1]),
    .stat_rotation    (stat_rotation[1]),
    .stat_loss_count  (stat_loss_count[1]),
    .stat_frequency   (stat_frequency[1]),
    .mbist_enable     (mbist_lane_enable[1]),
    .mbist_read       (mbist_read),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_select     (mbist_lane_select[1]),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (lane_mbist_fail[1]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (lane_scan_out[1])
  );

  cpr_lane u_lane2 (
    .core_clk         (core_clk),
    .rst_n            (lane_reset_n[2]),
    .in_data          (feed_data[448 +: 224]),
    .in_valid         (feed_valid[2]),
    .out_data         (out_data[2]),
    .out_valid        (out_valid[2]),
    .out_frame        (out_frame[2]),
    .cfg_threshold    (cfg_threshold[2]),
    .cfg_miss_limit   (cfg_miss_limit[2]),
    .cfg_hold         (cfg_hold[2]),
    .stat_locked      (stat_locked[2]),
    .stat_hypothesis  (stat_hypothesis[2]),
    .stat_offset      (stat_offset[2]),
    .stat_rotation    (stat_rotation[2]),
    .stat_loss_count  (stat_loss_count[2]),
    .stat_frequency   (stat_frequency[2]),
    .mbist_enable     (mbist_lane_enable[2]),
    .mbist_read       (mbist_read),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_select     (mbist_lane_select[2]),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (lane_mbist_fail[2]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (lane_scan_out[2])
  );

  cpr_lane u_lane3 (
    .core_clk         (core_clk),
    .rst_n            (lane_reset_n[3]),
    .in_data          (feed_data[672 +: 224]),
    .in_valid         (feed_valid[3]),
    .out_data         (out_data[3]),
    .out_valid        (out_valid[3]),
    .out_frame        (out_frame[3]),
    .cfg_threshold    (cfg_threshold[3]),
    .cfg_miss_limit   (cfg_miss_limit[3]),
    .cfg_hold         (cfg_hold[3]),
    .stat_locked      (stat_locked[3]),
    .stat_hypothesis  (stat_hypothesis[3]),
    .stat_offset      (stat_offset[3]),
    .stat_rotation    (stat_rotation[3]),
    .stat_loss_count  (stat_loss_count[3]),
    .stat_frequency   (stat_frequency[3]),
    .mbist_enable     (mbist_lane_enable[3]),
    .mbist_read       (mbist_read),
    .mbist_write      (mbist_write),
    .mbist_address    (mbist_address),
    .mbist_background (mbist_background),
    .mbist_select     (mbist_lane_select[3]),
    .mbist_clear      (mbist_clear),
    .mbist_fail       (lane_mbist_fail[3]),
    .scan_en          (scan_en),
    .scan_in          (8'd0),
    .scan_out         (lane_scan_out[3])
  );

  // Buffer and align the lanes' outputs
  deskew u_deskew0 (
    .clk             (core_clk),
    .rst_n           (deskew_reset_n[0]),
    .lane_data       (out_data[0]),
    .lane_valid      (out_valid[0]),
    .lane_frame      (out_frame[0]),
    .restart         (aligned_restart),
    .read            (aligned_read),
    .marked          (marked[0]),
    .marker_held     (marker_held[0]),
    .nonempty        (nonempty[0]),
    .behind          (behind[0]),
    .overflow        (overflow[0]),
    .read_data       (aligned_data[0 +: 192]),
    .read_marker     (read_marker[0]),
    .test_enable     (mbist_deskew_enable[0]),
    .test_read       (mbist_deskew_read),
    .test_write      (mbist_deskew_write),
    .test_address    (mbist_address[6:0]),
    .test_background (mbist_background),
    .test_select     (mbist_deskew_select[0]),
    .test_clear      (mbist_clear),
    .test_fail       (deskew_mbist_fail[0])
  );

  deskew u_deskew1 (
    .clk             (core_clk),
    .rst_n           (deskew_reset_n[1]),
    .lane_data       (out_data[1]),
    .lane_valid      (out_valid[1]),
    .lane_frame      (out_frame[1]),
    .restart         (aligned_restart),
    .read            (aligned_read),
    .marked          (marked[1]),
    .marker_held     (marker_held[1]),
    .nonempty        (nonempty[1]),
    .behind          (behind[1]),
    .overflow        (overflow[1]),
    .read_data       (aligned_data[192 +: 192]),
    .read_marker     (read_marker[1]),
    .test_enable     (mbist_deskew_enable[1]),
    .test_read       (mbist_deskew_read),
    .test_write      (mbist_deskew_write),
    .test_address    (mbist_address[6:0]),
    .test_background (mbist_background),
    .test_select     (mbist_deskew_select[1]),
    .test_clear      (mbist_clear),
    .test_fail       (deskew_mbist_fail[1])
  );

  deskew u_deskew2 (
    .clk             (core_clk),
    .rst_n           (deskew_reset_n[2]),
    .lane_data       (out_data[2]),
    .lane_valid      (out_valid[2]),
    .lane_frame      (out_frame[2]),
    .restart         (aligned_restart),
    .read            (aligned_read),
    .marked          (marked[2]),
    .marker_held     (marker_held[2]),
    .nonempty        (nonempty[2]),
    .behind          (behind[2]),
    .overflow        (overflow[2]),
    .read_data       (aligned_data[384 +: 192]),
    .read_marker     (read_marker[2]),
    .test_enable     (mbist_deskew_enable[2]),
    .test_read       (mbist_deskew_read),
    .test_write      (mbist_deskew_write),
    .test_address    (mbist_address[6:0]),
    .test_background (mbist_background),
    .test_select     (mbist_deskew_select[2]),
    .test_clear      (mbist_clear),
    .test_fail       (deskew_mbist_fail[2])
  );

  deskew u_deskew3 (
    .clk             (core_clk),
    .rst_n           (deskew_reset_n[3]),
    .lane_data       (out_data[3]),
    .lane_valid      (out_valid[3]),
    .lane_frame      (out_frame[3]),
    .restart         (aligned_restart),
    .read            (aligned_read),
    .marked          (marked[3]),
    .marker_held     (marker_held[3]),
    .nonempty        (nonempty[3]),
    .behind          (behind[3]),
    .overflow        (overflow[3]),
    .read_data       (aligned_data[576 +: 192]),
    .read_marker     (read_marker[3]),
    .test_enable     (mbist_deskew_enable[3]),
    .test_read       (mbist_deskew_read),
    .test_write      (mbist_deskew_write),
    .test_address    (mbist_address[6:0]),
    .test_background (mbist_background),
    .test_select     (mbist_deskew_select[3]),
    .test_clear      (mbist_clear),
    .test_fail       (deskew_mbist_fail[3])
  );

  deskew_control u_deskew_control (
    .clk         (core_clk),
    .rst_n       (control_reset_n),
    .marked      (marked),
    .marker_held (marker_held),
    .nonempty    (nonempty),
    .behind      (behind),
    .overflow    (overflow),
    .read_marker (read_marker),
    .test        (mbist_deskew_enable),
    .realign     (realign),
    .read        (aligned_read),
    .restart     (aligned_restart),
    .aligned     (aligned),
    .skew_error  (skew_error),
    .word_valid  (word_valid),
    .word_frame  (word_frame)
  );

  // Register the FEC port
  fec_output u_fec_output (
    .clk        (core_clk),
    .rst_n      (output_reset_n),
    .word_data  (aligned_data),
    .word_valid (word_valid),
    .word_frame (word_frame),
    .fec_data   (fec_data),
    .fec_valid  (fec_valid),
    .fec_frame  (fec_frame)
  );

  // Serve the register ring
  ring_node u_ring_node (
    .clk              (ring_clock),
    .rst_n            (ring_reset_n),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_data         (ring_out_data),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_reset_n     (core_reset_n)
  );

  lane_registers u_lane_registers (
    .clk              (core_clk),
    .rst_n            (registers_reset_n),
    .ring_request     (core_request),
    .ring_write       (core_write),
    .ring_address     (core_address),
    .ring_write_data  (core_write_data),
    .ring_reset_n     (ring_reset_n),
    .ring_acknowledge (core_acknowledge),
    .ring_read_data   (core_read_data),
    .skew_error       (skew_error),
    .aligned          (aligned),
    .realign          (realign),
    .cfg_threshold    (cfg_threshold),
    .cfg_miss_limit   (cfg_miss_limit),
    .cfg_hold         (cfg_hold),
    .stat_locked      (stat_locked),
    .stat_hypothesis  (stat_hypothesis),
    .stat_offset      (stat_offset),
    .stat_rotation    (stat_rotation),
    .stat_loss_count  (stat_loss_count),
    .stat_frequency   (stat_frequency)
  );

  // Test the macros
  mbist_controller u_mbist_controller (
    .clk                (core_clk),
    .rst_n              (mbist_reset_n),
    .tap_select         (tap_select),
    .tap_start          (tap_start),
    .busy               (mbist_busy),
    .done               (mbist_done),
    .lane_enable        (mbist_lane_enable),
    .lane_select        (mbist_lane_select),
    .deskew_enable      (mbist_deskew_enable),
    .deskew_select      (mbist_deskew_select),
    .command_read       (mbist_read),
    .command_write      (mbist_write),
    .command_address    (mbist_address),
    .command_background (mbist_background),
    .command_clear      (mbist_clear),
    .deskew_read        (mbist_deskew_read),
    .deskew_write       (mbist_deskew_write)
  );

  assign mbist_fail = {deskew_mbist_fail, lane_mbist_fail};

  jtag_tap u_jtag_tap (
    .tck          (jtag_tck),
    .trst_n       (jtag_trst_n),
    .tms          (jtag_tms),
    .tdi          (jtag_tdi),
    .tdo          (jtag_tdo),
    .tdo_enable   (jtag_tdo_enable),
    .mbist_select (tap_select),
    .mbist_start  (tap_start),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // Leave the chain outputs to the layout's stitching
  assign scan_out = '0;

endmodule
