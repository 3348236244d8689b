// Fourth power of every symbol
module fourth_power (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [223:0]     in_symbols,
  input  logic             in_valid,
  output logic [15:0][6:0] out_real,
  output logic [15:0][5:0] out_imaginary,
  output logic             out_valid
);

  // The product widths are the ranges over all 16,384 symbol values, so the
  // narrow products never wrap. The fourth power stays within c in -64..16
  // and d in -25..24.
  for (genvar symbol = 0; symbol < 16; symbol++) begin : square
    logic signed [6:0] sample_i;
    logic signed [6:0] sample_q;
    logic signed [7:0] sum;
    logic [7:1]        difference_upper;
    logic signed [7:0] difference;
    logic signed [7:0] square_a;
    logic signed [8:0] early_b;
    logic signed [8:0] square_b;
    logic signed [8:0] pair_sum;
    logic [7:1]        pair_difference_upper;
    logic signed [7:0] pair_difference;
    logic [7:0]        delayed_a;
    logic [8:0]        delayed_b;

    assign sample_i = in_symbols[14*symbol+7 +: 7];
    assign sample_q = in_symbols[14*symbol +: 7];

    // Form I + Q and I - Q, whose product is I*I - Q*Q
    // Both have the same lowest bit, so the difference keeps only its upper bits.
    always_ff @(posedge core_clk) begin
      sum <= 8'(sample_i) + 8'(sample_q);
      difference_upper <= 7'((8'(sample_i) - 8'(sample_q)) >> 1);
    end

    assign difference = {difference_upper, sum[0]};

    // Square, a = (I*I - Q*Q) >>> 6
    signed_multiplier #(
      .MULTIPLICAND_WIDTH (8),
      .MULTIPLIER_WIDTH   (8),
      .PRODUCT_WIDTH      (14),
      .FRACTION_BITS      (6)
    ) u_square_real (
      .core_clk     (core_clk),
      .multiplicand (sum),
      .multiplier   (difference),
      .product      (square_a)
    );

    // Square, b = (2*I*Q) >>> 6, a stage early and then held
    signed_multiplier #(
      .MULTIPLICAND_WIDTH (7),
      .MULTIPLIER_WIDTH   (7),
      .PRODUCT_WIDTH      (14),
      .FRACTION_BITS      (5)
    ) u_square_imaginary (
      .core_clk     (core_clk),
      .multiplicand (sample_i),
      .multiplier   (sample_q),
      .product      (early_b)
    );

    always_ff @(posedge core_clk) begin
      square_b <= early_b;
    end

    // Form a + b and a - b, whose product is a*a - b*b
    always_ff @(posedge core_clk) begin
      pair_sum <= 9'(square_a) + square_b;
      pair_difference_upper <= 7'((9'(square_a) - square_b) >> 1);
      delayed_a <= square_a;
      delayed_b <= square_b;
    end

    assign pair_difference = {pair_difference_upper, pair_sum[0]};

    // Square again, c = (a*a - b*b) >>> 8 and d = (2*a*b) >>> 8
    signed_multiplier #(
      .MULTIPLICAND_WIDTH (8),
      .MULTIPLIER_WIDTH   (9),
      .PRODUCT_WIDTH      (15),
      .FRACTION_BITS      (8)
    ) u_power_real (
      .core_clk     (core_clk),
      .multiplicand (pair_difference),
      .multiplier   (pair_sum),
      .product      (out_real[symbol])
    );

    signed_multiplier #(
      .MULTIPLICAND_WIDTH (8),
      .MULTIPLIER_WIDTH   (9),
      .PRODUCT_WIDTH      (13),
      .FRACTION_BITS      (7)
    ) u_power_imaginary (
      .core_clk     (core_clk),
      .multiplicand (delayed_a),
      .multiplier   (delayed_b),
      .product      (out_imaginary[symbol])
    );
  end

  valid_delay #(
    .STAGES (6)
  ) u_valid (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .out_valid (out_valid)
  );

endmodule
