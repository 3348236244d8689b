// Symbol phase indices
module symbol_phases #(
  parameter int WIDTH = 16,
  parameter int COPIES = 1,
  parameter bit OFFSET_USED = 1'b1
) (
  input  logic                        core_clk,
  input  logic [WIDTH-1:0]            early_increment,
  input  logic [WIDTH-1:3]            start_phase,
  input  logic [WIDTH-1:0]            increment,
  input  logic [WIDTH-1:0]            offset,
  output logic [COPIES-1:0][7:0][7:0] indices
);

  // Keep only multiple bits that reach the index
  // acc is a multiple of 8, so with no offset the three low bits of each sum
  // carry nothing, and 6f = 2 * 3f needs bit 2 of 3f. Else the lowest bits of
  // 3f, 5f and 7f repeat those of f.
  localparam int TRIPLE_LOW = OFFSET_USED ? 1 : 2;
  localparam int QUINTUPLE_LOW = OFFSET_USED ? 2 : 3;
  localparam int SEPTUPLE_LOW = OFFSET_USED ? 1 : 3;

  // Form the multiples of f_eff that need an adder, a stage ahead
  logic [WIDTH-1:TRIPLE_LOW]    triple_upper;
  logic [WIDTH-1:QUINTUPLE_LOW] quintuple_upper;
  logic [WIDTH-1:SEPTUPLE_LOW]  septuple_upper;

  always_ff @(posedge core_clk) begin
    triple_upper <= (WIDTH-TRIPLE_LOW)'(((early_increment << 1) + early_increment) >> TRIPLE_LOW);
    quintuple_upper <= (WIDTH-QUINTUPLE_LOW)'(((early_increment << 2) + early_increment) >> QUINTUPLE_LOW);
    septuple_upper <= (WIDTH-SEPTUPLE_LOW)'(((early_increment << 3) - early_increment) >> SEPTUPLE_LOW);
  end

  logic [WIDTH-1:0] triple;
  logic [WIDTH-1:0] quintuple;
  logic [WIDTH-1:0] septuple;

  if (OFFSET_USED) begin : repeated_low_bits
    assign triple = {triple_upper, increment[TRIPLE_LOW-1:0]};
    assign quintuple = {quintuple_upper, increment[QUINTUPLE_LOW-1:0]};
    assign septuple = {septuple_upper, increment[SEPTUPLE_LOW-1:0]};
  end else begin : unused_low_bits
    assign triple = WIDTH'(triple_upper) << TRIPLE_LOW;
    assign quintuple = WIDTH'(quintuple_upper) << QUINTUPLE_LOW;
    assign septuple = WIDTH'(septuple_upper) << SEPTUPLE_LOW;
  end

  // Add the multiple and the offset, phi_j = acc + j*f_eff + offset
  logic [7:0][WIDTH-1:0] multiples;

  assign multiples = {septuple, triple << 1, quintuple, increment << 2, triple, increment << 1, increment, WIDTH'(0)};

  // Keep the upper 8 bits, one register for each copy
  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    for (genvar symbol = 0; symbol < 8; symbol++) begin : symbols
      always_ff @(posedge core_clk) begin
        indices[copy][symbol] <= 8'(({start_phase, 3'b000} + multiples[symbol] + offset) >> (WIDTH - 8));
      end
    end
  end

endmodule
