// Register ring node
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        core_request,
  output logic        core_write,
  output logic [7:0]  core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_reset_n
);

  localparam logic [3:0]  NODE = 4'd1;
  localparam logic [31:0] IDENTIFICATION = 32'h4350_5231;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } access_state_t;

  logic [7:0]    in_address;
  logic          packet_valid;
  logic [47:0]   packet;
  logic          packet_here;
  logic          packet_ring;
  logic          packet_core;
  logic          acknowledge;
  logic          core_ready;
  access_state_t state;
  logic          core_reserved;
  logic          response_pending;
  logic [47:0]   response;
  logic [31:0]   scratch;
  logic          busy;
  logic          take;
  logic          answer;
  logic          answer_error;
  logic [31:0]   answer_data;
  logic [47:0]   answer_packet;
  logic [31:0]   finish_data;

  // Decode the packet on its way into the input register
  assign in_address = in_data[39:32];

  always_ff @(posedge clk) begin
    packet <= in_data;
    packet_here <= ~in_data[47] & (in_data[43:40] == NODE);
    packet_ring <= in_address[7:1] == 7'h00;
    packet_core <= (in_address[7:1] == 7'h02) | ((in_address[7:4] == 4'h1) & (in_address[1:0] != 2'b11));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= in_valid;
    end
  end

  // Synchronize the core side's acknowledge and reset
  cpr_sync u_acknowledge_sync (
    .clk (clk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

  cpr_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_n),
    .q   (core_ready)
  );

  // Take a core request off the ring only when the handshake is free
  assign busy = (state != IDLE) | response_pending | acknowledge;
  assign take = packet_valid & packet_here & packet_core & ~busy & core_ready;
  assign answer = packet_valid & packet_here & ~take;

  // Build the answer in place
  assign answer_error = ~packet_ring;

  always_comb begin
    if (packet[46]) begin
      answer_data = packet[31:0];
    end else if (!packet_ring) begin
      answer_data = '0;
    end else if (packet[32]) begin
      answer_data = scratch;
    end else begin
      answer_data = IDENTIFICATION;
    end
  end

  assign answer_packet = {1'b1, packet[46], answer_error, packet[44:32], answer_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (answer && packet_ring && packet[32] && packet[46]) begin
      scratch <= packet[31:0];
    end
  end

  // Forward, answer, or fill an empty slot with the core response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (packet_valid & ~take) | (~packet_valid & response_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      out_data <= answer_packet;
    end else if (packet_valid) begin
      out_data <= packet;
    end else begin
      out_data <= response;
    end
  end

  // Run the ring side of the four-phase handshake
  always_ff @(posedge clk) begin
    if (take) begin
      core_write <= packet[46];
      core_address <= packet[39:32];
      core_write_data <= packet[31:0];
      core_reserved <= packet[44];
    end
  end

  always_comb begin
    if (core_write) begin
      finish_data = core_write_data;
    end else if (!core_ready) begin
      finish_data = '0;
    end else begin
      finish_data = core_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_request <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            core_request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (!core_ready || acknowledge) begin
            core_request <= 1'b0;
            response_pending <= 1'b1;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge) begin
            state <= IDLE;
          end
        end
      endcase
      if (response_pending && !packet_valid) begin
        response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_ACKNOWLEDGE && (!core_ready || acknowledge)) begin
      response <= {1'b1, core_write, ~core_ready, core_reserved, NODE, core_address, finish_data};
    end
  end

endmodule
