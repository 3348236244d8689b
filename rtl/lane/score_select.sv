// Best of four scores
module score_select #(
  parameter int INDEX_WIDTH = 6
) (
  input  logic [31:0]              scores,
  input  logic [4*INDEX_WIDTH-1:0] indices,
  output logic [7:0]               best_score,
  output logic [INDEX_WIDTH-1:0]   best_index
);

  logic [7:0] score [4];
  logic       at_least [4][4];
  logic [3:0] wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      score[i] = scores[8*i +: 8];
    end
  end

  // Compare every pair in parallel
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        at_least[i][j] = score[i] >= score[j];
      end
    end
  end

  // Pick the highest, a tie going to the lower input
  assign wins[0] = at_least[0][1] & at_least[0][2] & at_least[0][3];
  assign wins[1] = ~at_least[0][1] & at_least[1][2] & at_least[1][3];
  assign wins[2] = ~at_least[0][2] & ~at_least[1][2] & at_least[2][3];
  assign wins[3] = ~at_least[0][3] & ~at_least[1][3] & ~at_least[2][3];

  always_comb begin
    best_score = '0;
    best_index = '0;
    for (int i = 0; i < 4; i++) begin
      best_score = best_score | ({8{wins[i]}} & score[i]);
      best_index = best_index | ({INDEX_WIDTH{wins[i]}} & indices[INDEX_WIDTH*i +: INDEX_WIDTH]);
    end
  end

endmodule
