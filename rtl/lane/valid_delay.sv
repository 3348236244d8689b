// Valid delay line
module valid_delay #(
  parameter int STAGES = 1
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic out_valid
);

  logic [STAGES-1:0] stage_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];

endmodule
