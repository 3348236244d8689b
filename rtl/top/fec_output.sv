// FEC output stages
module fec_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [767:0] word_data,
  input  logic         word_valid,
  input  logic         word_frame,
  output logic [767:0] fec_data,
  output logic         fec_valid,
  output logic         fec_frame
);

  logic [767:0] middle_data;
  logic         middle_valid;
  logic         middle_frame;

  // Register the words twice, the second time beside the east edge
  always_ff @(posedge clk) begin
    middle_data <= word_data;
    fec_data <= middle_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_frame <= 1'b0;
      fec_valid <= 1'b0;
      fec_frame <= 1'b0;
    end else begin
      middle_valid <= word_valid;
      middle_frame <= word_frame;
      fec_valid <= middle_valid;
      fec_frame <= middle_frame;
    end
  end

endmodule
