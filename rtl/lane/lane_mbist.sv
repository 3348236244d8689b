// Frame buffer MBIST collar
module lane_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_enable,
  input  logic         mbist_read,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_background,
  input  logic [5:0]   mbist_select,
  input  logic         mbist_clear,
  output logic [5:0]   mbist_fail,
  output logic         mission_hold,
  input  logic [5:0]   request_enable,
  input  logic [5:0]   request_write,
  input  logic [7:0]   request_address,
  input  logic [191:0] request_data,
  output logic [5:0]   macro_enable,
  output logic [5:0]   macro_write,
  output logic [7:0]   macro_address,
  output logic [191:0] macro_data,
  input  logic [383:0] macro_read_data
);

  logic       edge_read;
  logic       edge_write;
  logic [7:0] edge_address;
  logic       edge_background;
  logic [5:0] edge_select;
  logic       edge_clear;
  logic       test_enable;
  logic       test_read;
  logic       test_write;
  logic [7:0] test_address;
  logic       test_background;
  logic [5:0] test_select;
  logic       test_clear;
  logic [5:0] compare_select;
  logic       compare_background;
  logic       compare_clear;
  logic [5:0] mismatch;
  logic       mismatch_clear;
  logic [5:0] fail;

  // Register the command at the lane edge
  // The edge stage has no reset, so that every command pin meets a flop
  // with no logic in front. The stage beside the macros is reset.
  logic edge_enable;

  always_ff @(posedge clk) begin
    edge_enable <= mbist_enable;
    edge_read <= mbist_read;
    edge_write <= mbist_write;
    edge_clear <= mbist_clear;
    edge_address <= mbist_address;
    edge_background <= mbist_background;
    edge_select <= mbist_select;
  end

  // Register it again beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mission_hold <= 1'b0;
      test_enable <= 1'b0;
      test_read <= 1'b0;
      test_write <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      mission_hold <= edge_enable;
      test_enable <= edge_enable;
      test_read <= edge_read;
      test_write <= edge_write;
      test_clear <= edge_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_address <= edge_address;
    test_background <= edge_background;
    test_select <= edge_select;
  end

  // Hand the macros to the test while it is enabled
  always_comb begin
    if (test_enable) begin
      macro_enable = test_select & {6{test_read | test_write}};
      macro_write = test_select & {6{test_write}};
      macro_address = test_address;
      macro_data = {192{test_background}};
    end else begin
      macro_enable = request_enable;
      macro_write = request_write;
      macro_address = request_address;
      macro_data = request_data;
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_select <= '0;
      compare_clear <= 1'b0;
    end else begin
      compare_select <= test_select & {6{test_enable & test_read}};
      compare_clear <= test_clear;
    end
  end

  always_ff @(posedge clk) begin
    compare_background <= test_background;
  end

  // Compare read data with the background
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
      mismatch_clear <= 1'b0;
    end else begin
      for (int b = 0; b < 6; b++) begin
        mismatch[b] <= compare_select[b] && macro_read_data[64*b +: 64] != {64{compare_background}};
      end
      mismatch_clear <= compare_clear;
    end
  end

  // Keep a sticky flag a macro, a clear erasing only earlier results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (mismatch_clear) begin
      fail <= mismatch;
    end else begin
      fail <= fail | mismatch;
    end
  end

  // Drive the port from its own register at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= fail;
    end
  end

endmodule
