// Frame bank SRAM fault model with a stuck cell
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  bit faulty = 1'b0;
  int stuck_address = 0;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;

  function automatic bit path_has(input string path, input string part);
    for (int index = 0; index + part.len() <= path.len(); index++) begin
      if (path.substr(index, index + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Pick the faulty instance
  // Only the macro that +stuck_lane and +stuck_macro name gets the stuck cell, so that exactly
  // one fail flag may rise. Every other instance behaves as the plain model.
  initial begin
    int lane;
    int macro;
    string path;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_lane=%d", lane) && $value$plusargs("stuck_macro=%d", macro)) begin
      faulty = path_has(path, $sformatf("u_lane%0d", lane)) && path_has(path, $sformatf("g_macro[%0d]", macro));
    end
    if (faulty) begin
      if (!$value$plusargs("stuck_address=%d", stuck_address)) begin
        stuck_address = 0;
      end
      if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
        stuck_bit = 0;
      end
      if (!$value$plusargs("stuck_value=%b", stuck_value)) begin
        stuck_value = 1'b1;
      end
      $display("[%10.3f ns] fault model: %s reads bit %0d of word %0d as %b", $realtime, path, stuck_bit,
               stuck_address, stuck_value);
    end
  end

  // Read the old word on a write, hold the output while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (faulty && addr_in == 8'(stuck_address)) begin
        rd_out[stuck_bit] <= stuck_value;
      end
    end
  end

endmodule
