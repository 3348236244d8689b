// Pipelined popcount of 128 bits
module popcount_128 (
  input  logic         clk,
  input  logic [127:0] bits,
  output logic [7:0]   count
);

  logic [3:0] group_count [16];
  logic [5:0] quad_count [4];

  function automatic logic [3:0] count_eight(input logic [7:0] value);
    logic [1:0] pair [4];
    logic [2:0] half [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, value[2*i]} + {1'b0, value[2*i + 1]};
    end
    half[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
    half[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
    return {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  function automatic logic [5:0] add_groups(input logic [3:0] a, input logic [3:0] b,
                                            input logic [3:0] c, input logic [3:0] d);
    logic [4:0] low;
    logic [4:0] high;
    low  = {1'b0, a} + {1'b0, b};
    high = {1'b0, c} + {1'b0, d};
    return {1'b0, low} + {1'b0, high};
  endfunction

  function automatic logic [7:0] add_quads(input logic [5:0] a, input logic [5:0] b,
                                           input logic [5:0] c, input logic [5:0] d);
    logic [6:0] low;
    logic [6:0] high;
    low  = {1'b0, a} + {1'b0, b};
    high = {1'b0, c} + {1'b0, d};
    return {1'b0, low} + {1'b0, high};
  endfunction

  // Count groups of eight
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_count[g] <= count_eight(bits[8*g +: 8]);
    end
  end

  // Add groups in fours
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quad_count[q] <= add_groups(group_count[4*q], group_count[4*q + 1],
                                  group_count[4*q + 2], group_count[4*q + 3]);
    end
  end

  // Add the four quads
  always_ff @(posedge clk) begin
    count <= add_quads(quad_count[0], quad_count[1], quad_count[2], quad_count[3]);
  end

endmodule
