// Acquisition control and lock monitor
module acquisition_control #(
  parameter int COLUMNS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  word_valid,
  input  logic [64*COLUMNS-1:0] column_scores,
  input  logic [7:0]            cfg_threshold,
  input  logic [2:0]            cfg_miss_limit,
  input  logic                  cfg_hold,
  output logic [4*COLUMNS-1:0]  column_hypothesis,
  output logic                  column_enable,
  output logic                  fold_target,
  output logic [1:0]            fold_m,
  output logic [7:0]            fold_position,
  output logic                  frame_push,
  output logic [8:0]            frame_start,
  output logic [2:0]            frame_offset,
  output logic                  frame_detected,
  output logic [1:0]            frame_rotation,
  output logic [1:0]            frame_step,
  output logic                  stat_locked,
  output logic [3:0]            stat_hypothesis,
  output logic [2:0]            stat_offset,
  output logic [1:0]            stat_rotation,
  output logic [7:0]            stat_loss_count
);

  localparam int GROUPS = (16 + COLUMNS - 1) / COLUMNS;

  // Tag stages, 3 for the columns and 3 for the best-score tree
  localparam int SCORE_STAGE = 3;
  localparam int DECISION_STAGE = 6;

  // First header word whose frame is released
  // The frequency loop closes a quarter of its error per 32-word block, so
  // from the edge of its range the residual falls to 12 units a symbol only
  // with block 22, applied from word 768, and each theta is used from 32
  // words after its own block starts.
  localparam int SETTLED_WORD = 800;

  typedef enum logic [1:0] {
    IDLE,
    ACQUIRE,
    LOCK
  } schedule_mode_t;

  logic [7:0]     threshold_q;
  logic [2:0]     miss_limit_q;
  logic           hold_q;
  schedule_mode_t mode;
  logic [8:0]     window_count;
  logic           warm;
  logic [9:0]     settle_count;
  logic           settled;
  logic [7:0]     slot;
  logic [2:0]     group;
  logic           fold_pending;
  logic [8:0]     fold_end;
  logic [7:0]     check_position;
  logic           lock_notice;
  logic           unlock_notice;
  logic           acquire_word;
  logic           check_word;
  logic [3:0]     group_base;
  logic [COLUMNS-1:0] group_active;

  logic               tag_word     [DECISION_STAGE+1];
  logic               tag_score    [DECISION_STAGE+1];
  logic               tag_check    [DECISION_STAGE+1];
  logic               tag_release  [DECISION_STAGE+1];
  logic               tag_hold     [DECISION_STAGE+1];
  logic [8:0]         tag_position [DECISION_STAGE+1];
  logic [3:0]         tag_base     [DECISION_STAGE+1];
  logic [COLUMNS-1:0] tag_active   [SCORE_STAGE+1];

  logic [511:0] entry_scores;
  logic [383:0] entry_indices;
  logic [127:0] level1_scores;
  logic [95:0]  level1_indices;
  logic [127:0] level1_scores_q;
  logic [95:0]  level1_indices_q;
  logic [31:0]  level2_scores;
  logic [23:0]  level2_indices;
  logic [31:0]  level2_scores_q;
  logic [23:0]  level2_indices_q;
  logic [27:0]  level2_flagged;
  logic [6:0]   best_flagged;
  logic         best_reaches;
  logic [5:0]   best_index;

  logic [7:0]  lock_first;
  logic [7:0]  lock_second;
  logic [31:0] lock_candidates;
  logic [11:0] lock_flagged;
  logic [2:0]  lock_best;
  logic        hit;
  logic [1:0]  lock_rotation;

  logic       locked;
  logic       leaving;
  logic       hold_in_lock;
  logic [2:0] miss_count;
  logic [2:0] miss_limit;
  logic       limit_reached;
  logic       detect;
  logic       check;
  logic [3:0] winner_hypothesis;
  logic [8:0] header_position;

  // Register the configuration at the edge
  always_ff @(posedge clk) begin
    threshold_q  <= cfg_threshold;
    miss_limit_q <= cfg_miss_limit;
    hold_q       <= cfg_hold;
  end

  // Count words into the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      warm <= 1'b0;
    end else if (word_valid) begin
      window_count <= window_count + 9'd1;
      if (window_count == 9'd3) begin
        warm <= 1'b1;
      end
    end
  end

  // Count words until a header at SETTLED_WORD completes the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (word_valid && !settled) begin
      settle_count <= settle_count + 10'd1;
      if (settle_count == 10'(SETTLED_WORD + 3)) begin
        settled <= 1'b1;
      end
    end
  end

  // Classify the word entering the window
  always_comb begin
    acquire_word = 1'b0;
    check_word = 1'b0;
    case (mode)
      IDLE: acquire_word = !hold_q && (!fold_pending || window_count == fold_end);
      ACQUIRE: acquire_word = !hold_q;
      LOCK: check_word = window_count[7:0] == check_position;
      default: acquire_word = 1'b0;
    endcase
  end

  // Step the hypothesis schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      slot <= '0;
      group <= '0;
      fold_pending <= 1'b0;
      column_enable <= 1'b1;
    end else if (lock_notice) begin
      mode <= LOCK;
      slot <= '0;
      group <= '0;
      column_enable <= 1'b0;
    end else if (unlock_notice) begin
      mode <= IDLE;
      fold_pending <= 1'b1;
      column_enable <= 1'b1;
    end else if (word_valid) begin
      if (fold_pending && window_count == fold_end) begin
        fold_pending <= 1'b0;
      end
      if (acquire_word) begin
        mode <= ACQUIRE;
        slot <= slot + 8'd1;
        if (slot == 8'd255) begin
          group <= (group == 3'(GROUPS - 1)) ? 3'd0 : group + 3'd1;
        end
      end else if (mode == ACQUIRE) begin
        mode <= IDLE;
        slot <= '0;
        group <= '0;
      end
    end
  end

  // Hand each column its hypothesis
  assign group_base = 4'(group * COLUMNS);

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_hypothesis[4*c +: 4] = group_base + 4'(c);
      group_active[c] = {1'b0, group_base} + 5'(c) < 5'd16;
    end
  end

  // Tag the word as it enters the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_word[0] <= 1'b0;
      tag_score[0] <= 1'b0;
      tag_check[0] <= 1'b0;
      tag_release[0] <= 1'b0;
    end else begin
      tag_word[0] <= word_valid;
      tag_score[0] <= word_valid && acquire_word && warm;
      tag_check[0] <= word_valid && check_word;
      tag_release[0] <= settled;
    end
  end

  always_ff @(posedge clk) begin
    tag_hold[0] <= hold_q;
    tag_position[0] <= window_count;
    tag_base[0] <= group_base;
    tag_active[0] <= group_active;
  end

  // Carry the tags beside the scores
  for (genvar s = 1; s <= DECISION_STAGE; s++) begin : g_tag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_word[s] <= 1'b0;
        tag_score[s] <= 1'b0;
        tag_check[s] <= 1'b0;
        tag_release[s] <= 1'b0;
      end else begin
        tag_word[s] <= tag_word[s-1];
        tag_score[s] <= tag_score[s-1];
        tag_check[s] <= tag_check[s-1];
        tag_release[s] <= tag_release[s-1];
      end
    end

    always_ff @(posedge clk) begin
      tag_hold[s] <= tag_hold[s-1];
      tag_position[s] <= tag_position[s-1];
      tag_base[s] <= tag_base[s-1];
    end
  end

  for (genvar s = 1; s <= SCORE_STAGE; s++) begin : g_active
    always_ff @(posedge clk) begin
      tag_active[s] <= tag_active[s-1];
    end
  end

  // Enter every score, absent columns as zero
  for (genvar c = 0; c < 8; c++) begin : g_entry
    for (genvar o = 0; o < 8; o++) begin : g_offset
      assign entry_indices[6*(8*c + o) +: 6] = 6'(8*c + o);
      if (c < COLUMNS) begin : g_present
        assign entry_scores[8*(8*c + o) +: 8] = column_scores[64*c + 8*o +: 8];
      end else begin : g_absent
        assign entry_scores[8*(8*c + o) +: 8] = 8'd0;
      end
    end
  end

  // Reduce 64 scores to 16
  for (genvar g = 0; g < 16; g++) begin : g_level1
    score_select #(.INDEX_WIDTH(6)) u_select (
      .scores     (entry_scores[32*g +: 32]),
      .indices    (entry_indices[24*g +: 24]),
      .best_score (level1_scores[8*g +: 8]),
      .best_index (level1_indices[6*g +: 6])
    );
  end

  // Zero the best of each idle column
  // Each group of four lies within one column, and idle columns are always
  // the highest ones, so a zero there never wins a tie against a tested column.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (g / 2 < COLUMNS && tag_active[SCORE_STAGE][g / 2]) begin
        level1_scores_q[8*g +: 8] <= level1_scores[8*g +: 8];
      end else begin
        level1_scores_q[8*g +: 8] <= 8'd0;
      end
    end
    level1_indices_q <= level1_indices;
  end

  // Reduce 16 scores to 4
  for (genvar g = 0; g < 4; g++) begin : g_level2
    score_select #(.INDEX_WIDTH(6)) u_select (
      .scores     (level1_scores_q[32*g +: 32]),
      .indices    (level1_indices_q[24*g +: 24]),
      .best_score (level2_scores[8*g +: 8]),
      .best_index (level2_indices[6*g +: 6])
    );
  end

  always_ff @(posedge clk) begin
    level2_scores_q <= level2_scores;
    level2_indices_q <= level2_indices;
  end

  // Reduce 4 scores to the best, comparing each with the threshold alongside
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level2_flagged[7*i +: 7] = {level2_scores_q[8*i +: 8] >= threshold_q, level2_indices_q[6*i +: 6]};
    end
  end

  // Only the winner and its flag go on, not the score
  /* verilator lint_off PINCONNECTEMPTY */
  score_select #(.INDEX_WIDTH(7)) u_best (
    .scores     (level2_scores_q),
    .indices    (level2_flagged),
    .best_score (),
    .best_index (best_flagged)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    best_reaches <= best_flagged[6];
    best_index <= best_flagged[5:0];
  end

  // Take the lock columns' scores at the locked offset
  always_ff @(posedge clk) begin
    lock_first <= column_scores[8*stat_offset +: 8];
    lock_second <= column_scores[64 + 8*stat_offset +: 8];
  end

  // Form the four rotation candidates
  always_ff @(posedge clk) begin
    lock_candidates <= {8'd128 - lock_second, 8'd128 - lock_first, lock_second, lock_first};
  end

  // Pick the best rotation and compare it with the threshold alongside
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lock_flagged[3*i +: 3] = {lock_candidates[8*i +: 8] >= threshold_q, 2'(i)};
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  score_select #(.INDEX_WIDTH(3)) u_rotation (
    .scores     (lock_candidates),
    .indices    (lock_flagged),
    .best_score (),
    .best_index (lock_best)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    hit <= lock_best[2];
    lock_rotation <= lock_best[1:0];
  end

  // Decide on the word at the end of the pipeline
  assign miss_limit = (miss_limit_q == 3'd0) ? 3'd1 : miss_limit_q;
  assign limit_reached = {1'b0, miss_count} + 4'd1 >= {1'b0, miss_limit};
  assign detect = !locked && tag_score[DECISION_STAGE] && best_reaches;
  assign check = locked && tag_check[DECISION_STAGE];
  assign hold_in_lock = locked && tag_word[DECISION_STAGE] && tag_hold[DECISION_STAGE];
  assign winner_hypothesis = tag_base[DECISION_STAGE] + {1'b0, best_index[5:3]};
  assign header_position = tag_position[DECISION_STAGE] - 9'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      leaving <= 1'b0;
      stat_locked <= 1'b0;
      stat_hypothesis <= '0;
      stat_offset <= '0;
      stat_rotation <= '0;
      stat_loss_count <= '0;
      miss_count <= '0;
      fold_target <= 1'b0;
      fold_m <= '0;
      fold_position <= '0;
      check_position <= '0;
      fold_end <= '0;
      lock_notice <= 1'b0;
      unlock_notice <= 1'b0;
      frame_push <= 1'b0;
    end else begin
      lock_notice <= 1'b0;
      unlock_notice <= 1'b0;
      frame_push <= 1'b0;
      if (detect) begin
        locked <= 1'b1;
        leaving <= 1'b0;
        stat_locked <= 1'b1;
        stat_hypothesis <= winner_hypothesis;
        stat_offset <= best_index[2:0];
        miss_count <= '0;
        fold_target <= 1'b1;
        fold_m <= winner_hypothesis[3:2];
        fold_position <= header_position[7:0];
        check_position <= tag_position[DECISION_STAGE][7:0];
        lock_notice <= 1'b1;
        frame_push <= tag_release[DECISION_STAGE];
      end
      // Drop the lock status at once when hold is seen in lock
      // The fold can only end 256 words after the next header, so that header
      // still counts as the last miss, without a loss.
      if (hold_in_lock) begin
        leaving <= 1'b1;
        stat_locked <= 1'b0;
      end
      if (check) begin
        if (leaving || hold_in_lock || (!hit && limit_reached)) begin
          locked <= 1'b0;
          leaving <= 1'b0;
          stat_locked <= 1'b0;
          miss_count <= '0;
          fold_target <= 1'b0;
          fold_end <= header_position + 9'd256;
          unlock_notice <= 1'b1;
          if (!leaving && !hold_in_lock && stat_loss_count != 8'd255) begin
            stat_loss_count <= stat_loss_count + 8'd1;
          end
        end else if (hit) begin
          stat_rotation <= lock_rotation;
          miss_count <= '0;
          frame_push <= tag_release[DECISION_STAGE];
        end else begin
          miss_count <= miss_count + 3'd1;
        end
      end
    end
  end

  // Describe the frame to release
  always_ff @(posedge clk) begin
    if (detect) begin
      frame_start <= header_position;
      frame_offset <= best_index[2:0];
      frame_detected <= 1'b1;
      frame_rotation <= winner_hypothesis[1:0];
      frame_step <= winner_hypothesis[3:2];
    end else if (check) begin
      frame_start <= header_position;
      frame_offset <= stat_offset;
      frame_detected <= 1'b0;
      frame_rotation <= lock_rotation;
    end
  end

endmodule
