// Carry-save adder tree
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFTOVER = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFTOVER;

  if (ROWS == 2) begin : pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Compress each group of three rows into two
    for (genvar group = 0; group < GROUPS; group++) begin : full_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = rows[3*group];
      assign second = rows[3*group+1];
      assign third = rows[3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                        | (first[WIDTH-2:0] & third[WIDTH-2:0])
                        | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign next_rows[2*group] = first ^ second ^ third;
      assign next_rows[2*group+1] = {majority, 1'b0};
    end

    // Pass the leftover rows to the next level
    for (genvar row = 0; row < LEFTOVER; row++) begin : pass
      assign next_rows[2*GROUPS+row] = rows[3*GROUPS+row];
    end

    carry_save_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
