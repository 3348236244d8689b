// Deskew alignment control
module deskew_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] marked,
  input  logic [3:0] marker_held,
  input  logic [3:0] nonempty,
  input  logic [3:0] behind,
  input  logic [3:0] overflow,
  input  logic [3:0] read_marker,
  input  logic [3:0] test,
  input  logic       realign,
  output logic       read,
  output logic       restart,
  output logic       aligned,
  output logic [3:0] skew_error,
  output logic       word_valid,
  output logic       word_frame
);

  logic       read_valid;
  logic [3:0] late;

  // Read all four lanes together once aligned
  assign read = aligned & (&nonempty);

  // Begin the read two cycles after the last marker is written, and stop it
  // as a collar takes its macros. A lane whose marker came S cycles earlier
  // then holds S + 2 words, so S = 126 fits the 128 entries and S = 127 writes
  // into a full buffer first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      restart <= 1'b1;
      read_valid <= 1'b0;
    end else begin
      aligned <= ~(|overflow) & ~(|test) & (restart ? (&marker_held) : (aligned | (&marked)));
      restart <= (|overflow) | realign | (|test);
      read_valid <= read;
    end
  end

  // Blame an overflow before the read on the lanes whose marker is missing or
  // one cycle old, since they keep the read from starting. Once reading, blame
  // the lane that was written while full.
  assign late = {4{|overflow}} & behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_error <= '0;
    end else if (restart) begin
      skew_error <= '0;
    end else if (aligned || !(|late)) begin
      skew_error <= overflow;
    end else begin
      skew_error <= late;
    end
  end

  // Mark the words that are a frame marker on every lane
  assign word_valid = read_valid;
  assign word_frame = read_valid & (&read_marker);

endmodule
