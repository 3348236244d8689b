// Test clock mux
module cpr_clock_mux (
  input  logic clk_mission,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Select is static in every mode, so a plain mux serves
  assign clk_out = select_test ? clk_test : clk_mission;

endmodule
