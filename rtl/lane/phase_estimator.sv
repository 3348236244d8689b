// Phase estimator
module phase_estimator (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [13:0]      early_frequency,
  input  logic [13:3]      start_phase,
  input  logic [13:0]      frequency,
  input  logic [15:0][6:0] power_real,
  input  logic [15:0][5:0] power_imaginary,
  input  logic             power_valid,
  output logic [15:0]      phase_estimate
);

  // Take the table index of four times each phase, p = (4*phi mod 65536) >>> 8
  // Only phi mod 16384 reaches the index, so the phases are 14 bits wide.
  logic [0:0][7:0][7:0] rotation_index;

  symbol_phases #(
    .WIDTH       (14),
    .COPIES      (1),
    .OFFSET_USED (1'b0)
  ) u_phases (
    .core_clk        (core_clk),
    .early_increment (early_frequency),
    .start_phase     (start_phase),
    .increment       (frequency),
    .offset          (14'd0),
    .indices         (rotation_index)
  );

  // Look up cos8(p) and sin8(p) once for both polarizations
  logic [7:0][7:0] rotation_cosine;
  logic [7:0][7:0] rotation_sine;

  for (genvar symbol = 0; symbol < 8; symbol++) begin : table_lookup
    logic signed [7:0] cosine;
    logic signed [7:0] sine;

    sine_table u_table (
      .index  (rotation_index[0][symbol]),
      .sine   (sine),
      .cosine (cosine)
    );

    always_ff @(posedge core_clk) begin
      rotation_cosine[symbol] <= cosine;
      rotation_sine[symbol] <= sine;
    end
  end

  // Turn each fourth power back, rR and rI stay within -64 to 63
  logic [15:0][6:0] scaled_real;
  logic [15:0][6:0] scaled_imaginary;

  for (genvar symbol = 0; symbol < 16; symbol++) begin : rotation
    conjugate_multiplier #(
      .X_WIDTH       (7),
      .Y_WIDTH       (8),
      .OUTPUT_WIDTH  (14),
      .FRACTION_BITS (7)
    ) u_multiplier (
      .core_clk      (core_clk),
      .x_real        (power_real[symbol]),
      .x_imaginary   (7'($signed(power_imaginary[symbol]))),
      .y_real        (rotation_cosine[symbol%8]),
      .y_imaginary   (rotation_sine[symbol%8]),
      .out_real      (scaled_real[symbol]),
      .out_imaginary (scaled_imaginary[symbol])
    );
  end

  // Sum over the word
  logic signed [10:0] word_real;
  logic signed [10:0] word_imaginary;

  word_sum #(
    .WIDTH (7)
  ) u_word_real (
    .core_clk (core_clk),
    .in_terms (scaled_real),
    .out_sum  (word_real)
  );

  word_sum #(
    .WIDTH (7)
  ) u_word_imaginary (
    .core_clk (core_clk),
    .in_terms (scaled_imaginary),
    .out_sum  (word_imaginary)
  );

  logic word_valid;

  valid_delay #(
    .STAGES (4)
  ) u_word_valid (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (power_valid),
    .out_valid (word_valid)
  );

  // Sum over the block of 16 words
  logic [3:0]         word_count;
  logic signed [14:0] block_real;
  logic signed [14:0] block_imaginary;
  logic               block_valid;
  logic               block_end;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_count <= '0;
      block_real <= '0;
      block_imaginary <= '0;
      block_valid <= 1'b0;
      block_end <= 1'b0;
    end else begin
      block_valid <= word_valid;
      if (word_valid) begin
        word_count <= word_count + 4'd1;
        block_end <= (word_count == 4'd15);
        block_real <= (block_end ? 15'sd0 : block_real) + 15'(word_real);
        block_imaginary <= (block_end ? 15'sd0 : block_imaginary) + 15'(word_imaginary);
      end
    end
  end

  // Take the angle of the block sum, keeping angle >>> 2
  logic [13:0] angle;
  logic        angle_valid;

  vector_angle #(
    .INPUT_WIDTH (15),
    .ANGLE_BITS  (14)
  ) u_angle (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_x      (block_real),
    .in_y      (block_imaginary),
    .in_valid  (block_valid & block_end),
    .out_angle (angle),
    .out_valid (angle_valid)
  );

  logic angle_word_valid;

  valid_delay #(
    .STAGES (15)
  ) u_angle_word_valid (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (block_valid),
    .out_valid (angle_word_valid)
  );

  // Hold theta_raw = s16(angle - 32768) >>> 2 until the next valid word
  // The unwrap acts on that word rather than on the last word of the block,
  // so that a gap in the traffic cannot let it overtake the derotator.
  logic [13:0] raw_phase;
  logic        unwrap_pending;

  always_ff @(posedge core_clk) begin
    if (angle_valid) begin
      raw_phase <= {~angle[13], angle[12:0]};
    end
  end

  // Unwrap, theta <= theta + sext14(theta_raw - theta)
  // The sum always equals theta_raw in its low 14 bits, so only the upper two
  // bits take the borrow and the sign of the 14-bit difference.
  logic [1:0]  borrow_and_sign;
  logic [15:0] unwrapped;

  assign borrow_and_sign = 2'(({1'b0, raw_phase} - {1'b0, unwrapped[13:0]}) >> 13);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      unwrap_pending <= 1'b0;
      unwrapped <= '0;
    end else if (angle_valid) begin
      unwrap_pending <= 1'b1;
    end else if (angle_word_valid && unwrap_pending) begin
      unwrap_pending <= 1'b0;
      unwrapped[13:0] <= raw_phase;
      unwrapped[15:14] <= unwrapped[15:14] + {1'b0, borrow_and_sign[1]} - {1'b0, borrow_and_sign[0]};
    end
  end

  assign phase_estimate = unwrapped;

endmodule
