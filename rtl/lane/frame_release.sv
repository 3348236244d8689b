// Frame release
module frame_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_push,
  input  logic [8:0]   frame_start,
  input  logic [2:0]   frame_offset,
  input  logic         frame_detected,
  input  logic [1:0]   frame_rotation,
  input  logic [1:0]   frame_step,
  input  logic         read_valid,
  input  logic [191:0] read_word,
  input  logic [191:0] held_word,
  output logic [191:0] out_data,
  output logic         out_valid,
  output logic         out_frame
);

  logic [8:0] release_position;
  logic       queued_valid;
  logic [8:0] queued_start;
  logic       queued_detected;
  logic [1:0] queued_rotation;
  logic [1:0] queued_step;
  logic       active_valid;
  logic [7:0] active_index;
  logic [2:0] release_offset;
  logic [2:0] align_offset [8];
  logic       active_detected;
  logic [1:0] active_rotation;
  logic [1:0] active_step;

  logic       start_match;
  logic       starting;
  logic       promote;
  logic       current_valid;
  logic [7:0] current_index;
  logic       current_detected;
  logic [1:0] current_rotation;
  logic [1:0] current_step;
  logic [1:0] fold_rotation;
  logic [11:0] symbol [2][16];

  logic [191:0] aligned;
  logic [15:0]  turns;
  logic         aligned_valid;
  logic         aligned_frame;
  logic [5:0]   in_phase;
  logic [5:0]   quadrature;
  logic [191:0] turned;

  // Start the queued frame when its header word comes out of the ring
  // The position match is registered from the next values, to keep the
  // comparison out of the rotation and start logic.
  always_ff @(posedge clk) begin
    start_match <= (read_valid ? release_position + 9'd1 : release_position) == (frame_push ? frame_start : queued_start);
  end

  assign starting = queued_valid && start_match;
  assign promote = read_valid && starting;
  assign current_valid = read_valid && (starting || active_valid);
  assign current_index = starting ? 8'd0 : active_index;
  assign current_detected = starting ? queued_detected : active_detected;
  assign current_rotation = starting ? queued_rotation : active_rotation;
  assign current_step = starting ? queued_step : active_step;

  // Count read words and frame words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_position <= 9'd255;
      queued_valid <= 1'b0;
      active_valid <= 1'b0;
      active_index <= '0;
    end else begin
      if (read_valid) begin
        release_position <= release_position + 9'd1;
        active_valid <= current_valid && current_index != 8'd255;
        active_index <= current_index + 8'd1;
      end
      if (frame_push) begin
        queued_valid <= 1'b1;
      end else if (promote) begin
        queued_valid <= 1'b0;
      end
    end
  end

  // Hold the descriptors
  always_ff @(posedge clk) begin
    if (frame_push) begin
      queued_start <= frame_start;
      queued_detected <= frame_detected;
      queued_rotation <= frame_rotation;
      queued_step <= frame_step;
    end
  end

  // Take the alignment offset at the push
  // A frame is pushed either in the lock of the frame being released, with its
  // offset, or after that frame's last word, so the wide alignment mux can be
  // steered from registers. Each output position has its own copy, since one
  // would steer some 600 mux inputs.
  always_ff @(posedge clk) begin
    if (frame_push) begin
      release_offset <= frame_offset;
      for (int j = 0; j < 8; j++) begin
        align_offset[j] <= frame_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      active_detected <= queued_detected;
      active_rotation <= queued_rotation;
      active_step <= queued_step;
    end
  end

  // Line up the held word and the new one, 16 symbols a polarization
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 8; j++) begin
        symbol[p][j]     = held_word[96*p + 12*j +: 12];
        symbol[p][j + 8] = read_word[96*p + 12*j +: 12];
      end
    end
  end

  // Pick the rotation of each output position
  assign fold_rotation = current_rotation - 2'(current_step * release_offset);

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (!current_detected) begin
        turns[2*j +: 2] <= current_rotation;
      end else if (current_index == 8'd255 && 4'(j) + {1'b0, release_offset} >= 4'd8) begin
        turns[2*j +: 2] <= fold_rotation;
      end else begin
        turns[2*j +: 2] <= current_rotation + 2'(current_step * 2'(j));
      end
    end
  end

  // Align the frame to its header offset
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 8; j++) begin
        aligned[96*p + 12*j +: 12] <= symbol[p][4'(j) + {1'b0, align_offset[j]}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_frame <= 1'b0;
    end else begin
      aligned_valid <= current_valid;
      aligned_frame <= current_valid && current_index == 8'd0;
    end
  end

  // Turn each symbol back by its rotation
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 8; j++) begin
        in_phase = aligned[96*p + 12*j + 6 +: 6];
        quadrature = aligned[96*p + 12*j +: 6];
        case (turns[2*j +: 2])
          2'd0: turned[96*p + 12*j +: 12] = {in_phase, quadrature};
          2'd1: turned[96*p + 12*j +: 12] = {quadrature, -in_phase};
          2'd2: turned[96*p + 12*j +: 12] = {-in_phase, -quadrature};
          default: turned[96*p + 12*j +: 12] = {-quadrature, in_phase};
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    out_data <= turned;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= aligned_valid;
      out_frame <= aligned_frame;
    end
  end

endmodule
