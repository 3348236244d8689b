// Four-state reset check of cpr_top
`timescale 1ns/1ps

module four_state_tb;

  // Clocks and reset lengths
  localparam real CoreHighNs = 0.355;
  localparam real CoreLowNs = 0.354;
  localparam real RingHalfNs = 4.0;
  localparam real RingDriveNs = 1.0;
  localparam real TckHalfNs = 10.0;
  localparam real TapDriveNs = 1.0;
  localparam real CoreResetNs = 40.0;
  localparam real RingResetNs = 40.0;
  localparam real TapResetNs = 10.0;

  // Settling after each release, in cycles of the domain's clock
  localparam int CoreSettle = 8;
  localparam int RingSettle = 3;
  localparam int TapSettle = 1;
  localparam int MaxReports = 3;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [895:0] lane_data = '0;
  logic [3:0] lane_valid = '0;
  logic [767:0] fec_data;
  logic fec_valid;
  logic fec_frame;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_enable;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  cpr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_frame      (fec_frame),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_tdo_enable(jtag_tdo_enable),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  int check_cycles = 5000;
  string skipped_reset = "";

  initial begin
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 5000;
    end
    if (!$value$plusargs("skip_reset=%s", skipped_reset)) begin
      skipped_reset = "";
    end
  end

  // Misses by signal
  int misses [string];
  int checks [string];
  realtime first_miss [string];
  int miss_total = 0;

  function automatic void expect_known(input string name, input bit unknown, input string value);
    if (!checks.exists(name)) begin
      checks[name] = 0;
      misses[name] = 0;
    end
    checks[name]++;
    if (unknown) begin
      if (misses[name] == 0) begin
        first_miss[name] = $realtime;
      end
      if (misses[name] < MaxReports) begin
        $error("[%10.3f ns] MISS %s is %s", $realtime, name, value);
      end
      misses[name]++;
      miss_total++;
    end
  endfunction

  // Core clock, 0.709 ns
  initial begin
    forever begin
      #(CoreLowNs);
      core_clk = 1'b1;
      #(CoreHighNs);
      core_clk = 1'b0;
    end
  end

  // Ring clock, 8 ns, out of phase with the core clock
  initial begin
    #1.3;
    forever begin
      #(RingHalfNs);
      ring_clk = ~ring_clk;
    end
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Resets
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit tap_released = 1'b0;
  bit core_reset_window = 1'b0;
  bit done = 1'b0;
  longint core_asserted_cycle = 0;

  task automatic core_mid();
    @(posedge core_clk);
    #(0.709 / 4.0);
  endtask

  // Record the outputs before any reset
  // The check proves nothing unless the run starts from X, so the verdict needs an X here.
  bit started_unknown = 1'b0;

  initial begin
    #15.0;
    started_unknown = $isunknown({fec_valid, fec_frame, dut.u_lane0.out_valid, dut.u_lane1.out_valid,
                                  dut.u_lane2.out_valid, dut.u_lane3.out_valid, ring_out_valid});
    $display("[%10.3f ns] before the resets: fec_valid %b, lane out_valid %b%b%b%b, ring_out_valid %b", $realtime,
             fec_valid, dut.u_lane3.out_valid, dut.u_lane2.out_valid, dut.u_lane1.out_valid, dut.u_lane0.out_valid,
             ring_out_valid);
  end

  // Pulse core_rst_n for its minimum length between core edges
  initial begin
    #20.0;
    core_mid();
    core_asserted_cycle = core_cycle;
    if (skipped_reset == "core") begin
      $display("[%10.3f ns] core_rst_n is left high", $realtime);
      #(CoreResetNs);
    end else begin
      $display("[%10.3f ns] core_rst_n low for %0.1f ns", $realtime, CoreResetNs);
      core_reset_window = 1'b1;
      core_rst_n = 1'b0;
      #(CoreResetNs);
      core_rst_n = 1'b1;
      core_reset_window = 1'b0;
    end
    $display("[%10.3f ns] core reset ends, core cycle %0d", $realtime, core_cycle);

    // Check from a few cycles after the release
    repeat (CoreSettle) @(posedge core_clk);
    core_checking = 1'b1;
    $display("[%10.3f ns] core outputs checked from core cycle %0d", $realtime, core_cycle);
  end

  // Pulse ring_rst_n for its minimum length between ring edges
  initial begin
    #20.0;
    @(posedge ring_clk);
    #(RingDriveNs);
    if (skipped_reset == "ring") begin
      $display("[%10.3f ns] ring_rst_n is left high", $realtime);
      #(RingResetNs);
    end else begin
      $display("[%10.3f ns] ring_rst_n low for %0.1f ns", $realtime, RingResetNs);
      ring_rst_n = 1'b0;
      #(RingResetNs);
      ring_rst_n = 1'b1;
    end
    $display("[%10.3f ns] ring reset ends, ring cycle %0d", $realtime, ring_cycle);
    repeat (RingSettle) @(posedge ring_clk);
    ring_checking = 1'b1;
    $display("[%10.3f ns] ring outputs checked from ring cycle %0d", $realtime, ring_cycle);
  end

  // Lane inputs: idle, then random symbols with valid
  function automatic logic [895:0] random_lane_data();
    logic [895:0] value;
    for (int i = 0; i < 28; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  initial begin
    wait (core_checking);
    $display("[%10.3f ns] random symbols with valid on every lane", $realtime);
    forever begin
      core_mid();
      lane_data = random_lane_data();
      lane_valid = 4'b1111;
    end
  end

  // Core outputs
  // scan_out is left out: once the chains are stitched it carries the last
  // flop of each chain, a datapath register without reset, which is known
  // only after a shift.
  always @(negedge core_clk) begin
    if (core_checking && !done) begin
      expect_known("fec_valid", $isunknown(fec_valid), $sformatf("%b", fec_valid));
      expect_known("fec_frame", $isunknown(fec_frame), $sformatf("%b", fec_frame));
      expect_known("u_lane0.out_valid", $isunknown(dut.u_lane0.out_valid), $sformatf("%b", dut.u_lane0.out_valid));
      expect_known("u_lane0.out_frame", $isunknown(dut.u_lane0.out_frame), $sformatf("%b", dut.u_lane0.out_frame));
      expect_known("u_lane1.out_valid", $isunknown(dut.u_lane1.out_valid), $sformatf("%b", dut.u_lane1.out_valid));
      expect_known("u_lane1.out_frame", $isunknown(dut.u_lane1.out_frame), $sformatf("%b", dut.u_lane1.out_frame));
      expect_known("u_lane2.out_valid", $isunknown(dut.u_lane2.out_valid), $sformatf("%b", dut.u_lane2.out_valid));
      expect_known("u_lane2.out_frame", $isunknown(dut.u_lane2.out_frame), $sformatf("%b", dut.u_lane2.out_frame));
      expect_known("u_lane3.out_valid", $isunknown(dut.u_lane3.out_valid), $sformatf("%b", dut.u_lane3.out_valid));
      expect_known("u_lane3.out_frame", $isunknown(dut.u_lane3.out_frame), $sformatf("%b", dut.u_lane3.out_frame));
    end
  end

  // Valids low during the core reset, from 4 core cycles after its assertion
  always @(negedge core_clk) begin
    if (core_reset_window && core_cycle >= core_asserted_cycle + 4) begin
      expect_known("fec_valid low in reset", fec_valid !== 1'b0, $sformatf("%b", fec_valid));
      expect_known("u_lane0.out_valid low in reset", dut.u_lane0.out_valid !== 1'b0,
                   $sformatf("%b", dut.u_lane0.out_valid));
      expect_known("u_lane1.out_valid low in reset", dut.u_lane1.out_valid !== 1'b0,
                   $sformatf("%b", dut.u_lane1.out_valid));
      expect_known("u_lane2.out_valid low in reset", dut.u_lane2.out_valid !== 1'b0,
                   $sformatf("%b", dut.u_lane2.out_valid));
      expect_known("u_lane3.out_valid low in reset", dut.u_lane3.out_valid !== 1'b0,
                   $sformatf("%b", dut.u_lane3.out_valid));
    end
  end

  // Ring outputs, and the data of every packet that leaves
  int ring_packets_out = 0;

  always @(negedge ring_clk) begin
    if (ring_checking && !done) begin
      expect_known("ring_out_valid", $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_packets_out++;
        expect_known("ring_out_data", $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
      end
    end
  end

  // Ring traffic: ID, SCRATCH, a lane register and packets for other nodes
  function automatic logic [47:0] ring_packet(input logic response, input logic write, input logic [3:0] node,
                                              input logic [7:0] address, input logic [31:0] data);
    return {response, write, 1'b0, 1'b0, node, address, data};
  endfunction

  int ring_packets_in = 0;

  initial begin
    logic [47:0] packets [8];
    packets[0] = ring_packet(1'b0, 1'b0, 4'd1, 8'h00, 32'h0);
    packets[1] = ring_packet(1'b0, 1'b1, 4'd1, 8'h01, 32'h5A5A_1234);
    packets[2] = ring_packet(1'b0, 1'b0, 4'd1, 8'h01, 32'h0);
    packets[3] = ring_packet(1'b0, 1'b0, 4'd1, 8'h10, 32'h0);
    packets[4] = ring_packet(1'b0, 1'b0, 4'd1, 8'h11, 32'h0);
    packets[5] = ring_packet(1'b0, 1'b0, 4'd5, 8'h11, 32'hDEAD_BEEF);
    packets[6] = ring_packet(1'b1, 1'b0, 4'd3, 8'h02, 32'h0123_4567);
    packets[7] = ring_packet(1'b0, 1'b0, 4'd1, 8'h04, 32'h0);
    wait (ring_checking && core_checking);
    for (int index = 0; !done; index++) begin
      @(posedge ring_clk);
      #(RingDriveNs);
      ring_in_valid = 1'b1;
      ring_in_data = packets[index % 8];
      ring_packets_in++;
      @(posedge ring_clk);
      #(RingDriveNs);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      repeat (14) @(posedge ring_clk);
    end
  end

  // TAP: TCK runs in steps, driven just after the falling edge and sampled at the rising edge.
  // The enable is a control output and is known from jtag_trst_n on; TDO carries data only while it is enabled.
  int tap_edges = 0;
  int tdo_samples = 0;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    #(TapDriveNs);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TckHalfNs - TapDriveNs);
    tdo = jtag_tdo;
    if (tap_released && !done) begin
      expect_known("jtag_tdo_enable", $isunknown(jtag_tdo_enable), $sformatf("%b", jtag_tdo_enable));
    end
    if (tap_released && tap_edges >= TapSettle && !done && jtag_tdo_enable === 1'b1) begin
      expect_known("jtag_tdo while enabled", $isunknown(tdo), $sformatf("%b", tdo));
      tdo_samples++;
    end
    jtag_tck = 1'b1;
    if (tap_released) begin
      tap_edges++;
    end
    #(TckHalfNs);
    jtag_tck = 1'b0;
  endtask

  // Scan a register from Run-Test/Idle and return there
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Pulse jtag_trst_n for its minimum length with TCK low, then keep TCK running
  initial begin
    logic tdo;
    repeat (2) tap_step(1'b1, 1'b0, tdo);
    if (skipped_reset == "tap") begin
      $display("[%10.3f ns] jtag_trst_n is left high", $realtime);
      #(TapResetNs);
    end else begin
      $display("[%10.3f ns] jtag_trst_n low for %0.1f ns", $realtime, TapResetNs);
      jtag_trst_n = 1'b0;
      #(TapResetNs);
      jtag_trst_n = 1'b1;
    end
    #(TckHalfNs / 2.0);
    tap_released = 1'b1;
    expect_known("jtag_tdo_enable", $isunknown(jtag_tdo_enable), $sformatf("%b", jtag_tdo_enable));
    $display("[%10.3f ns] TAP reset ends, jtag_tdo_enable checked from now and jtag_tdo while enabled", $realtime);

    // Read IDCODE, shift through BYPASS, read MBIST_STATUS, return to Test-Logic-Reset
    repeat (3) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    while (!done) begin
      tap_scan(1'b0, 32, 64'h0);
      tap_scan(1'b1, 4, 64'hF);
      tap_scan(1'b0, 16, 64'hA5C3);
      tap_scan(1'b1, 4, 64'h5);
      tap_scan(1'b0, 38, 64'h0);
      repeat (5) tap_step(1'b1, 1'b0, tdo);
      repeat (3) tap_step(1'b0, 1'b0, tdo);
    end
  end

  // Progress, and the verdict after the requested cycles
  initial begin
    wait (core_checking);
    for (int block = 1; block <= check_cycles / 1000; block++) begin
      repeat (1000) @(posedge core_clk);
      $display("[%10.3f ns] %0d checked core cycles, %0d misses", $realtime, 1000 * block, miss_total);
    end
    repeat (check_cycles % 1000) @(posedge core_clk);
    @(negedge core_clk);
    done = 1'b1;
    #1.0;
    report();
    $finish;
  end

  function automatic int count_of(input string name);
    return checks.exists(name) ? checks[name] : 0;
  endfunction

  function automatic void report();
    string name;
    $display("checked %0d core cycles, %0d ring cycles and %0d TDO samples after the resets",
             count_of("fec_valid"), count_of("ring_out_valid"), tdo_samples);
    $display("ring packets: %0d in, %0d out", ring_packets_in, ring_packets_out);
    $display("lane stat_frequency at the end: %h %h %h %h", dut.u_lane0.stat_frequency, dut.u_lane1.stat_frequency,
             dut.u_lane2.stat_frequency, dut.u_lane3.stat_frequency);
    if (checks.first(name)) begin
      do begin
        if (misses[name] == 0) begin
          $display("  %s: %0d checks, known", name, checks[name]);
        end else begin
          $display("  %s: %0d checks, %0d MISSES, first at %0.3f ns", name, checks[name], misses[name],
                   first_miss[name]);
        end
      end while (checks.next(name));
    end
    if (miss_total == 0 && checks.num() >= 14 && tdo_samples > 0 && ring_packets_out > 0 && started_unknown) begin
      $display("FOUR-STATE PASS");
    end else begin
      if (!started_unknown) begin
        $error("no output was X before the resets, so the run did not start from X");
      end else if (miss_total == 0) begin
        $error("some outputs were never checked");
      end
      $display("FOUR-STATE FAIL");
    end
  endfunction

endmodule
