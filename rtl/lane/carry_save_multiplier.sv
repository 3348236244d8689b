// Signed carry-save multiplier stage
module carry_save_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 7,
  parameter int MULTIPLIER_WIDTH = 8,
  parameter int PRODUCT_WIDTH = 15,
  parameter int DROPPED_BITS = 0
) (
  input  logic                          core_clk,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [PRODUCT_WIDTH-1:0]      sum,
  output logic [PRODUCT_WIDTH-1:0]      carry
);

  localparam int COLUMNS = MULTIPLICAND_WIDTH;
  localparam int ROWS = MULTIPLIER_WIDTH;

  // Find the columns in which the tree can set a bit
  // Row r spans columns r to r + COLUMNS - 1, widened by its constant bits. A
  // sum row spans its three rows, and a carry row needs two of them, so it
  // runs from one column above the middle start to one above the middle end.
  function automatic int lowest_of(int first, int second, int third);
    int lowest;
    lowest = (first < second) ? first : second;
    return (lowest < third) ? lowest : third;
  endfunction

  function automatic int highest_of(int first, int second, int third);
    int highest;
    highest = (first > second) ? first : second;
    return (highest > third) ? highest : third;
  endfunction

  function automatic int middle_of(int first, int second, int third);
    return first + second + third - lowest_of(first, second, third) - highest_of(first, second, third);
  endfunction

  // Return the first or last column of the final sum or carry row
  function automatic int tree_column(bit carry_row, bit last);
    int first [ROWS];
    int final_column [ROWS];
    int next_first [ROWS];
    int next_last [ROWS];
    int count;
    int next_count;
    for (int row = 0; row < ROWS; row++) begin
      first[row] = row;
      final_column[row] = row + COLUMNS - 1;
    end
    if (COLUMNS < ROWS) begin
      first[ROWS-1] = COLUMNS - 1;
      final_column[0] = ROWS - 1;
    end else begin
      final_column[0] = COLUMNS;
    end
    count = ROWS;
    while (count > 2) begin
      next_count = 0;
      for (int group = 0; group < count / 3; group++) begin
        next_first[next_count] = lowest_of(first[3*group], first[3*group+1], first[3*group+2]);
        next_last[next_count] = highest_of(final_column[3*group], final_column[3*group+1], final_column[3*group+2]);
        next_first[next_count+1] = middle_of(first[3*group], first[3*group+1], first[3*group+2]) + 1;
        next_last[next_count+1] = middle_of(final_column[3*group], final_column[3*group+1], final_column[3*group+2]) + 1;
        next_count += 2;
      end
      for (int row = 3 * (count / 3); row < count; row++) begin
        next_first[next_count] = first[row];
        next_last[next_count] = final_column[row];
        next_count += 1;
      end
      for (int row = 0; row < next_count; row++) begin
        first[row] = next_first[row];
        final_column[row] = next_last[row];
      end
      count = next_count;
    end
    if (last && carry_row) begin
      return (final_column[1] < PRODUCT_WIDTH - 1) ? final_column[1] : PRODUCT_WIDTH - 1;
    end else if (last) begin
      return (final_column[0] < PRODUCT_WIDTH - 1) ? final_column[0] : PRODUCT_WIDTH - 1;
    end else if (carry_row) begin
      return first[1];
    end
    return first[0];
  endfunction

  localparam int SUM_TOP = tree_column(1'b0, 1'b1);
  localparam int CARRY_BOTTOM = tree_column(1'b1, 1'b0);
  localparam int CARRY_TOP = tree_column(1'b1, 1'b1);
  localparam int SUM_BOTTOM = (DROPPED_BITS < CARRY_BOTTOM) ? DROPPED_BITS : CARRY_BOTTOM;

  // Keep the multiplicand no wider than the multiplier. The low constant bit
  // then finds an empty column in the last row and the tree needs no extra row.

  // Baugh-Wooley constant 2^(ROWS-1) + 2^(COLUMNS-1) - 2^(COLUMNS+ROWS-1)
  // Leave out the top term. It is 0 when the product is narrower than
  // COLUMNS + ROWS and its top bit otherwise, where a single product flips
  // that bit after the add and a sum or difference of two products drops it.
  localparam longint FULL_CORRECTION = (longint'(1) << (ROWS - 1)) + (longint'(1) << (COLUMNS - 1));
  localparam logic [PRODUCT_WIDTH-1:0] CORRECTION = PRODUCT_WIDTH'(FULL_CORRECTION);
  localparam logic [PRODUCT_WIDTH-1:0] LOW_COLUMNS = PRODUCT_WIDTH'((longint'(1) << COLUMNS) - 1);

  logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows;

  // Form the partial products with inverted sign terms
  for (genvar row = 0; row < ROWS; row++) begin : partial
    logic [COLUMNS-1:0] terms;
    logic [PRODUCT_WIDTH-1:0] shifted;

    if (row < ROWS - 1) begin : ordinary
      assign terms = {~(multiplicand[COLUMNS-1] & multiplier[row]),
                      multiplicand[COLUMNS-2:0] & {(COLUMNS-1){multiplier[row]}}};
    end else begin : sign
      assign terms = {multiplicand[COLUMNS-1] & multiplier[row],
                      ~(multiplicand[COLUMNS-2:0] & {(COLUMNS-1){multiplier[row]}})};
    end

    assign shifted = PRODUCT_WIDTH'(terms) << row;

    // Fold the constant into columns that the row leaves empty
    if (row == 0) begin : upper_correction
      assign rows[row] = shifted | (CORRECTION & ~LOW_COLUMNS);
    end else if (row == ROWS - 1) begin : lower_correction
      assign rows[row] = shifted | (CORRECTION & LOW_COLUMNS);
    end else begin : plain
      assign rows[row] = shifted;
    end
  end

  // Compress the rows to two
  logic [PRODUCT_WIDTH-1:0] tree_sum;
  logic [PRODUCT_WIDTH-1:0] tree_carry;

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // Register only the bits that can change and that the sum needs
  // Below CARRY_BOTTOM nothing carries, so dropped sum bits there are not
  // stored at all.
  logic [SUM_TOP:SUM_BOTTOM]     saved_sum;
  logic [CARRY_TOP:CARRY_BOTTOM] saved_carry;

  always_ff @(posedge core_clk) begin
    saved_sum <= (SUM_TOP-SUM_BOTTOM+1)'(tree_sum >> SUM_BOTTOM);
    saved_carry <= (CARRY_TOP-CARRY_BOTTOM+1)'(tree_carry >> CARRY_BOTTOM);
  end

  assign sum = PRODUCT_WIDTH'(saved_sum) << SUM_BOTTOM;
  assign carry = PRODUCT_WIDTH'(saved_carry) << CARRY_BOTTOM;

endmodule
