// Core-domain registers
module lane_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ring_request,
  input  logic            ring_write,
  input  logic [7:0]      ring_address,
  // Writes to bits outside the fields of the map are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     ring_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            ring_reset_n,
  output logic            ring_acknowledge,
  output logic [31:0]     ring_read_data,
  input  logic [3:0]      skew_error,
  input  logic            aligned,
  output logic            realign,
  output logic [3:0][7:0] cfg_threshold,
  output logic [3:0][2:0] cfg_miss_limit,
  output logic [3:0]      cfg_hold,
  input  logic [3:0]      stat_locked,
  input  logic [3:0][3:0] stat_hypothesis,
  input  logic [3:0][2:0] stat_offset,
  input  logic [3:0][1:0] stat_rotation,
  input  logic [3:0][7:0] stat_loss_count,
  input  logic [3:0][15:0] stat_frequency
);

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    DECODE,
    ACCESS,
    ACKNOWLEDGE
  } access_state_t;

  logic             request;
  logic             ring_ready;
  access_state_t    state;
  logic             access_write;
  logic [7:0]       access_address;
  logic [10:0]      access_data;
  logic             access_hold;
  logic             select_status;
  logic             select_control;
  logic [3:0]       select_config;
  logic [3:0]       select_lane_status;
  logic [3:0]       select_frequency;
  logic             write_strobe;
  logic [3:0]       skew_sticky;
  logic [3:0][31:0] lane_status;
  logic [3:0][15:0] lane_frequency;
  logic [31:0]      read_value;

  // Synchronize the ring side's request and reset
  cpr_sync u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (request)
  );

  cpr_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset_n),
    .q   (ring_ready)
  );

  // Run the core side of the four-phase handshake. ARM waits for the request
  // to fall after a reset or an abandoned access, so a stale request is never served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARM;
      ring_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && ring_ready) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ring_ready ? ACCESS : ARM;
        end
        ACCESS: begin
          if (ring_ready) begin
            state <= ACKNOWLEDGE;
            ring_acknowledge <= 1'b1;
          end else begin
            state <= ARM;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state <= IDLE;
            ring_acknowledge <= 1'b0;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Copy the request, which the ring side holds stable
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      access_write <= ring_write;
      access_address <= ring_address;
      access_data <= ring_write_data[10:0];
      access_hold <= ring_write_data[16];
    end
  end

  // Decode the address
  always_ff @(posedge clk) begin
    select_status <= access_address == 8'h04;
    select_control <= access_address == 8'h05;
    for (int lane = 0; lane < 4; lane++) begin
      select_config[lane] <= access_address == 8'h10 + 8'(4 * lane);
      select_lane_status[lane] <= access_address == 8'h11 + 8'(4 * lane);
      select_frequency[lane] <= access_address == 8'h12 + 8'(4 * lane);
    end
  end

  // Write only while the ring side is out of reset
  assign write_strobe = (state == ACCESS) & ring_ready & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_sticky <= '0;
      realign <= 1'b0;
    end else begin
      skew_sticky <= (skew_sticky & ~({4{write_strobe & select_status}} & access_data[3:0])) | skew_error;
      realign <= write_strobe & select_control & access_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        cfg_threshold[lane] <= 8'd112;
        cfg_miss_limit[lane] <= 3'd2;
        cfg_hold[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strobe && select_config[lane]) begin
          cfg_threshold[lane] <= access_data[7:0];
          cfg_miss_limit[lane] <= access_data[10:8];
          cfg_hold[lane] <= access_hold;
        end
      end
    end
  end

  // Sample the lanes' status every cycle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_status[lane] <= {8'd0, stat_loss_count[lane], 2'd0, stat_rotation[lane], 1'b0, stat_offset[lane],
                            stat_hypothesis[lane], 3'd0, stat_locked[lane]};
      lane_frequency[lane] <= stat_frequency[lane];
    end
  end

  // Select the read value
  always_comb begin
    read_value = {27'd0, aligned & select_status, skew_sticky & {4{select_status}}};
    for (int lane = 0; lane < 4; lane++) begin
      read_value |= {15'd0, cfg_hold[lane], 5'd0, cfg_miss_limit[lane], cfg_threshold[lane]} & {32{select_config[lane]}};
      read_value |= lane_status[lane] & {32{select_lane_status[lane]}};
      read_value |= {16'd0, lane_frequency[lane]} & {32{select_frequency[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      ring_read_data <= read_value;
    end
  end

endmodule
