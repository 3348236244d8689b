// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int Extra = 64;
  localparam int Cycles = LongestChain + Extra;
  localparam real HalfPeriodNs = 5.0;
  localparam real SampleDelayNs = 4.0;
  localparam int ProgressEvery = 256;
  localparam int ShownMismatches = 10;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // Core clock at the shift rate
  always #(HalfPeriodNs) core_clk = ~core_clk;

  // Check that the chains shift no faster than fourteen core periods
  // Outside shift the constraints time every chain link as a 14-cycle path,
  // which holds only while scan_en is high at this rate or slower.
  localparam real CorePeriodNs = 0.709;
  realtime last_shift_edge = 0.0;
  always @(posedge core_clk) begin
    if (scan_en && last_shift_edge > 0.0) begin
      assert ($realtime - last_shift_edge >= 14 * CorePeriodNs)
        else $error("scan shift: scan_en high with a clock period of %0.3f ns", $realtime - last_shift_edge);
    end
    last_shift_edge = scan_en ? $realtime : 0.0;
  end

`ifdef SCAN_DESIGN_CPR_LANE
  // Lane alone, every other input held low
  cpr_lane dut (
    .core_clk         (core_clk),
    .rst_n            (1'b0),
    .in_data          ('0),
    .in_valid         (1'b0),
    .out_data         (),
    .out_valid        (),
    .out_frame        (),
    .cfg_threshold    ('0),
    .cfg_miss_limit   ('0),
    .cfg_hold         (1'b0),
    .stat_locked      (),
    .stat_hypothesis  (),
    .stat_offset      (),
    .stat_rotation    (),
    .stat_loss_count  (),
    .stat_frequency   (),
    .mbist_enable     (1'b0),
    .mbist_read       (1'b0),
    .mbist_write      (1'b0),
    .mbist_address    ('0),
    .mbist_background (1'b0),
    .mbist_select     ('0),
    .mbist_clear      (1'b0),
    .mbist_fail       (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  initial $display("scan shift: cpr_lane alone");
`else
  // Whole chip, resets held and the TAP idle
  cpr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b0),
    .lane_data      ('0),
    .lane_valid     ('0),
    .fec_data       (),
    .fec_valid      (),
    .fec_frame      (),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .jtag_tck       (1'b0),
    .jtag_trst_n    (1'b0),
    .jtag_tms       (1'b0),
    .jtag_tdi       (1'b0),
    .jtag_tdo       (),
    .jtag_tdo_enable(),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial $display("scan shift: cpr_top with its four lanes");
`endif

  logic [Cycles-1:0] sent [Chains];
  logic [31:0]       state [Chains];
  int                checked [Chains];
  int                mismatches [Chains];
  int                unknowns [Chains];

  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int seed;
    int shown;
    int total_checked;
    int total_mismatches;
    int total_unknowns;
    int short_chains;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    shown = 0;
    total_mismatches = 0;
    total_unknowns = 0;

    // Seed one stream a chain, so that a swapped pair of chains shows
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = (32'h9e3779b9 * (chain + 1)) ^ seed;
      if (state[chain] == 0) begin
        state[chain] = 32'h1;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles of 10 ns, seed %0d",
             Chains, LongestChain, Cycles, seed);

    for (int cycle = 0; cycle < Cycles; cycle++) begin
      // Drive the next bit of every chain
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        state[chain] = advance(state[chain]);
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end

      // Sample just before the rising edge
      #(SampleDelayNs);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle < ChainLength[chain]) continue;
        expected = sent[chain][cycle - ChainLength[chain]] ^ ChainParity[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end else begin
          continue;
        end
        if (shown < ShownMismatches) begin
          $display("  cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain], expected);
          shown++;
        end
      end

      if ((cycle + 1) % ProgressEvery == 0 || cycle + 1 == Cycles) begin
        total_checked = 0;
        total_mismatches = 0;
        total_unknowns = 0;
        for (int chain = 0; chain < Chains; chain++) begin
          total_checked += checked[chain];
          total_mismatches += mismatches[chain];
          total_unknowns += unknowns[chain];
        end
        $display("cycle %0d of %0d: %0d bits checked, %0d wrong, %0d unknown",
                 cycle + 1, Cycles, total_checked, total_mismatches, total_unknowns);
      end
    end

    // Every chain must have carried at least the extra bits
    short_chains = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d: %0d flops, parity %0d, %0d bits checked, %0d wrong, %0d unknown",
               chain, ChainLength[chain], ChainParity[chain], checked[chain], mismatches[chain],
               unknowns[chain]);
      if (checked[chain] < Extra) begin
        short_chains++;
      end
    end

    if (total_mismatches != 0 || total_unknowns != 0 || short_chains != 0) begin
      $fatal(1, "scan shift: FAIL, %0d wrong and %0d unknown bits, %0d chains checked short",
             total_mismatches, total_unknowns, short_chains);
    end
    $display("scan shift: PASS, %0d bits checked on %0d chains", total_checked, Chains);
    $finish;
  end

endmodule
