// Pipelined signed multiplier
module signed_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 8,
  parameter int MULTIPLIER_WIDTH = 8,
  parameter int PRODUCT_WIDTH = 16,
  parameter int FRACTION_BITS = 0
) (
  input  logic                                        core_clk,
  input  logic [MULTIPLICAND_WIDTH-1:0]               multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                 multiplier,
  output logic signed [PRODUCT_WIDTH-FRACTION_BITS-1:0] product
);

  // Flip the top bit that the carry-save stage leaves out
  localparam logic [PRODUCT_WIDTH-1:0] TOP_BIT =
    (PRODUCT_WIDTH == MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH) ? (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1)) : '0;

  logic [PRODUCT_WIDTH-1:0] sum;
  logic [PRODUCT_WIDTH-1:0] carry;

  // Compress the partial products
  carry_save_multiplier #(
    .MULTIPLICAND_WIDTH (MULTIPLICAND_WIDTH),
    .MULTIPLIER_WIDTH   (MULTIPLIER_WIDTH),
    .PRODUCT_WIDTH      (PRODUCT_WIDTH),
    .DROPPED_BITS       (FRACTION_BITS)
  ) u_partial (
    .core_clk     (core_clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .sum          (sum),
    .carry        (carry)
  );

  // Add the two rows and drop the fraction, product >>> FRACTION_BITS
  always_ff @(posedge core_clk) begin
    product <= (PRODUCT_WIDTH-FRACTION_BITS)'(((sum + carry) ^ TOP_BIT) >> FRACTION_BITS);
  end

endmodule
