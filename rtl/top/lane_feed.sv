// Lane input feed
module lane_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [895:0] lane_data,
  input  logic [3:0]   lane_valid,
  output logic [895:0] feed_data,
  output logic [3:0]   feed_valid
);

  logic [223:0] east_data_1;
  logic [223:0] east_data_3;
  logic         east_valid_1;
  logic         east_valid_3;

  // Register the east lanes, whose wires cross a west lane
  always_ff @(posedge clk) begin
    east_data_1 <= lane_data[224 +: 224];
    east_data_3 <= lane_data[672 +: 224];
  end

  // Drop words until the lanes leave reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid_1 <= 1'b0;
      east_valid_3 <= 1'b0;
    end else begin
      east_valid_1 <= lane_valid[1];
      east_valid_3 <= lane_valid[3];
    end
  end

  // Pass the west lanes straight through
  assign feed_data = {east_data_3, lane_data[448 +: 224], east_data_1, lane_data[0 +: 224]};
  assign feed_valid = {east_valid_3, lane_valid[2], east_valid_1, lane_valid[0]};

endmodule
