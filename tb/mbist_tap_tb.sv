// MBIST and TAP check of cpr_top
`timescale 1ns/1ps

module mbist_tap_tb;

  // Clocks, reset lengths and limits
  localparam real CoreHighNs = 0.355;
  localparam real CoreLowNs = 0.354;
  localparam real RingHalfNs = 4.0;
  localparam real TckHalfNs = 10.0;
  localparam real TapDriveNs = 1.0;
  localparam real CoreResetNs = 40.0;
  localparam real RingResetNs = 40.0;
  localparam real TapResetNs = 10.0;
  localparam int MaxPolls = 40;
  localparam real WatchdogNs = 200000.0;

  // TAP codes and values
  localparam logic [3:0] IrIdcode = 4'b0001;
  localparam logic [3:0] IrMbistControl = 4'b0100;
  localparam logic [3:0] IrMbistStatus = 4'b0101;
  localparam logic [3:0] IrBypass = 4'b1111;
  localparam logic [3:0] IrUnused = 4'b0110;
  localparam logic [31:0] IdcodeValue = 32'h1C9A7001;
  localparam logic [35:0] AllMacros = {36{1'b1}};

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

  // Expected fail flags
  // A fault run names the faulty lane macro, whose flag is bit 6 * lane + macro.
  logic [35:0] expected_fail = '0;

  initial begin
    int lane;
    int macro;
    if ($value$plusargs("expect_lane=%d", lane) && $value$plusargs("expect_macro=%d", macro)) begin
      expected_fail[6 * lane + macro] = 1'b1;
    end
  end

  // Misses
  int miss_count = 0;
  int check_count = 0;

  function automatic void expect_value(input string what, input bit good, input string seen);
    check_count++;
    if (good) begin
      $display("[%10.3f ns] ok %s: %s", $realtime, what, seen);
    end else begin
      miss_count++;
      $error("[%10.3f ns] MISS %s: %s", $realtime, what, seen);
    end
  endfunction

  // Clocks
  initial begin
    forever begin
      #(CoreLowNs);
      core_clk = 1'b1;
      #(CoreHighNs);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RingHalfNs);
      ring_clk = ~ring_clk;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // TAP state, followed from TMS at each rising edge
  typedef enum logic [3:0] {
    TapReset, TapIdle, TapSelectDr, TapCaptureDr, TapShiftDr, TapExit1Dr, TapPauseDr, TapExit2Dr,
    TapUpdateDr, TapSelectIr, TapCaptureIr, TapShiftIr, TapExit1Ir, TapPauseIr, TapExit2Ir, TapUpdateIr
  } tap_state_t;

  tap_state_t tap_state = TapReset;
  int enable_steps = 0;
  int enable_misses = 0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TapReset: return tms ? TapReset : TapIdle;
      TapIdle: return tms ? TapSelectDr : TapIdle;
      TapSelectDr: return tms ? TapSelectIr : TapCaptureDr;
      TapCaptureDr: return tms ? TapExit1Dr : TapShiftDr;
      TapShiftDr: return tms ? TapExit1Dr : TapShiftDr;
      TapExit1Dr: return tms ? TapUpdateDr : TapPauseDr;
      TapPauseDr: return tms ? TapExit2Dr : TapPauseDr;
      TapExit2Dr: return tms ? TapUpdateDr : TapShiftDr;
      TapUpdateDr: return tms ? TapSelectDr : TapIdle;
      TapSelectIr: return tms ? TapReset : TapCaptureIr;
      TapCaptureIr: return tms ? TapExit1Ir : TapShiftIr;
      TapShiftIr: return tms ? TapExit1Ir : TapShiftIr;
      TapExit1Ir: return tms ? TapUpdateIr : TapPauseIr;
      TapPauseIr: return tms ? TapExit2Ir : TapPauseIr;
      TapExit2Ir: return tms ? TapUpdateIr : TapShiftIr;
      default: return tms ? TapSelectDr : TapIdle;
    endcase
  endfunction

  // TAP steps: drive TMS and TDI just after the falling edge, take TDO and its enable at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    bit shifting;
    #(TapDriveNs);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TckHalfNs - TapDriveNs);
    tdo = jtag_tdo;
    shifting = tap_state == TapShiftDr || tap_state == TapShiftIr;
    enable_steps++;
    if (jtag_tdo_enable !== shifting) begin
      enable_misses++;
      if (enable_misses <= 4) begin
        $display("[%10.3f ns] jtag_tdo_enable is %b in TAP state %s", $realtime, jtag_tdo_enable, tap_state.name());
      end
    end
    jtag_tck = 1'b1;
    tap_state = tap_next(tap_state, tms);
    #(TckHalfNs);
    jtag_tck = 1'b0;
  endtask

  // Scan a register from Run-Test/Idle and return there, least significant bit first
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code, input string name);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'b0, code}, captured);
    expect_value($sformatf("Capture-IR before %s", name), captured[3:0] === 4'b0001,
                 $sformatf("%b", captured[3:0]));
  endtask

  task automatic tap_to_idle_from_reset();
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] value;
    tap_scan(1'b0, 32, 64'h0, value);
    expect_value($sformatf("IDCODE %s", when), value[31:0] === IdcodeValue, $sformatf("%h", value[31:0]));
  endtask

  // Shift a pattern through the one-bit BYPASS register
  task automatic check_bypass(input logic [3:0] code, input string name);
    logic [63:0] value;
    logic [15:0] pattern;
    pattern = 16'hB4E1;
    tap_instruction(code, name);
    tap_scan(1'b0, 16, {48'b0, pattern}, value);
    expect_value($sformatf("%s delays TDI by one bit after a captured 0", name),
                 value[15:0] === {pattern[14:0], 1'b0}, $sformatf("%h for %h", value[15:0], pattern));
  endtask

  // Resets at their minimum lengths, then the TAP and MBIST sequence
  realtime start_time;
  realtime done_time;

  initial begin
    logic [63:0] value;
    logic [37:0] status;
    logic tdo;
    bit busy_seen;
    int polls;

    // Pulse every reset
    #20.0;
    fork
      begin
        @(posedge core_clk);
        #(0.709 / 4.0);
        $display("[%10.3f ns] core_rst_n low for %0.1f ns", $realtime, CoreResetNs);
        core_rst_n = 1'b0;
        #(CoreResetNs);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #1.0;
        $display("[%10.3f ns] ring_rst_n low for %0.1f ns", $realtime, RingResetNs);
        ring_rst_n = 1'b0;
        #(RingResetNs);
        ring_rst_n = 1'b1;
      end
      begin
        $display("[%10.3f ns] jtag_trst_n low for %0.1f ns", $realtime, TapResetNs);
        jtag_trst_n = 1'b0;
        #(TapResetNs);
        jtag_trst_n = 1'b1;
      end
    join
    repeat (16) @(posedge core_clk);
    $display("[%10.3f ns] resets released, core cycle %0d", $realtime, core_cycle);

    // Read IDCODE, then BYPASS and an unused code
    tap_to_idle_from_reset();
    check_idcode("after jtag_trst_n");
    check_bypass(IrBypass, "BYPASS");
    check_bypass(IrUnused, "unused code 0110");

    // Select IDCODE again with five TMS ones
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_to_idle_from_reset();
    check_idcode("after five TMS ones");

    // Select every macro and start; MBIST_CTRL captures its present value, clear after jtag_trst_n
    tap_instruction(IrMbistControl, "MBIST_CTRL");
    tap_scan(1'b0, 37, {27'b0, 1'b1, AllMacros}, value);
    start_time = $realtime;
    expect_value("MBIST_CTRL after jtag_trst_n", value[36:0] === 37'b0, $sformatf("%h", value[36:0]));
    $display("[%10.3f ns] MBIST started on all 36 macros, core cycle %0d", $realtime, core_cycle);

    // Poll MBIST_STATUS until done
    tap_instruction(IrMbistStatus, "MBIST_STATUS");
    busy_seen = 1'b0;
    status = '0;
    for (polls = 1; polls <= MaxPolls; polls++) begin
      tap_scan(1'b0, 38, 64'h0, value);
      status = value[37:0];
      $display("[%10.3f ns] MBIST_STATUS busy %b done %b fail %h", $realtime, status[37], status[36], status[35:0]);
      if (status[37] === 1'b1 && status[36] === 1'b0) begin
        busy_seen = 1'b1;
      end
      if (status[36] === 1'b1 || $isunknown(status)) begin
        break;
      end
    end
    done_time = $realtime;
    expect_value("busy while the run lasts", busy_seen, busy_seen ? "seen" : "never seen");
    expect_value($sformatf("done within %0d polls", MaxPolls), status[36] === 1'b1,
                 $sformatf("done %b after %0d polls, %0.0f ns", status[36], polls, done_time - start_time));
    expect_value("busy clear at done", status[37] === 1'b0, $sformatf("%b", status[37]));
    expect_value($sformatf("fail flags %h", expected_fail), status[35:0] === expected_fail,
                 $sformatf("%h", status[35:0]));
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (status[bit_index] !== expected_fail[bit_index]) begin
        $display("[%10.3f ns] fail bit %0d (%s) is %b, expected %b", $realtime, bit_index, macro_name(bit_index),
                 status[bit_index], expected_fail[bit_index]);
      end
    end

    // Read MBIST_CTRL back, shifting in the same value so that no new run starts
    tap_instruction(IrMbistControl, "MBIST_CTRL readback");
    tap_scan(1'b0, 37, {27'b0, 1'b1, AllMacros}, value);
    expect_value("MBIST_CTRL holds its written value", value[36:0] === {1'b1, AllMacros}, $sformatf("%h", value[36:0]));
    expect_value("jtag_tdo_enable high exactly in Shift-IR and Shift-DR", enable_misses == 0,
                 $sformatf("%0d of %0d TCK cycles wrong", enable_misses, enable_steps));

    finish();
  end

  function automatic string macro_name(input int index);
    if (index < 24) begin
      return $sformatf("lane %0d macro %0d", index / 6, index % 6);
    end
    return $sformatf("lane %0d deskew macro %0d", (index - 24) / 3, (index - 24) % 3);
  endfunction

  task automatic finish();
    $display("%0d checks, %0d misses, MBIST run took %0.0f ns to be seen done", check_count, miss_count,
             done_time - start_time);
    if (miss_count == 0) begin
      $display("MBIST-TAP PASS");
    end else begin
      $display("MBIST-TAP FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(WatchdogNs);
    $error("[%10.3f ns] MISS watchdog: the sequence is still running", $realtime);
    miss_count++;
    finish();
  end

endmodule
