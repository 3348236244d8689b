// Derotator
module derotator (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [223:0] in_symbols,
  input  logic         in_valid,
  input  logic [15:3]  start_phase,
  input  logic [15:0]  increment,
  input  logic [15:0]  phase_estimate,
  output logic [191:0] out_data,
  output logic         out_valid
);

  // Carry the symbols and the valid to the multipliers
  logic [223:0] phase_symbols;
  logic [223:0] table_symbols;
  logic [223:0] product_symbols;
  logic [5:0]   valid;

  always_ff @(posedge core_clk) begin
    phase_symbols <= in_symbols;
    table_symbols <= phase_symbols;
    product_symbols <= table_symbols;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  // Load theta at the first word of each block of 16
  logic [3:0]  word_count;
  logic        block_start;
  logic [15:0] active_phase;
  logic [15:0] word_phase;

  assign word_phase = block_start ? phase_estimate : active_phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_count <= '0;
      block_start <= 1'b1;
      active_phase <= '0;
    end else if (valid[0]) begin
      word_count <= word_count + 4'd1;
      block_start <= (word_count == 4'd15);
      active_phase <= word_phase;
    end
  end

  // Register each multiplier's own copy of p = (phi_j + theta) >>> 8
  logic [15:3]          phase_start;
  logic [15:0]          phase_increment;
  logic [1:0][7:0][7:0] turn_index;

  always_ff @(posedge core_clk) begin
    phase_start <= start_phase;
    phase_increment <= increment;
  end

  symbol_phases #(
    .WIDTH       (16),
    .COPIES      (2),
    .OFFSET_USED (1'b1)
  ) u_phases (
    .core_clk        (core_clk),
    .early_increment (increment),
    .start_phase     (phase_start),
    .increment       (phase_increment),
    .offset          (word_phase),
    .indices         (turn_index)
  );

  for (genvar symbol = 0; symbol < 16; symbol++) begin : rotation
    logic signed [7:0] cosine;
    logic signed [7:0] sine;
    logic [7:0]        turn_cosine;
    logic [7:0]        turn_sine;
    logic signed [7:0] product_i;
    logic signed [7:0] product_q;
    logic signed [5:0] out_i;
    logic signed [5:0] out_q;

    // Look up cos8(p) and sin8(p)
    sine_table u_table (
      .index  (turn_index[symbol/8][symbol%8]),
      .sine   (sine),
      .cosine (cosine)
    );

    always_ff @(posedge core_clk) begin
      turn_cosine <= cosine;
      turn_sine <= sine;
    end

    // Multiply, (I*cos + Q*sin) >>> 7 and (Q*cos - I*sin) >>> 7
    conjugate_multiplier #(
      .X_WIDTH       (7),
      .Y_WIDTH       (8),
      .OUTPUT_WIDTH  (15),
      .FRACTION_BITS (7)
    ) u_multiplier (
      .core_clk      (core_clk),
      .x_real        (product_symbols[14*symbol+7 +: 7]),
      .x_imaginary   (product_symbols[14*symbol +: 7]),
      .y_real        (turn_cosine),
      .y_imaginary   (turn_sine),
      .out_real      (product_i),
      .out_imaginary (product_q)
    );

    // Round and saturate
    symbol_round u_round_i (
      .product (product_i),
      .rounded (out_i)
    );

    symbol_round u_round_q (
      .product (product_q),
      .rounded (out_q)
    );

    always_ff @(posedge core_clk) begin
      out_data[12*symbol +: 12] <= {out_i, out_q};
    end
  end

  assign out_valid = valid[5];

endmodule
