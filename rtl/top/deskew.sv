// Deskew buffer of one lane
module deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] lane_data,
  input  logic         lane_valid,
  input  logic         lane_frame,
  input  logic         restart,
  input  logic         read,
  output logic         marked,
  output logic         marker_held,
  output logic         nonempty,
  output logic         behind,
  output logic         overflow,
  output logic [191:0] read_data,
  output logic         read_marker,
  input  logic         test_enable,
  input  logic         test_read,
  input  logic         test_write,
  input  logic [6:0]   test_address,
  input  logic         test_background,
  input  logic [2:0]   test_select,
  input  logic         test_clear,
  output logic [2:0]   test_fail
);

  logic [191:0]     word;
  logic             write;
  logic             marker_write;
  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       fill;
  logic             full;
  logic             marker_pending;
  logic [6:0]       marker_address;
  logic             marker_at_head;
  logic [7:0]       marker_count;
  logic             marker_overwritten;
  logic             marker_kept;
  logic [7:0]       kept_fill;
  logic             test_active;
  logic [2:0]       test_macro_read;
  logic [2:0]       test_macro_write;
  logic [6:0]       test_macro_address;
  logic [63:0]      test_macro_data;
  logic [2:0][63:0] macro_read_data;

  // Capture the lane's outputs after their crossing
  always_ff @(posedge clk) begin
    word <= lane_data;
  end

  // Drop the words while the collar owns the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      marker_write <= 1'b0;
    end else begin
      write <= lane_valid & ~test_enable;
      marker_write <= lane_valid & lane_frame & ~test_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Flag a write into a full buffer, and a lane without a marker or with at
  // most one word. A restart cycle counts the buffer again from its marker, so
  // it flags no overflow.
  assign overflow = write & full & ~read & ~restart;
  assign behind = ~marked | ~(|fill[7:1]);

  // Count the words from the newest marker to the newest write, up to the
  // 128 entries
  assign kept_fill = marker_write ? 8'd1 : marker_count + {7'd0, write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else if (marker_write || (write && !marker_count[7])) begin
      marker_count <= kept_fill;
    end
  end

  // Hold the newest marker until the aligned read takes it, a write lands on
  // its entry or the collar takes the macros
  assign marker_at_head = marker_pending & (read_pointer == marker_address);
  assign marker_overwritten = write & marker_count[7];
  assign marker_kept = ~test_enable & (marker_write | (marker_pending & ~marker_overwritten & ~(read & marker_at_head)));

  // Tell the control that a restart keeps a marker from an earlier cycle, so
  // that the read can start when it would have without the restart
  assign marker_held = marker_kept & ~marker_write;

  // Count the words from the marker on, and start each new alignment from the
  // marker that the buffer still holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= 1'b0;
      fill <= '0;
      nonempty <= 1'b0;
      full <= 1'b0;
      read_pointer <= '0;
    end else if (restart || !marked) begin
      marked <= marker_kept;
      fill <= kept_fill;
      nonempty <= marker_kept;
      full <= marker_kept & kept_fill[7];
      read_pointer <= (marker_pending && !marker_write) ? marker_address : write_pointer;
    end else begin
      if (write && !read && !full) begin
        fill <= fill + 8'd1;
      end else if (read && !write) begin
        fill <= fill - 8'd1;
      end
      nonempty <= write | (read ? |fill[7:1] : nonempty);
      full <= (write & ~read & (fill == 8'd127)) | (full & ~(read & ~write));
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
      read_marker <= 1'b0;
    end else begin
      marker_pending <= marker_kept;
      read_marker <= read & marker_at_head;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_write) begin
      marker_address <= write_pointer;
    end
  end

  // Hand the macros to the collar under test
  deskew_mbist u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (test_enable),
    .read          (test_read),
    .write         (test_write),
    .address       (test_address),
    .background    (test_background),
    .select        (test_select),
    .clear         (test_clear),
    .read_data     (macro_read_data),
    .active        (test_active),
    .macro_read    (test_macro_read),
    .macro_write   (test_macro_write),
    .macro_address (test_macro_address),
    .macro_data    (test_macro_data),
    .fail          (test_fail)
  );

  for (genvar macro = 0; macro < 3; macro++) begin : g_macro
    logic        macro_write_enable;
    logic [6:0]  macro_write_address;
    logic [63:0] macro_write_data;
    logic        macro_read_enable;
    logic [6:0]  macro_read_address;

    assign macro_write_enable = test_active ? test_macro_write[macro] : write;
    assign macro_write_address = test_active ? test_macro_address : write_pointer;
    assign macro_write_data = test_active ? test_macro_data : word[64 * macro +: 64];
    assign macro_read_enable = test_active ? test_macro_read[macro] : read;
    assign macro_read_address = test_active ? test_macro_address : read_pointer;

    cpr_regfile_128x64 u_regfile (
      .clk           (clk),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .read_enable   (macro_read_enable),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data[macro])
    );

    assign read_data[64 * macro +: 64] = macro_read_data[macro];
  end

endmodule
