// Symbol rounding and saturation
module symbol_round (
  input  logic signed [7:0] product,
  output logic signed [5:0] rounded
);

  logic signed [6:0] nearest;

  // Round half up from q = x >>> 7, since (x + 128) >>> 8 = (q + 1) >>> 1 = (q >>> 1) + q[0]
  assign nearest = 7'($signed(product[7:1])) + 7'(product[0]);

  // Saturate to -31 to +31
  always_comb begin
    if (nearest > 7'sd31) begin
      rounded = 6'sd31;
    end else if (nearest < -7'sd31) begin
      rounded = -6'sd31;
    end else begin
      rounded = nearest[5:0];
    end
  end

endmodule
