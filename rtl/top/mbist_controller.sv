// MBIST controller
module mbist_controller (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [35:0]     tap_select,
  input  logic            tap_start,
  output logic            busy,
  output logic            done,
  output logic [3:0]      lane_enable,
  output logic [3:0][5:0] lane_select,
  output logic [3:0]      deskew_enable,
  output logic [3:0][2:0] deskew_select,
  output logic            command_read,
  output logic            command_write,
  output logic [7:0]      command_address,
  output logic            command_background,
  output logic            command_clear,
  output logic            deskew_read,
  output logic            deskew_write
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CLEAR,
    RUN,
    DRAIN
  } run_state_t;

  logic [35:0] select_synced;
  logic        start_synced;
  logic [35:0] select_copy;
  logic        start_copy;
  logic        start_last;
  logic [35:0] run_select;
  run_state_t  state;
  logic [2:0]  element;
  logic        phase;
  logic [7:0]  step;
  logic        two_operations;
  logic        read_operation;
  logic        write_operation;
  logic        read_background;
  logic        write_background;
  logic        descending;
  logic [7:0]  address;
  logic        operating;
  logic        testing;

  // Synchronize MBIST_CTRL from the TAP
  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_select_sync
    cpr_sync u_sync (
      .clk (clk),
      .d   (tap_select[bit_index]),
      .q   (select_synced[bit_index])
    );
  end

  cpr_sync u_start_sync (
    .clk (clk),
    .d   (tap_start),
    .q   (start_synced)
  );

  // Reset the start copy high so that a start already set at reset runs nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_copy <= '0;
      start_copy <= 1'b1;
      start_last <= 1'b1;
    end else begin
      select_copy <= select_synced;
      start_copy <= start_synced;
      start_last <= start_copy;
    end
  end

  // Decode the March C- element
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign read_operation = (element == 3'd5) | (two_operations & ~phase);
  assign write_operation = (element == 3'd0) | (two_operations & phase);
  assign read_background = (element == 3'd2) | (element == 3'd4);
  assign write_background = (element == 3'd1) | (element == 3'd3);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address = descending ? ~step : step;

  // Step through the elements, one operation a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      step <= '0;
    end else if (state != IDLE && !start_copy) begin
      state <= IDLE;
      busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_copy && !start_last) begin
            state <= SETTLE;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        SETTLE: begin
          state <= CLEAR;
        end
        CLEAR: begin
          state <= RUN;
          element <= '0;
          phase <= 1'b0;
          step <= '0;
        end
        RUN: begin
          if (two_operations && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            step <= step + 8'd1;
            if (step == 8'd255) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= DRAIN;
              end
            end
          end
        end
        default: begin
          step <= step + 8'd1;
          if (step == 8'd31) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Capture the select once every bit has crossed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_select <= '0;
    end else if (state == SETTLE) begin
      run_select <= select_copy;
    end
  end

  // Register the command for the collars
  assign testing = start_copy & ((state == CLEAR) | (state == RUN) | (state == DRAIN));
  assign operating = start_copy & (state == RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_select <= '0;
      deskew_enable <= '0;
      deskew_select <= '0;
      command_read <= 1'b0;
      command_write <= 1'b0;
      command_clear <= 1'b0;
      deskew_read <= 1'b0;
      deskew_write <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_enable[lane] <= testing & (|run_select[6 * lane +: 6]);
        lane_select[lane] <= run_select[6 * lane +: 6];
        deskew_enable[lane] <= testing & ((|run_select[6 * lane +: 6]) | (|run_select[24 + 3 * lane +: 3]));
        deskew_select[lane] <= run_select[24 + 3 * lane +: 3];
      end
      command_read <= operating & read_operation;
      command_write <= operating & write_operation;
      command_clear <= start_copy & (state == CLEAR);
      deskew_read <= operating & read_operation & ~address[7];
      deskew_write <= operating & write_operation & ~address[7];
    end
  end

  always_ff @(posedge clk) begin
    command_address <= address;
    command_background <= write_operation ? write_background : read_background;
  end

endmodule
