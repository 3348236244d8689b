// Carrier recovery
module carrier_recovery (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [223:0] in_data,
  input  logic         in_valid,
  input  logic         fold_target,
  input  logic [1:0]   fold_m,
  input  logic [7:0]   fold_position,
  output logic [191:0] derotated_data,
  output logic         derotated_valid,
  output logic [15:0]  frequency
);

  // Copy the reset once per unit
  // The units behind the input register see each word one cycle after the
  // pins, so a registered reset keeps the first word after reset and takes
  // the port's reset off the lane's input budget.
  logic [5:0] unit_rst_n;

  always_ff @(posedge core_clk) begin
    unit_rst_n <= {6{rst_n}};
  end

  // Stage 0, input register
  logic [223:0] word_data;
  logic         word_valid;

  lane_input u_lane_input (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .word_data  (word_data),
    .word_valid (word_valid)
  );

  // Stage 6, fourth powers
  logic [15:0][6:0] power_real;
  logic [15:0][5:0] power_imaginary;
  logic             power_valid;

  fourth_power u_fourth_power (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n[0]),
    .in_symbols    (word_data),
    .in_valid      (word_valid),
    .out_real      (power_real),
    .out_imaginary (power_imaginary),
    .out_valid     (power_valid)
  );

  // Frequency loop, f(b) lands at stage 28 of word 32b + 32
  logic [15:0] frequency_estimate;

  freq_estimator u_freq_estimator (
    .core_clk           (core_clk),
    .rst_n              (unit_rst_n[1]),
    .power_real         (power_real),
    .power_imaginary    (power_imaginary),
    .power_valid        (power_valid),
    .frequency_estimate (frequency_estimate)
  );

  // Stage 2, acc and f_eff of each word
  logic [15:3] start_phase;

  phase_accumulator u_phase_accumulator (
    .core_clk           (core_clk),
    .rst_n              (unit_rst_n[2]),
    .word_valid         (word_valid),
    .frequency_estimate (frequency_estimate),
    .fold_target        (fold_target),
    .fold_m             (fold_m),
    .fold_position      (fold_position),
    .start_phase        (start_phase),
    .frequency          (frequency)
  );

  // Carry acc and f_eff on to the phase estimator and the derotator
  logic [28:0] phase_stage_3;
  logic [28:0] phase_stage_4;
  logic [28:0] phase_stage_9;
  logic [28:0] phase_stage_10;

  pipeline_delay #(
    .WIDTH  (29),
    .STAGES (1)
  ) u_phase_delay_3 (
    .core_clk (core_clk),
    .in_data  ({start_phase, frequency}),
    .out_data (phase_stage_3)
  );

  pipeline_delay #(
    .WIDTH  (29),
    .STAGES (1)
  ) u_phase_delay_4 (
    .core_clk (core_clk),
    .in_data  (phase_stage_3),
    .out_data (phase_stage_4)
  );

  pipeline_delay #(
    .WIDTH  (29),
    .STAGES (5)
  ) u_phase_delay_9 (
    .core_clk (core_clk),
    .in_data  (phase_stage_4),
    .out_data (phase_stage_9)
  );

  pipeline_delay #(
    .WIDTH  (29),
    .STAGES (1)
  ) u_phase_delay_10 (
    .core_clk (core_clk),
    .in_data  (phase_stage_9),
    .out_data (phase_stage_10)
  );

  // Phase loop, theta(q) lands at stage 27 of word 16q + 16
  // Only acc and f_eff mod 16384 reach the index of 4*phi.
  logic [15:0] phase_estimate;

  phase_estimator u_phase_estimator (
    .core_clk        (core_clk),
    .rst_n           (unit_rst_n[3]),
    .early_frequency (phase_stage_3[13:0]),
    .start_phase     (phase_stage_4[26:16]),
    .frequency       (phase_stage_4[13:0]),
    .power_real      (power_real),
    .power_imaginary (power_imaginary),
    .power_valid     (power_valid),
    .phase_estimate  (phase_estimate)
  );

  // Align the symbols to stage 10
  // The derotator loads theta at stage 11, the earliest at which word
  // 16q + 32 finds theta(q) with no gaps in the traffic. Every stage here
  // delays all 224 symbol bits.
  logic [223:0] derotator_symbols;
  logic         derotator_valid;

  pipeline_delay #(
    .WIDTH  (224),
    .STAGES (10)
  ) u_symbol_delay (
    .core_clk (core_clk),
    .in_data  (word_data),
    .out_data (derotator_symbols)
  );

  valid_delay #(
    .STAGES (4)
  ) u_valid_delay (
    .core_clk  (core_clk),
    .rst_n     (unit_rst_n[4]),
    .in_valid  (power_valid),
    .out_valid (derotator_valid)
  );

  // Stage 16, derotated symbols
  derotator u_derotator (
    .core_clk       (core_clk),
    .rst_n          (unit_rst_n[5]),
    .in_symbols     (derotator_symbols),
    .in_valid       (derotator_valid),
    .start_phase    (phase_stage_10[28:16]),
    .increment      (phase_stage_10[15:0]),
    .phase_estimate (phase_estimate),
    .out_data       (derotated_data),
    .out_valid      (derotated_valid)
  );

endmodule
