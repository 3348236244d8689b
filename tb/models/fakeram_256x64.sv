// Frame bank SRAM model

// Read bits that a bench may hold stuck, none unless it sets them
package fakeram_256x64_faults;

  bit active = 1'b0;
  int placed = 0;
  logic [63:0] stuck_mask [24] = '{default: '0};
  logic [63:0] stuck_value [24] = '{default: '0};

  // Number macro b of lane i as 6i + b, from the instance path, or -1 elsewhere
  function automatic int place_of(input string path);
    int lane;
    int macro;
    lane = -1;
    macro = -1;
    for (int index = 0; index + 6 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "u_lane" && path[index+6] >= "0" && path[index+6] <= "3") begin
        lane = path[index+6] - "0";
      end
      if (index + 8 < path.len() && path.substr(index, index + 7) == "g_macro[" && path[index+8] >= "0" &&
          path[index+8] <= "5") begin
        macro = path[index+8] - "0";
      end
    end
    if (lane < 0 || macro < 0) begin
      return -1;
    end
    placed++;
    return 6 * lane + macro;
  endfunction

  function automatic logic [63:0] read(input int place, input logic [63:0] word);
    if (!active || place < 0) begin
      return word;
    end
    return (word & ~stuck_mask[place]) | (stuck_value[place] & stuck_mask[place]);
  endfunction

endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];
  int place = -1;

  initial begin
    place = fakeram_256x64_faults::place_of($sformatf("%m"));
  end

  // Read the old word on a write, hold the output while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= fakeram_256x64_faults::read(place, memory[addr_in]);
    end
  end

endmodule
