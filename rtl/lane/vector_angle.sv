// Vector angle by CORDIC
module vector_angle #(
  parameter int INPUT_WIDTH = 15,
  parameter int ANGLE_BITS = 16
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic signed [INPUT_WIDTH-1:0] in_x,
  input  logic signed [INPUT_WIDTH-1:0] in_y,
  input  logic                          in_valid,
  output logic [ANGLE_BITS-1:0]         out_angle,
  output logic                          out_valid
);

  // Size the vector for the CORDIC gain of 1.65
  // After the half-turn step x stays positive and below 1.17 * 2^INPUT_WIDTH,
  // so it needs one more bit than the input, unsigned, and y two more, signed.
  // Nothing overflows, so the result equals that of wider integers.
  localparam int X_WIDTH = INPUT_WIDTH + 1;
  localparam int Y_WIDTH = INPUT_WIDTH + 2;
  localparam int STEPS = 14;
  localparam int EARLY_STEPS = 6;
  localparam logic [STEPS-1:0][15:0] STEP_ANGLE = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  // Tabulate z after the early steps from the code {h, d0, d1, ..}
  // The early angles hold few distinct bits, so the steps keep their
  // directions and a table gives z where it starts to vary in every bit.
  function automatic logic [2**(EARLY_STEPS+1)-1:0][15:0] early_angles();
    logic [15:0] angle;
    for (int code = 0; code < 2**(EARLY_STEPS+1); code++) begin
      angle = code[EARLY_STEPS] ? 16'd32768 : 16'd0;
      for (int step = 0; step < EARLY_STEPS; step++) begin
        if (code[EARLY_STEPS-1-step]) begin
          angle = angle + STEP_ANGLE[step];
        end else begin
          angle = angle - STEP_ANGLE[step];
        end
      end
      early_angles[code] = angle;
    end
  endfunction

  // Find the bit 0 of z, which every step keeps, since it adds or takes an
  // angle of the same parity
  function automatic logic angle_parity(int steps);
    logic parity;
    parity = 1'b0;
    for (int step = 0; step < steps; step++) begin
      parity = parity ^ STEP_ANGLE[step][0];
    end
    return parity;
  endfunction

  localparam logic [2**(EARLY_STEPS+1)-1:0][15:0] EARLY_ANGLE = early_angles();

  // Stage s keeps the half turn and the s directions so far, {h, d0, .., d(s-1)}
  function automatic int history_offset(int stage);
    return (stage * (stage + 1)) / 2;
  endfunction

  localparam int HISTORY_BITS = history_offset(EARLY_STEPS);

  // Entry s holds the vector before step s, the first one a bit narrower
  logic [INPUT_WIDTH-1:0]        start_x;
  logic signed [INPUT_WIDTH:0]   start_y;
  logic [X_WIDTH-1:0]            x [1:STEPS-3];
  logic signed [Y_WIDTH-1:0]     y [1:STEPS-2];
  logic [HISTORY_BITS-1:0]       history;
  logic [15:1]                   z [EARLY_STEPS:STEPS-1];
  logic [X_WIDTH-STEPS+1:0]      last_x;
  logic                          last_direction;
  logic [STEPS:0]                valid;

  // Turn a vector in the left half-plane by half a turn
  always_ff @(posedge core_clk) begin
    if (in_x < 0) begin
      start_x <= INPUT_WIDTH'(-(INPUT_WIDTH+1)'(in_x));
      start_y <= -(INPUT_WIDTH+1)'(in_y);
      history[0] <= 1'b1;
    end else begin
      start_x <= INPUT_WIDTH'(in_x);
      start_y <= (INPUT_WIDTH+1)'(in_y);
      history[0] <= 1'b0;
    end
  end

  // Rotate toward the x axis, one step a stage
  logic [STEPS-2:0] toward;

  for (genvar step = 0; step < STEPS - 2; step++) begin : rotation
    logic [X_WIDTH-1:0]        current_x;
    logic signed [Y_WIDTH-1:0] current_y;
    logic [X_WIDTH-1:0]        next_x;
    logic signed [Y_WIDTH-1:0] next_y;

    // Read the vector, the first from the half-turn step
    if (step == 0) begin : first_vector
      assign current_x = X_WIDTH'(start_x);
      assign current_y = Y_WIDTH'(start_y);
    end else begin : stored_vector
      assign current_x = x[step];
      assign current_y = y[step];
    end

    assign toward[step] = (current_y >= 0);
    assign next_x = toward[step] ? (current_x + X_WIDTH'(current_y >>> step))
                                 : (current_x - X_WIDTH'(current_y >>> step));
    assign next_y = toward[step] ? (current_y - (Y_WIDTH'(current_x) >>> step))
                                 : (current_y + (Y_WIDTH'(current_x) >>> step));

    // Keep x only as far as the last step reads it
    if (step < STEPS - 3) begin : full_x
      always_ff @(posedge core_clk) begin
        x[step+1] <= next_x;
      end
    end else begin : shifted_x
      always_ff @(posedge core_clk) begin
        last_x <= (X_WIDTH-STEPS+2)'(next_x >> (STEPS - 2));
      end
    end

    always_ff @(posedge core_clk) begin
      y[step+1] <= next_y;
    end
  end

  // Keep only the sign of y after the last step that turns the vector
  logic signed [Y_WIDTH-1:0] final_y;

  assign toward[STEPS-2] = (y[STEPS-2] >= 0);
  assign final_y = toward[STEPS-2] ? (y[STEPS-2] - Y_WIDTH'(last_x)) : (y[STEPS-2] + Y_WIDTH'(last_x));

  always_ff @(posedge core_clk) begin
    last_direction <= (final_y >= 0);
  end

  // Collect the early directions, then look up z and step it
  for (genvar step = 0; step < STEPS - 1; step++) begin : angle
    if (step < EARLY_STEPS - 1) begin : early_direction
      always_ff @(posedge core_clk) begin
        history[history_offset(step+1) +: step+2] <= {history[history_offset(step) +: step+1], toward[step]};
      end
    end else if (step == EARLY_STEPS - 1) begin : early_angle
      logic [EARLY_STEPS:0] code;

      assign code = {history[history_offset(step) +: step+1], toward[step]};

      always_ff @(posedge core_clk) begin
        z[step+1] <= EARLY_ANGLE[code][15:1];
      end
    end else begin : angle_step
      logic [15:0] current_z;
      logic [15:1] added;
      logic [15:1] taken;

      // Form both angles ahead of the direction, which arrives late
      assign current_z = {z[step], angle_parity(step)};
      assign added = 15'((current_z + STEP_ANGLE[step]) >> 1);
      assign taken = 15'((current_z - STEP_ANGLE[step]) >> 1);

      always_ff @(posedge core_clk) begin
        z[step+1] <= toward[step] ? added : taken;
      end
    end
  end

  // Take the last step from the stored sign and keep the upper angle bits
  logic [15:0] last_angle;

  assign last_angle = {z[STEPS-1], angle_parity(STEPS - 1)};

  always_ff @(posedge core_clk) begin
    if (last_direction) begin
      out_angle <= ANGLE_BITS'((last_angle + STEP_ANGLE[STEPS-1]) >> (16 - ANGLE_BITS));
    end else begin
      out_angle <= ANGLE_BITS'((last_angle - STEP_ANGLE[STEPS-1]) >> (16 - ANGLE_BITS));
    end
  end

  // Carry the valid along the steps
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STEPS-1:0], in_valid};
    end
  end

  assign out_valid = valid[STEPS];

endmodule
