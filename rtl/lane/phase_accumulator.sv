// Phase accumulator
module phase_accumulator (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [15:0] frequency_estimate,
  input  logic        fold_target,
  input  logic [1:0]  fold_m,
  input  logic [7:0]  fold_position,
  output logic [15:3] start_phase,
  output logic [15:0] frequency
);

  // Register the fold request, which holds for 200 words before it acts
  logic       request_target;
  logic [1:0] request_m;
  logic [7:0] request_position;

  always_ff @(posedge core_clk) begin
    request_target <= fold_target;
    request_m <= fold_m;
    request_position <= fold_position;
  end

  // Load the increment and the fold state of the next word
  logic [7:0]  word_count;
  logic [15:0] active_frequency;
  logic        fold_on;
  logic [1:0]  fold_hypothesis;
  logic        step_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_count <= '0;
      active_frequency <= '0;
      fold_on <= 1'b0;
      fold_hypothesis <= '0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= word_valid;
      if (word_valid) begin
        word_count <= word_count + 8'd1;
        if (word_count[4:0] == 5'd0) begin
          active_frequency <= frequency_estimate;
        end
        if (word_count == request_position) begin
          fold_on <= request_target;
          fold_hypothesis <= request_m;
        end
      end
    end
  end

  // Accumulate, acc <= acc + 8*f_eff
  // The fold adds whole turns to 8*f_eff, so the loop adds 8*f alone, and
  // the three low bits of acc stay 0.
  logic [15:3] accumulator;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (step_valid) begin
      accumulator <= accumulator + active_frequency[12:0];
    end
  end

  // Hand on acc and f_eff = f + 16384*m of the word
  logic [15:0] folded_frequency;

  assign folded_frequency = {active_frequency[15:14] + (fold_on ? fold_hypothesis : 2'd0),
                             active_frequency[13:0]};

  always_ff @(posedge core_clk) begin
    start_phase <= accumulator;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (step_valid) begin
      frequency <= folded_frequency;
    end
  end

endmodule
