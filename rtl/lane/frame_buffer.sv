// Frame buffer ring
module frame_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] word_data,
  input  logic         word_valid,
  output logic [5:0]   request_enable,
  output logic [5:0]   request_write,
  output logic [7:0]   request_address,
  output logic [191:0] request_data,
  input  logic [5:0]   macro_enable,
  input  logic [5:0]   macro_write,
  input  logic [7:0]   macro_address,
  input  logic [191:0] macro_data,
  output logic [383:0] macro_read_data,
  output logic         read_valid,
  output logic [191:0] read_word,
  output logic [191:0] held_word
);

  logic [8:0]   write_position;
  logic         request_valid;
  logic         request_bank;
  logic         read_pending;
  logic         read_bank;
  logic [191:0] bank_word [2];

  // Advance the write position on each word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (word_valid) begin
      write_position <= write_position + 9'd1;
    end
  end

  // Write one bank and read the other at the same address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= write_position[8];
    request_address <= write_position[7:0];
    request_data <= word_data;
  end

  assign request_enable = {6{request_valid}};
  assign request_write = request_bank ? 6'b111000 : 6'b000111;

  // Place the macros, bank b / 3 and bits 64 (b mod 3)
  for (genvar b = 0; b < 6; b++) begin : g_macro
    cpr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable[b]),
      .write      (macro_write[b]),
      .address    (macro_address),
      .write_data (macro_data[64*(b % 3) +: 64]),
      .read_data  (macro_read_data[64*b +: 64])
    );
  end

  assign bank_word[0] = macro_read_data[191:0];
  assign bank_word[1] = macro_read_data[383:192];

  // Follow the read through the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= request_valid;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= !request_bank;
  end

  // Keep the word read and the one before it
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_word <= bank_word[read_bank];
      held_word <= read_word;
    end
  end

endmodule
