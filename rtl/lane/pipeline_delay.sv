// Datapath delay line
module pipeline_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0][WIDTH-1:0] stage_data;

  always_ff @(posedge core_clk) begin
    stage_data[0] <= in_data;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  assign out_data = stage_data[STAGES-1];

endmodule
