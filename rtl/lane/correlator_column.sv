// Correlator column
module correlator_column (
  input  logic         clk,
  input  logic [3:0]   hypothesis,
  input  logic [159:0] window,
  output logic [63:0]  scores
);

  // Header points, symbol n in bits 2n +: 2
  localparam logic [63:0] HEADER_X = 64'h61e44c4313c12036;
  localparam logic [63:0] HEADER_Y = 64'h3d9c2ee15afbd024;

  logic [127:0] expected;
  logic [127:0] expected_q;

  // Turn each header point by k + m n and slice it
  always_comb begin
    logic [1:0] point;
    logic [1:0] step;
    for (int n = 0; n < 32; n++) begin
      step = hypothesis[3:2] * 2'(n);
      point = HEADER_X[2*n +: 2] + hypothesis[1:0] + step;
      expected[2*n]          = point[1] ^ point[0];
      expected[2*n + 1]      = point[1];
      point = HEADER_Y[2*n +: 2] + hypothesis[1:0] + step;
      expected[64 + 2*n]     = point[1] ^ point[0];
      expected[64 + 2*n + 1] = point[1];
    end
  end

  // Register the expected bits rather than h
  // Decoding h and fanning each bit out to eight offsets took half the cycle
  // in front of the first popcount stage.
  always_ff @(posedge clk) begin
    expected_q <= expected;
  end

  // Score every offset
  for (genvar o = 0; o < 8; o++) begin : g_offset
    logic [127:0] agreement;

    always_comb begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 64; b++) begin
          agreement[64*p + b] = ~(window[80*p + 2*o + b] ^ expected_q[64*p + b]);
        end
      end
    end

    popcount_128 u_count (
      .clk   (clk),
      .bits  (agreement),
      .count (scores[8*o +: 8])
    );
  end

endmodule
