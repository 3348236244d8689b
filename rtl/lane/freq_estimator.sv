// Frequency estimator
module freq_estimator (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [15:0][6:0] power_real,
  input  logic [15:0][5:0] power_imaginary,
  input  logic             power_valid,
  output logic [15:0]      frequency_estimate
);

  // Register a local copy of the fourth powers
  // Each part feeds four products here, so the copy keeps that fan-out off
  // the phase estimator's path. The estimate has cycles to spare.
  logic [15:0][6:0] local_real;
  logic [15:0][5:0] local_imaginary;
  logic             local_valid;

  always_ff @(posedge core_clk) begin
    local_real <= power_real;
    local_imaginary <= power_imaginary;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= power_valid;
    end
  end

  // Keep symbol 7 of each polarization for symbol 0 of the next word
  logic [1:0][6:0] previous_real;
  logic [1:0][5:0] previous_imaginary;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      previous_real <= '0;
      previous_imaginary <= '0;
    end else if (local_valid) begin
      previous_real <= {local_real[15], local_real[7]};
      previous_imaginary <= {local_imaginary[15], local_imaginary[7]};
    end
  end

  // Multiply each fourth power by the conjugate of the one before
  logic [15:0][13:0] product_real;
  logic [15:0][13:0] product_imaginary;

  for (genvar symbol = 0; symbol < 16; symbol++) begin : differential
    logic [6:0] earlier_real;
    logic [5:0] earlier_imaginary;

    if (symbol % 8 == 0) begin : first
      assign earlier_real = previous_real[symbol/8];
      assign earlier_imaginary = previous_imaginary[symbol/8];
    end else begin : later
      assign earlier_real = local_real[symbol-1];
      assign earlier_imaginary = local_imaginary[symbol-1];
    end

    conjugate_multiplier #(
      .X_WIDTH      (7),
      .Y_WIDTH      (7),
      .OUTPUT_WIDTH (14)
    ) u_multiplier (
      .core_clk      (core_clk),
      .x_real        (local_real[symbol]),
      .x_imaginary   (7'($signed(local_imaginary[symbol]))),
      .y_real        (earlier_real),
      .y_imaginary   (7'($signed(earlier_imaginary))),
      .out_real      (product_real[symbol]),
      .out_imaginary (product_imaginary[symbol])
    );
  end

  // Sum over the word
  logic signed [17:0] word_real;
  logic signed [17:0] word_imaginary;

  word_sum #(
    .WIDTH (14)
  ) u_word_real (
    .core_clk (core_clk),
    .in_terms (product_real),
    .out_sum  (word_real)
  );

  word_sum #(
    .WIDTH (14)
  ) u_word_imaginary (
    .core_clk (core_clk),
    .in_terms (product_imaginary),
    .out_sum  (word_imaginary)
  );

  logic word_valid;

  valid_delay #(
    .STAGES (4)
  ) u_word_valid (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (local_valid),
    .out_valid (word_valid)
  );

  // Sum over the block of 32 words
  logic [4:0]         word_count;
  logic signed [22:0] block_real;
  logic signed [22:0] block_imaginary;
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
        word_count <= word_count + 5'd1;
        block_end <= (word_count == 5'd31);
        block_real <= (block_end ? 23'sd0 : block_real) + 23'(word_real);
        block_imaginary <= (block_end ? 23'sd0 : block_imaginary) + 23'(word_imaginary);
      end
    end
  end

  // Take the angle of the block sum, v = F >>> 8, keeping angle >>> 2
  logic [13:0] angle;
  logic        angle_valid;

  vector_angle #(
    .INPUT_WIDTH (15),
    .ANGLE_BITS  (14)
  ) u_angle (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_x      (block_real[22:8]),
    .in_y      (block_imaginary[22:8]),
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

  // Filter the loop, f(b) = f(b-1) + ((f_raw - f(b-1)) >>> 2)
  // Form the step on the last word of the block and apply it on the next
  // valid word. The estimate then changes in word time, so a gap in the
  // traffic cannot let it overtake the word that the accumulator loads it on.
  logic signed [13:0] raw_estimate;
  logic signed [13:0] filter_step;
  logic               step_pending;
  logic signed [15:0] filtered;

  assign raw_estimate = angle;

  always_ff @(posedge core_clk) begin
    if (angle_valid) begin
      filter_step <= 14'((16'(raw_estimate) - filtered) >>> 2);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
      filtered <= '0;
    end else if (angle_valid) begin
      step_pending <= 1'b1;
    end else if (angle_word_valid && step_pending) begin
      step_pending <= 1'b0;
      filtered <= filtered + 16'(filter_step);
    end
  end

  assign frequency_estimate = filtered;

endmodule
