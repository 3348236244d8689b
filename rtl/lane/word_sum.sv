// Sum of the 16 symbols of a word
module word_sum #(
  parameter int WIDTH = 14
) (
  input  logic                    core_clk,
  input  logic [15:0][WIDTH-1:0]  in_terms,
  output logic signed [WIDTH+3:0] out_sum
);

  localparam int QUARTER_WIDTH = WIDTH + 2;
  localparam int SUM_WIDTH = WIDTH + 4;

  // Add groups of four, a carry-save level and one adder
  logic [3:0][QUARTER_WIDTH-1:0] quarter_sums;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : quarter_adder
    logic [3:0][QUARTER_WIDTH-1:0] terms;
    logic [QUARTER_WIDTH-1:0]      sum;
    logic [QUARTER_WIDTH-1:0]      carry;

    for (genvar term = 0; term < 4; term++) begin : extend
      assign terms[term] = QUARTER_WIDTH'($signed(in_terms[4*quarter+term]));
    end

    carry_save_tree #(
      .ROWS  (4),
      .WIDTH (QUARTER_WIDTH)
    ) u_tree (
      .rows  (terms),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge core_clk) begin
      quarter_sums[quarter] <= sum + carry;
    end
  end

  // Add the four quarters the same way
  logic [3:0][SUM_WIDTH-1:0] wide_quarters;
  logic [SUM_WIDTH-1:0]      sum;
  logic [SUM_WIDTH-1:0]      carry;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : extend
    assign wide_quarters[quarter] = SUM_WIDTH'($signed(quarter_sums[quarter]));
  end

  carry_save_tree #(
    .ROWS  (4),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .rows  (wide_quarters),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge core_clk) begin
    out_sum <= sum + carry;
  end

endmodule
