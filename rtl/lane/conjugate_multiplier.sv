// Product with a conjugate
module conjugate_multiplier #(
  parameter int X_WIDTH = 7,
  parameter int Y_WIDTH = 8,
  parameter int OUTPUT_WIDTH = 15,
  parameter int FRACTION_BITS = 0
) (
  input  logic                           core_clk,
  input  logic [X_WIDTH-1:0]             x_real,
  input  logic [X_WIDTH-1:0]             x_imaginary,
  input  logic [Y_WIDTH-1:0]             y_real,
  input  logic [Y_WIDTH-1:0]             y_imaginary,
  output logic signed [OUTPUT_WIDTH-FRACTION_BITS-1:0] out_real,
  output logic signed [OUTPUT_WIDTH-FRACTION_BITS-1:0] out_imaginary
);

  // Products in the order xr*yr, xi*yi, xi*yr, xr*yi
  logic [3:0][X_WIDTH-1:0]      multiplicands;
  logic [3:0][Y_WIDTH-1:0]      multipliers;
  logic [3:0][OUTPUT_WIDTH-1:0] saved_sum;
  logic [3:0][OUTPUT_WIDTH-1:0] saved_carry;

  assign multiplicands = {x_real, x_imaginary, x_imaginary, x_real};
  assign multipliers = {y_imaginary, y_real, y_imaginary, y_real};

  // Compress the four products
  // The top bits that the carry-save stages leave out cancel in the sum and
  // in the difference, so the merged rows need no correction for them.
  for (genvar term = 0; term < 4; term++) begin : product
    carry_save_multiplier #(
      .MULTIPLICAND_WIDTH (X_WIDTH),
      .MULTIPLIER_WIDTH   (Y_WIDTH),
      .PRODUCT_WIDTH      (OUTPUT_WIDTH)
    ) u_partial (
      .core_clk     (core_clk),
      .multiplicand (multiplicands[term]),
      .multiplier   (multipliers[term]),
      .sum          (saved_sum[term]),
      .carry        (saved_carry[term])
    );
  end

  // Merge the real pair
  logic [OUTPUT_WIDTH-1:0] real_sum;
  logic [OUTPUT_WIDTH-1:0] real_carry;

  carry_save_tree #(
    .ROWS  (4),
    .WIDTH (OUTPUT_WIDTH)
  ) u_real_tree (
    .rows  ({saved_carry[1], saved_sum[1], saved_carry[0], saved_sum[0]}),
    .sum   (real_sum),
    .carry (real_carry)
  );

  // Merge the imaginary pair, negating the second product
  // The negation needs +2. The tree leaves bit 0 of every carry row at 0, so
  // one 1 goes into the stored carry row and the other into the merged one.
  logic [OUTPUT_WIDTH-1:0] imaginary_sum;
  logic [OUTPUT_WIDTH-1:0] imaginary_carry;

  carry_save_tree #(
    .ROWS  (4),
    .WIDTH (OUTPUT_WIDTH)
  ) u_imaginary_tree (
    .rows  ({~saved_carry[3], ~saved_sum[3], saved_carry[2] | OUTPUT_WIDTH'(1), saved_sum[2]}),
    .sum   (imaginary_sum),
    .carry (imaginary_carry)
  );

  // Add the merged rows and drop the fraction
  always_ff @(posedge core_clk) begin
    out_real <= (OUTPUT_WIDTH-FRACTION_BITS)'((real_sum + real_carry) >> FRACTION_BITS);
    out_imaginary <= (OUTPUT_WIDTH-FRACTION_BITS)'((imaginary_sum + (imaginary_carry | OUTPUT_WIDTH'(1)))
                                                  >> FRACTION_BITS);
  end

endmodule
