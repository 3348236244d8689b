// Deskew register file model

// Read bits that a bench may hold stuck, none unless it sets them
package fakeregfile_128x64_faults;

  bit active = 1'b0;
  int placed = 0;
  logic [63:0] stuck_mask [12] = '{default: '0};
  logic [63:0] stuck_value [12] = '{default: '0};

  // Number deskew macro b of lane i as 3i + b, from the instance path, or -1 elsewhere
  function automatic int place_of(input string path);
    int lane;
    int macro;
    lane = -1;
    macro = -1;
    for (int index = 0; index + 8 < path.len(); index++) begin
      if (path.substr(index, index + 7) == "u_deskew" && path[index+8] >= "0" && path[index+8] <= "3") begin
        lane = path[index+8] - "0";
      end
      if (path.substr(index, index + 7) == "g_macro[" && path[index+8] >= "0" && path[index+8] <= "2") begin
        macro = path[index+8] - "0";
      end
    end
    if (lane < 0 || macro < 0) begin
      return -1;
    end
    placed++;
    return 3 * lane + macro;
  endfunction

  function automatic logic [63:0] read(input int place, input logic [63:0] word);
    if (!active || place < 0) begin
      return word;
    end
    return (word & ~stuck_mask[place]) | (stuck_value[place] & stuck_mask[place]);
  endfunction

endpackage

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];
  int place = -1;

  initial begin
    place = fakeregfile_128x64_faults::place_of($sformatf("%m"));
  end

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word when both ports meet, hold the output while idle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= fakeregfile_128x64_faults::read(place, memory[raddr_in]);
    end
  end

endmodule
