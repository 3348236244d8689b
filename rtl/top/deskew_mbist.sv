// Deskew MBIST collar
module deskew_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             read,
  input  logic             write,
  input  logic [6:0]       address,
  input  logic             background,
  input  logic [2:0]       select,
  input  logic             clear,
  input  logic [2:0][63:0] read_data,
  output logic             active,
  output logic [2:0]       macro_read,
  output logic [2:0]       macro_write,
  output logic [6:0]       macro_address,
  output logic [63:0]      macro_data,
  output logic [2:0]       fail
);

  logic            background_q;
  logic            clear_q;
  logic [2:0]      compare;
  logic            compare_background;
  logic [2:0]      check;
  logic [2:0][7:0] mismatch;
  logic [2:0]      mismatch_any;

  // Register the command beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      macro_read <= '0;
      macro_write <= '0;
      clear_q <= 1'b0;
    end else begin
      active <= enable;
      macro_read <= {3{enable & read}} & select;
      macro_write <= {3{enable & write}} & select;
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= address;
    background_q <= background;
  end

  assign macro_data = {64{background_q}};

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= '0;
      check <= '0;
    end else begin
      compare <= macro_read;
      check <= compare;
    end
  end

  always_ff @(posedge clk) begin
    compare_background <= background_q;
  end

  // Compare each byte with the background
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      for (int group = 0; group < 8; group++) begin
        mismatch[macro][group] <= |(read_data[macro][8 * group +: 8] ^ {8{compare_background}});
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      mismatch_any[macro] = |mismatch[macro];
    end
  end

  // Keep a sticky flag a macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear_q) begin
      fail <= '0;
    end else begin
      fail <= fail | (check & mismatch_any);
    end
  end

endmodule
