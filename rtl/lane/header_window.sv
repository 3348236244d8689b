// Slicer and header window
module header_window (
  input  logic         clk,
  input  logic [191:0] word_data,
  input  logic         word_valid,
  output logic [159:0] window
);

  logic [15:0] signs [2];

  // Slice each symbol to its two sign bits
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 8; j++) begin
        signs[p][2*j]     = word_data[96*p + 12*j + 11];
        signs[p][2*j + 1] = word_data[96*p + 12*j + 5];
      end
    end
  end

  // Shift the newest word in at the top of each polarization
  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int p = 0; p < 2; p++) begin
        window[80*p +: 80] <= {signs[p], window[80*p + 16 +: 64]};
      end
    end
  end

endmodule
