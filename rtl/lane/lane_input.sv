// Lane input register
module lane_input (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [223:0] in_data,
  input  logic         in_valid,
  output logic [223:0] word_data,
  output logic         word_valid
);

  logic valid_sample;
  logic run_sample;

  // Sample the pins with no logic in front
  always_ff @(posedge core_clk) begin
    word_data <= in_data;
    valid_sample <= in_valid;
    run_sample <= rst_n;
  end

  // Drop words that arrive during reset
  assign word_valid = valid_sample & run_sample;

endmodule
