// Top-level bench of cpr_top
`timescale 1ns/1ps

module cpr_top_tb;

  // Limits and constants
  localparam int MaxLines = 16384;
  localparam int MaxWords = 8192;
  localparam int MaxFrames = 32;
  localparam int FrameWords = 256;
  localparam int FlushCycles = 200;
  localparam logic [3:0] NodeNumber = 4'd1;
  localparam logic [31:0] IdValue = 32'h43505231;
  localparam logic [31:0] IdcodeValue = 32'h1C9A7001;
  localparam logic [31:0] ConfigReset = 32'h00000270;
  localparam real RingHalfNs = 4.0;
  localparam real RingDriveNs = 1.0;
  localparam real TckHalfNs = 10.0;
  localparam real CoreResetNs = 40.0;
  localparam real RingResetNs = 40.0;
  localparam real TapResetNs = 10.0;

  // Register addresses
  localparam logic [7:0] AddressId = 8'h00;
  localparam logic [7:0] AddressScratch = 8'h01;
  localparam logic [7:0] AddressTopStatus = 8'h04;
  localparam logic [7:0] AddressTopControl = 8'h05;

  // Instructions
  localparam logic [3:0] IrIdcode = 4'b0001;
  localparam logic [3:0] IrMbistControl = 4'b0100;
  localparam logic [3:0] IrMbistStatus = 4'b0101;
  localparam logic [3:0] IrBypass = 4'b1111;

  // Input sources
  localparam int SourceIdle = 0;
  localparam int SourceLines = 1;
  localparam int SourceJunk = 2;
  localparam int SourceStream = 3;

  // Case flags
  localparam int FlagOpenEnd = 1;
  localparam int FlagPollStatus = 2;
  localparam int FlagSilent = 4;
  localparam int FlagCut = 8;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [895:0] lane_data = '0;
  logic [3:0] lane_valid = '0;
  logic [767:0] fec_data;
  logic fec_valid;
  logic fec_frame;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_enable;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  cpr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_frame      (fec_frame),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .jtag_tck       (jtag_tck),
    .jtag_trst_n    (jtag_trst_n),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_tdo_enable(jtag_tdo_enable),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name = "offsets";
  string case_root = "tests/cases";
  real core_period_ns = 0.709;
  real core_high_ns = 0.355;
  real core_low_ns = 0.354;
  real watchdog_us = 0.0;
  bit lane_figure = 1'b0;
  int max_prints = 80;
  bit poll_log = 1'b0;
  string test_list [$];

  // Split a comma-separated list of test names
  function automatic void split_tests(input string text);
    int first;
    first = 0;
    test_list.delete();
    for (int place = 0; place <= text.len(); place++) begin
      if (place == text.len() || text[place] == ",") begin
        if (place > first) begin
          test_list.push_back(text.substr(first, place - 1));
        end
        first = place + 1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "offsets";
    end
    split_tests(test_name);
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.709;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 0.0;
    end
    lane_figure = $test$plusargs("lane_figure") ? 1'b1 : 1'b0;
    poll_log = $test$plusargs("poll_log") ? 1'b1 : 1'b0;
    if (!$value$plusargs("max_prints=%d", max_prints)) begin
      max_prints = 80;
    end
  end

  // Core clock at the requested period
  initial begin
    #0;
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // Ring clock, out of phase with the core clock
  initial begin
    #1.3;
    forever begin
      #(RingHalfNs);
      ring_clk = ~ring_clk;
    end
  end

  // Cycle counters
  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Errors and progress
  int error_count = 0;
  int print_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (print_count < max_prints) begin
      $display("[%10.3f ns] ERROR %s", $realtime, message);
    end else if (print_count == max_prints) begin
      $display("[%10.3f ns] ERROR (further messages suppressed)", $realtime);
    end
    print_count++;
  endfunction

  function automatic void note(input string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_bench();
    $display("errors: %0d", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // Random fill
  function automatic logic [895:0] random_lane_data();
    logic [895:0] value;
    for (int i = 0; i < 28; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [47:0] random_packet();
    logic [63:0] value;
    value = {$urandom, $urandom};
    return value[47:0];
  endfunction

  // Watchdog on simulated time
  initial begin
    real limit_us;
    #0;
    limit_us = watchdog_us;
    if (limit_us <= 0.0) begin
      foreach (test_list[index]) begin
        case (test_list[index])
          "ring": limit_us += 80.0;
          "tap": limit_us += 80.0;
          "mbist": limit_us += 120.0;
          "resets": limit_us += 120.0;
          "skew": limit_us += 60.0;
          "realign": limit_us += 60.0;
          "tap_update": limit_us += 60.0;
          default: limit_us += 40.0;
        endcase
      end
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, limit_us));
    finish_bench();
  end

  // Wait for a core edge, then a quarter period, so that changes land between edges
  task automatic core_mid();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Output checks on the FEC port

  bit core_checks = 1'b0;
  int reset_edges = 0;
  bit reset_window = 1'b1;

  function automatic bit has_minus_32(input logic [767:0] data);
    for (int k = 0; k < 128; k++) begin
      if (data[6*k +: 6] == 6'b100000) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check that fec_valid falls within 4 core cycles of each core reset
  always @(negedge core_rst_n) begin
    reset_edges = 0;
    reset_window = 1'b1;
  end

  always @(posedge core_clk) begin
    if (reset_window) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 4 && fec_valid !== 1'b0) begin
        fail($sformatf("fec_valid is %b %0d core cycles after core_rst_n fell", fec_valid, reset_edges + 1));
      end
      if (core_rst_n && reset_edges >= 4) begin
        reset_window <= 1'b0;
      end
    end
  end

  frame_needs_valid: assert property (@(posedge core_clk) disable iff (!core_checks) fec_frame |-> fec_valid)
    else fail("fec_frame high without fec_valid");

  no_minus_32: assert property (@(posedge core_clk) disable iff (!core_checks) fec_valid |-> !has_minus_32(fec_data))
    else fail("a 6-bit value of -32 on fec_data");

  fec_known: assert property (@(posedge core_clk) disable iff (!core_checks) !$isunknown({fec_valid, fec_frame}))
    else fail("fec_valid or fec_frame unknown");

  // Case vectors

  logic [899:0] input_mem [0:MaxLines-1];
  logic [195:0] expect_lane0 [0:MaxWords-1];
  logic [195:0] expect_lane1 [0:MaxWords-1];
  logic [195:0] expect_lane2 [0:MaxWords-1];
  logic [195:0] expect_lane3 [0:MaxWords-1];
  logic [31:0] meta_mem [0:31];

  string case_name = "";
  bit case_loaded = 1'b0;
  int case_lines = 0;
  int case_words [4];
  logic [31:0] case_status [4];
  logic [31:0] case_frequency [4];
  int case_skew [4];
  int frame_first [4][MaxFrames];
  int frame_length [4][MaxFrames];
  int frame_total [4];

  // Header word of each expected frame, and whether every lane releases that header
  localparam int MaxEvents = 64;
  int frame_header [4][MaxFrames];
  bit frame_common [4][MaxFrames];
  int common_first [4];
  int common_last [4];
  int common_total = 0;
  int lane_input_words [4];

  // LANE_STATUS after each detection, hit and loss, with the word that decides it
  int status_count [4];
  int status_word [4][MaxEvents];
  logic [31:0] status_value [4][MaxEvents];
  bit status_last_hit [4][MaxEvents];

  // Lowest score of a detection or hit, and highest score of a miss
  int case_lowest_hit = 0;
  int case_highest_miss = 0;

  // Headers that some lanes release and others do not, with the skew error bits they set
  int lone_count = 0;
  int lone_header [MaxFrames];
  logic [3:0] lone_lanes [MaxFrames];
  logic [3:0] lone_errors [MaxFrames];

  function automatic logic [195:0] expect_word(input int lane, input int index);
    case (lane)
      0: return expect_lane0[index];
      1: return expect_lane1[index];
      2: return expect_lane2[index];
      default: return expect_lane3[index];
    endcase
  endfunction

  task automatic load_expect(input int lane, input string path, input int words);
    string file;
    file = $sformatf("%sexpect_lane%0d.hex", path, lane);
    case (lane)
      0: begin
        expect_lane0[words-1] = '1;
        $readmemh(file, expect_lane0, 0, words - 1);
      end
      1: begin
        expect_lane1[words-1] = '1;
        $readmemh(file, expect_lane1, 0, words - 1);
      end
      2: begin
        expect_lane2[words-1] = '1;
        $readmemh(file, expect_lane2, 0, words - 1);
      end
      default: begin
        expect_lane3[words-1] = '1;
        $readmemh(file, expect_lane3, 0, words - 1);
      end
    endcase
    if (expect_word(lane, words - 1) === '1) begin
      fail($sformatf("case %s: %s holds fewer than %0d words", case_name, file, words));
      case_loaded = 1'b0;
    end
  endtask

  task automatic clear_case();
    case_lines = 0;
    for (int lane = 0; lane < 4; lane++) begin
      case_words[lane] = 0;
      frame_total[lane] = 0;
      case_status[lane] = '0;
      case_frequency[lane] = '0;
      common_first[lane] = 0;
      common_last[lane] = -1;
      lane_input_words[lane] = -1;
      status_count[lane] = 0;
    end
    common_total = 0;
    lone_count = 0;
    case_lowest_hit = 129;
    case_highest_miss = -1;
  endtask

  // Text helpers for case.txt
  function automatic int text_at(input string line, input string key, input int from);
    for (int place = from; place + key.len() <= line.len(); place++) begin
      if (line.substr(place, place + key.len() - 1) == key) begin
        return place;
      end
    end
    return -1;
  endfunction

  function automatic bit is_digit(input byte character);
    return character >= "0" && character <= "9";
  endfunction

  function automatic int number_after(input string line, input string key);
    int place;
    place = text_at(line, key, 0);
    if (place < 0) begin
      return -1;
    end
    place += key.len();
    if (place >= line.len() || !is_digit(line[place])) begin
      return -1;
    end
    return line.substr(place, line.len() - 1).atoi();
  endfunction

  // Score in parentheses at the end of a scored header
  function automatic int item_score(input string item);
    int place;
    place = text_at(item, "(", 0);
    if (place < 0 || place + 1 >= item.len() || !is_digit(item[place+1])) begin
      return -1;
    end
    return item.substr(place + 1, item.len() - 1).atoi();
  endfunction

  // Record the status that a lane shows from a decision word on
  function automatic void add_status(input int lane, input int word, input logic [31:0] value);
    int count;
    count = status_count[lane];
    if (count >= MaxEvents) begin
      fail($sformatf("case %s: lane %0d has more than %0d status changes", case_name, lane, MaxEvents));
      return;
    end
    status_word[lane][count] = word;
    status_value[lane][count] = value;
    status_last_hit[lane][count] = 1'b0;
    status_count[lane] = count + 1;
  endfunction

  // Read the locks from case.txt, where the bench takes these lines.
  //   "Lane N: W words, ..." starts lane N, whose input holds W valid words.
  //   "  expected lock: hypothesis H (k K, m M, ...) at offset O, header word A, score S" gives each lock in turn.
  //   "  headers scored in lock: hit k' R (S), miss (S), loss of lock, ..." lists the headers scored after each
  //   detection, 256 words apart. A loss ends a lock, and the next lock of the lane follows.
  //   "  released frames at header words: A, B, ..." lists the frames that the lane releases. A lock releases
  //   its detected frame and every hit whose header comes once the estimators have settled.
  // Each detection and hit is decided 4 words after its header word.
  task automatic read_description(input string path);
    int file;
    string line;
    string item;
    int lane;
    int lock_count;
    int lock_header [MaxFrames];
    int lock_hypothesis [MaxFrames];
    int lock_offset [MaxFrames];
    int released [4][MaxFrames];
    int released_count [4];
    bit listed [4];
    int lock;
    int header;
    int scored;
    int step;
    int last_hit;
    int position;
    int stop;
    int length;
    int number;
    int score;
    int other;
    bit found;
    bit everywhere;
    logic [31:0] value;
    logic [3:0] lanes;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open %s", case_name, path));
      case_loaded = 1'b0;
      return;
    end
    lane = -1;
    lock_count = 0;
    for (int index = 0; index < 4; index++) begin
      released_count[index] = 0;
      listed[index] = 1'b0;
    end

    // Take the lane lines, the locks and the scored headers
    while ($fgets(line, file) != 0) begin
      while (line.len() > 0 && (line[line.len()-1] == 8'h0A || line[line.len()-1] == 8'h0D)) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() > 7 && line.substr(0, 4) == "Lane " && is_digit(line[5]) && line[6] == ":") begin
        lane = line.substr(5, 5).atoi();
        if (lane > 3) begin
          fail($sformatf("case %s: %s names lane %0d", case_name, path, lane));
          break;
        end
        lane_input_words[lane] = number_after(line, ": ");
        lock_count = 0;
      end else if (lane >= 0 && text_at(line, "  expected lock: hypothesis ", 0) == 0) begin
        if (lock_count >= MaxFrames) begin
          fail($sformatf("case %s: lane %0d has more than %0d locks", case_name, lane, MaxFrames));
          break;
        end
        lock_hypothesis[lock_count] = number_after(line, "hypothesis ");
        lock_offset[lock_count] = number_after(line, "at offset ");
        lock_header[lock_count] = number_after(line, "header word ");
        score = number_after(line, "score ");
        if (lock_hypothesis[lock_count] < 0 || lock_hypothesis[lock_count] > 15 || lock_offset[lock_count] < 0 ||
            lock_offset[lock_count] > 7 || lock_header[lock_count] < 0 || score < 0) begin
          fail($sformatf("case %s: unread lock line \"%s\"", case_name, line));
        end
        case_lowest_hit = score < case_lowest_hit ? score : case_lowest_hit;
        lock_count++;
      end else if (lane >= 0 && text_at(line, "  headers scored in lock: ", 0) == 0) begin

        // Start each lock at its detection
        value = '0;
        lock = 0;
        header = -1;
        step = 1;
        last_hit = -1;
        if (lock_count > 0) begin
          header = lock_header[0];
          value[0] = 1'b1;
          value[7:4] = 4'(lock_hypothesis[0]);
          value[10:8] = 3'(lock_offset[0]);
          add_status(lane, header + 4, value);
        end

        // Walk the scored headers, 256 words apart
        position = text_at(line, ": ", 0) + 2;
        while (position < line.len()) begin
          stop = text_at(line, ", ", position);
          if (stop < 0) begin
            stop = line.len();
          end
          item = line.substr(position, stop - 1);
          position = stop + 2;
          if (item == "none") begin
            continue;
          end
          if (header < 0) begin
            fail($sformatf("case %s: lane %0d scores \"%s\" outside a lock", case_name, lane, item));
            break;
          end
          scored = header + FrameWords * step;
          score = item_score(item);
          if (item.len() > 7 && item.substr(0, 6) == "hit k' " && is_digit(item[7]) && score >= 0) begin
            case_lowest_hit = score < case_lowest_hit ? score : case_lowest_hit;
            value[13:12] = 2'(item.substr(7, 7).atoi());
            add_status(lane, scored + 4, value);
            last_hit = status_count[lane] - 1;
            step++;
          end else if (item.substr(0, 4) == "miss " && score >= 0) begin
            case_highest_miss = score > case_highest_miss ? score : case_highest_miss;
            step++;
          end else if (item == "loss of lock") begin
            value[0] = 1'b0;
            value[23:16] = value[23:16] == 8'hFF ? 8'hFF : value[23:16] + 8'h1;
            add_status(lane, scored - FrameWords + 4, value);
            if (last_hit >= 0) begin
              status_last_hit[lane][last_hit] = 1'b1;
            end
            last_hit = -1;
            lock++;
            header = -1;
            if (lock < lock_count) begin
              header = lock_header[lock];
              step = 1;
              value[0] = 1'b1;
              value[7:4] = 4'(lock_hypothesis[lock]);
              value[10:8] = 3'(lock_offset[lock]);
              add_status(lane, header + 4, value);
            end
          end else begin
            fail($sformatf("case %s: lane %0d has the unread score \"%s\"", case_name, lane, item));
          end
        end
        if (last_hit >= 0) begin
          status_last_hit[lane][last_hit] = 1'b1;
        end
        if (lock < lock_count - 1) begin
          fail($sformatf("case %s: lane %0d lists %0d locks, and its scores end the lock %0d", case_name, lane,
                         lock_count, lock));
        end
      end else if (lane >= 0 && text_at(line, "  released frames at header words: ", 0) == 0) begin

        // Take the released frames in order
        listed[lane] = 1'b1;
        position = text_at(line, ": ", 0) + 2;
        while (position < line.len()) begin
          stop = text_at(line, ", ", position);
          if (stop < 0) begin
            stop = line.len();
          end
          item = line.substr(position, stop - 1);
          position = stop + 2;
          if (item == "none") begin
            continue;
          end
          if (!is_digit(item[0])) begin
            fail($sformatf("case %s: lane %0d has the unread released frame \"%s\"", case_name, lane, item));
            break;
          end
          if (released_count[lane] >= MaxFrames) begin
            fail($sformatf("case %s: lane %0d releases more than %0d frames", case_name, lane, MaxFrames));
            break;
          end
          released[lane][released_count[lane]++] = item.atoi();
        end
      end
    end
    $fclose(file);

    // Give each expected frame its header word, and check that the released frames and the expected words agree
    for (int index = 0; index < 4; index++) begin
      if (lane_input_words[index] < 0 || !listed[index]) begin
        fail($sformatf("case %s: %s has no %s for lane %0d", case_name, path,
                       lane_input_words[index] < 0 ? "line" : "list of released frames", index));
        case_loaded = 1'b0;
        continue;
      end
      if (frame_total[index] > released_count[index]) begin
        fail($sformatf("case %s: lane %0d expects %0d frames, and %s releases %0d", case_name, index,
                       frame_total[index], path, released_count[index]));
        case_loaded = 1'b0;
      end
      for (int frame = 0; frame < released_count[index]; frame++) begin
        length = lane_input_words[index] - (released[index][frame] + FrameWords + 1);
        length = length > FrameWords ? FrameWords : length;
        if (frame < frame_total[index]) begin
          frame_header[index][frame] = released[index][frame];
          if (frame_length[index][frame] != length) begin
            fail($sformatf("case %s: lane %0d frame %0d (header word %0d) has %0d expected words, %0d by %s",
                           case_name, index, frame, released[index][frame], frame_length[index][frame], length, path));
            case_loaded = 1'b0;
          end
        end else if (length > 0) begin
          fail($sformatf("case %s: lane %0d lacks the expected words of the frame at header word %0d", case_name,
                         index, released[index][frame]));
          case_loaded = 1'b0;
        end
      end
    end
    if (!case_loaded) begin
      return;
    end

    // Find the headers that every lane releases, and the others in order
    for (int index = 0; index < 4; index++) begin
      common_first[index] = frame_total[index];
      common_last[index] = -1;
      for (int frame = 0; frame < frame_total[index]; frame++) begin
        everywhere = 1'b1;
        lanes = '0;
        for (other = 0; other < 4; other++) begin
          found = 1'b0;
          for (int look = 0; look < frame_total[other]; look++) begin
            if (frame_header[other][look] == frame_header[index][frame]) begin
              found = 1'b1;
            end
          end
          lanes[other] = found;
          everywhere &= found;
        end
        frame_common[index][frame] = everywhere;
        if (everywhere) begin
          if (common_first[index] == frame_total[index]) begin
            common_first[index] = frame;
          end
          common_last[index] = frame;
          if (index == 0) begin
            common_total++;
          end
        end else begin
          found = 1'b0;
          for (int look = 0; look < lone_count; look++) begin
            if (lone_header[look] == frame_header[index][frame]) begin
              found = 1'b1;
            end
          end
          if (!found && lone_count < MaxFrames) begin
            number = lone_count;
            while (number > 0 && lone_header[number-1] > frame_header[index][frame]) begin
              lone_header[number] = lone_header[number-1];
              lone_lanes[number] = lone_lanes[number-1];
              number--;
            end
            lone_header[number] = frame_header[index][frame];
            lone_lanes[number] = lanes;
            lone_count++;
          end
        end
      end
    end
  endtask

  task automatic load_case_now(input string name);
    string path;
    int count;
    logic [195:0] word;
    case_name = name;
    case_loaded = 1'b1;
    clear_case();
    path = {case_root, "/", name, "/"};

    // Read the counts
    foreach (meta_mem[i]) begin
      meta_mem[i] = '1;
    end
    $readmemh({path, "meta.hex"}, meta_mem, 0, 17);
    if (meta_mem[0] === '1 || meta_mem[17] === '1) begin
      fail($sformatf("case %s: %smeta.hex is missing or short", name, path));
      case_loaded = 1'b0;
      return;
    end
    case_lines = meta_mem[0];
    for (int lane = 0; lane < 4; lane++) begin
      case_words[lane] = meta_mem[1 + lane];
      case_status[lane] = meta_mem[5 + lane];
      case_frequency[lane] = meta_mem[9 + lane];
      case_skew[lane] = meta_mem[13 + lane];
    end
    if (case_lines < 1 || case_lines > MaxLines) begin
      fail($sformatf("case %s: %0d input lines, the bench holds 1 to %0d", name, case_lines, MaxLines));
      case_loaded = 1'b0;
      clear_case();
      return;
    end

    // Read the input lines
    input_mem[case_lines-1] = '1;
    $readmemh({path, "input.hex"}, input_mem, 0, case_lines - 1);
    if (input_mem[case_lines-1] === '1) begin
      fail($sformatf("case %s: input.hex holds fewer than %0d lines", name, case_lines));
      case_loaded = 1'b0;
    end

    // Read the expected words and find their frames
    for (int lane = 0; lane < 4; lane++) begin
      if (case_words[lane] > MaxWords) begin
        fail($sformatf("case %s: lane %0d expects %0d words, the bench holds %0d", name, lane, case_words[lane], MaxWords));
        case_words[lane] = 0;
        case_loaded = 1'b0;
      end
      if (case_words[lane] > 0) begin
        load_expect(lane, path, case_words[lane]);
      end
      for (int index = 0; index < case_words[lane]; index++) begin
        word = expect_word(lane, index);
        if (word[195:193] != 3'b000) begin
          fail($sformatf("case %s: lane %0d expected word %0d has bits 195:193 set", name, lane, index));
        end
        if (word[192] || frame_total[lane] == 0) begin
          if (!word[192]) begin
            fail($sformatf("case %s: lane %0d expected words start without a frame marker", name, lane));
          end
          count = frame_total[lane];
          if (count >= MaxFrames) begin
            fail($sformatf("case %s: lane %0d has more than %0d frames", name, lane, MaxFrames));
            break;
          end
          frame_first[lane][count] = index;
          frame_length[lane][count] = 0;
          frame_total[lane] = count + 1;
        end
        frame_length[lane][frame_total[lane]-1]++;
      end
      for (int frame = 0; frame < frame_total[lane]; frame++) begin
        if (frame_length[lane][frame] > FrameWords ||
            (frame_length[lane][frame] < FrameWords && frame != frame_total[lane] - 1)) begin
          fail($sformatf("case %s: lane %0d frame %0d has %0d words", name, lane, frame, frame_length[lane][frame]));
        end
      end
    end

    // Find the header word of every frame
    read_description({path, "case.txt"});
    note($sformatf("case %s (number %0d): %0d lines, frames %0d %0d %0d %0d, skew %0d %0d %0d %0d",
                   name, meta_mem[17], case_lines, frame_total[0], frame_total[1], frame_total[2], frame_total[3],
                   case_skew[0], case_skew[1], case_skew[2], case_skew[3]));
    note($sformatf("case %s: %0d frames on every lane, %0d headers released by some lanes alone", name, common_total,
                   lone_count));
  endtask

  // Cases load in one process, so that the loading code exists once
  int load_posted = 0;
  int load_served = 0;
  string load_name = "";

  initial begin
    forever begin
      wait (load_posted != load_served);
      load_case_now(load_name);
      load_served++;
    end
  end

  task automatic load_case(input string name);
    wait (load_posted == load_served);
    load_name = name;
    load_posted++;
    wait (load_posted == load_served);
  endtask

  // Compare engine on the FEC port

  bit compare_on = 1'b0;
  bit compare_silent = 1'b0;
  bit open_end = 1'b0;
  bit allow_cut = 1'b0;
  int open_words = -1;
  int lane_frame [4];
  int lane_next [4];
  int lane_bad [4];
  logic [195:0] capture [4][FrameWords];
  int frames_checked = 0;
  int words_checked = 0;
  int partial_frames = 0;
  int last_words = 0;
  int last_frame [4];
  bit seen_first = 1'b0;
  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;
  longint valid_cycles = 0;

  task automatic compare_begin(input int flags);
    compare_silent = (flags & FlagSilent) != 0;
    open_end = (flags & FlagOpenEnd) != 0;
    allow_cut = (flags & (FlagOpenEnd | FlagCut)) != 0;
    open_words = -1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_frame[lane] = -1;
      lane_next[lane] = -1;
      lane_bad[lane] = 0;
      last_frame[lane] = -1;
    end
    frames_checked = 0;
    words_checked = 0;
    partial_frames = 0;
    last_words = 0;
    seen_first = 1'b0;
    first_valid_cycle = -1;
    last_valid_cycle = -1;
    valid_cycles = 0;
    compare_on = 1'b1;
  endtask

  function automatic string word_text(input logic [195:0] word);
    return $sformatf("%h", word[192:0]);
  endfunction

  // Find the expected frame of a lane whose first words equal the capture
  function automatic int search_frame(input int lane, input int words);
    bit same;
    for (int frame = 0; frame < frame_total[lane]; frame++) begin
      if (frame_length[lane][frame] >= words) begin
        same = 1'b1;
        for (int index = 0; index < words && same; index++) begin
          if (capture[lane][index] !== expect_word(lane, frame_first[lane][frame] + index)) begin
            same = 1'b0;
          end
        end
        if (same) begin
          return frame;
        end
      end
    end
    return -1;
  endfunction

  // Tell where a capture departs from the frame it most likely is
  function automatic void explain_miss(input int lane, input int words, input int guess);
    if (guess < 0 || guess >= frame_total[lane]) begin
      fail($sformatf("lane %0d: aligned frame of %0d words matches none of the %0d expected frames",
                     lane, words, frame_total[lane]));
      return;
    end
    for (int index = 0; index < words; index++) begin
      if (index >= frame_length[lane][guess]) begin
        fail($sformatf("lane %0d: aligned frame matches no expected frame, and frame %0d ends after %0d words",
                       lane, guess, frame_length[lane][guess]));
        return;
      end
      if (capture[lane][index] !== expect_word(lane, frame_first[lane][guess] + index)) begin
        fail($sformatf("lane %0d: aligned frame matches no expected frame; against frame %0d, word %0d is %s, expected %s",
                       lane, guess, index, word_text(capture[lane][index]),
                       word_text(expect_word(lane, frame_first[lane][guess] + index))));
        return;
      end
    end
  endfunction

  function automatic void open_frame();
    for (int lane = 0; lane < 4; lane++) begin
      lane_bad[lane] = 0;
      lane_frame[lane] = -1;
      if (lane_next[lane] >= 0) begin
        if (lane_next[lane] < frame_total[lane]) begin
          lane_frame[lane] = lane_next[lane];
        end else begin
          fail($sformatf("lane %0d: an aligned frame beyond the %0d expected ones", lane, frame_total[lane]));
        end
      end
    end
    open_words = 0;
  endfunction

  // Next frame of a lane that every lane releases, or the lane's frame count when none is left
  function automatic int next_common(input int lane, input int frame);
    for (int next = frame + 1; next < frame_total[lane]; next++) begin
      if (frame_common[lane][next]) begin
        return next;
      end
    end
    return frame_total[lane];
  endfunction

  function automatic void close_frame(input bit complete, input bit final_frame);
    int words;
    int header [4];
    bit paired;
    words = open_words;
    paired = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_frame[lane] < 0) begin
        lane_frame[lane] = search_frame(lane, words);
        if (lane_frame[lane] < 0) begin
          explain_miss(lane, words, lane_next[lane] >= 0 ? lane_next[lane] : last_frame[lane] + 1);
        end
      end
      if (lane_frame[lane] < 0 || lane_bad[lane] != 0) begin
        paired = 1'b0;
      end
    end

    // Pair frames of the same header word
    if (paired) begin
      for (int lane = 0; lane < 4; lane++) begin
        header[lane] = frame_header[lane][lane_frame[lane]];
      end
      if (header[1] != header[0] || header[2] != header[0] || header[3] != header[0]) begin
        fail($sformatf("aligned frame pairs the frames of header words %0d %0d %0d %0d of the four lanes",
                       header[0], header[1], header[2], header[3]));
      end
      if (!seen_first) begin
        note($sformatf("first aligned frame: lane frames %0d %0d %0d %0d, header words %0d %0d %0d %0d",
                       lane_frame[0], lane_frame[1], lane_frame[2], lane_frame[3], header[0], header[1], header[2],
                       header[3]));
        if (!allow_cut) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_frame[lane] != common_first[lane]) begin
              fail($sformatf("lane %0d: first aligned frame is expected frame %0d, but frame %0d is the first that every lane has",
                             lane, lane_frame[lane], common_first[lane]));
            end
          end
        end
      end
    end
    seen_first = 1'b1;

    // Count and remember the frame
    if (complete) begin
      frames_checked++;
    end else if (!final_frame) begin
      partial_frames++;
      if (allow_cut) begin
        note($sformatf("aligned frame cut after %0d words", words));
      end else begin
        fail($sformatf("aligned frame cut after %0d words", words));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      last_frame[lane] = lane_frame[lane];
      lane_next[lane] = (complete && lane_frame[lane] >= 0 && lane_bad[lane] == 0) ? next_common(lane, lane_frame[lane]) : -1;
    end
    last_words = words;
    open_words = -1;
  endfunction

  // Close the comparison and check that every lane got to its last word
  bit close_request = 1'b0;
  int close_min_frames = 0;

  function automatic void finish_compare(input int min_frames);
    int shortest;
    compare_on = 1'b0;
    if (compare_silent || common_total == 0) begin
      check(valid_cycles == 0, $sformatf("%0d words released where none may be", valid_cycles));
      note($sformatf("case %s: no word released, as expected", case_name));
      return;
    end
    if (open_words > 0) begin
      close_frame(1'b0, 1'b1);
    end
    if (!open_end) begin
      shortest = FrameWords;
      for (int lane = 0; lane < 4; lane++) begin
        if (frame_length[lane][common_last[lane]] < shortest) begin
          shortest = frame_length[lane][common_last[lane]];
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (last_frame[lane] != common_last[lane]) begin
          fail($sformatf("lane %0d: output ended in expected frame %0d, and frame %0d of %0d is the last that every lane has",
                         lane, last_frame[lane], common_last[lane], frame_total[lane]));
        end
      end
      check(last_words == shortest, $sformatf("last aligned frame has %0d words, expected %0d", last_words, shortest));
    end
    check(frames_checked >= min_frames, $sformatf("%0d whole aligned frames checked, expected at least %0d",
                                                  frames_checked, min_frames));
    note($sformatf("case %s: compared %0d aligned frames (%0d words, %0d cut)%s", case_name, frames_checked,
                   words_checked, partial_frames, valid_cycles == 0 ? "" :
                   $sformatf(", the last word %0d cycles after the last line", last_valid_cycle - lines_end_cycle)));
  endfunction

  task automatic compare_end(input int min_frames);
    close_min_frames = min_frames;
    close_request = 1'b1;
    wait (close_request == 1'b0);
  endtask

  always @(posedge core_clk) begin
    logic [195:0] word;
    logic [195:0] wanted;
    int frame;
    if (compare_on && fec_valid === 1'b1) begin
      if (first_valid_cycle < 0) begin
        first_valid_cycle = core_cycle;
      end
      last_valid_cycle = core_cycle;
      valid_cycles++;
      if (compare_silent) begin
        if (valid_cycles == 1) begin
          fail("fec_valid high where no word may be released");
        end
      end else begin
        if (fec_frame === 1'b1) begin
          if (open_words > 0) begin
            close_frame(1'b0, 1'b0);
          end
          open_frame();
        end
        if (open_words < 0) begin
          fail("fec_valid high outside an aligned frame");
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            word = {3'b000, fec_frame, fec_data[192*lane +: 192]};
            capture[lane][open_words] = word;
            frame = lane_frame[lane];
            if (frame >= 0) begin
              if (open_words >= frame_length[lane][frame]) begin
                lane_bad[lane]++;
                fail($sformatf("lane %0d frame %0d: word %0d beyond the %0d expected", lane, frame, open_words,
                               frame_length[lane][frame]));
              end else begin
                wanted = expect_word(lane, frame_first[lane][frame] + open_words);
                if (word !== wanted) begin
                  lane_bad[lane]++;
                  if (lane_bad[lane] <= 2) begin
                    fail($sformatf("lane %0d frame %0d word %0d: got %s expected %s", lane, frame, open_words,
                                   word_text(word), word_text(wanted)));
                  end
                end
              end
            end
          end
          words_checked++;
          open_words++;
          if (open_words == FrameWords) begin
            close_frame(1'b1, 1'b0);
          end
        end
      end
    end
    if (close_request) begin
      finish_compare(close_min_frames);
      close_request = 1'b0;
    end
  end

  // QPSK streams made in the bench

  // Header indices q of symbols 0 to 31, two bits each, symbol 0 lowest
  localparam logic [63:0] HeaderX = 64'h61E44C4313C12036;
  localparam logic [63:0] HeaderY = 64'h3D9C2EE15AFBD024;
  localparam int FrameSymbols = 2048;
  localparam int HeaderSymbols = 32;
  localparam real PhaseTurn = 65536.0;
  localparam real Pi = 3.14159265358979;

  int stream_header_word [4] = '{0, 0, 0, 0};
  int stream_offset [4] = '{0, 0, 0, 0};
  real stream_phase [4] = '{0.0, 0.0, 0.0, 0.0};
  real stream_frequency = 0.0;
  real stream_amplitude = 45.0;
  real stream_noise = 0.0;
  logic [31:0] stream_seed = 32'h0;
  int stream_words = 0;
  int stream_cycles = 0;
  int stream_idle_period = 0;
  realtime stream_start_time = -1.0;

  // Payload point of a frame, the same wherever it is asked for
  function automatic logic [1:0] payload_point(input int lane, input int frame, input int polarization,
                                               input int index);
    logic [31:0] value;
    value = stream_seed ^ (32'(lane) * 32'h9E37_79B1) ^ (32'(frame) * 32'h85EB_CA77) ^
            (32'(polarization) * 32'hC2B2_AE3D) ^ (32'(index) * 32'h27D4_EB2F);
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    value *= 32'h297A_2D39;
    value ^= value >> 15;
    return value[1:0];
  endfunction

  function automatic logic [1:0] sent_point(input int lane, input int frame, input int polarization,
                                            input int index);
    if (index < HeaderSymbols) begin
      return polarization == 0 ? HeaderX[2*index +: 2] : HeaderY[2*index +: 2];
    end
    return payload_point(lane, frame, polarization, index);
  endfunction

  // Frames whose header a lane has been sent so far, or 0 before the first
  function automatic int stream_frames_sent(input int lane);
    int symbols;
    symbols = 8 * stream_words - (8 * stream_header_word[lane] + stream_offset[lane]);
    return symbols <= 0 ? 0 : (symbols + FrameSymbols - 1) / FrameSymbols;
  endfunction

  function automatic void gaussian_pair(output real first, output real second);
    real uniform_a;
    real uniform_b;
    real radius;
    uniform_a = (real'($urandom) + 1.0) / 4294967297.0;
    uniform_b = real'($urandom) / 4294967296.0;
    radius = $sqrt(-2.0 * $ln(uniform_a));
    first = radius * $cos(2.0 * Pi * uniform_b);
    second = radius * $sin(2.0 * Pi * uniform_b);
  endfunction

  function automatic logic [6:0] clip7(input real value);
    int level;
    level = int'(value);
    level = level > 63 ? 63 : level < -64 ? -64 : level;
    return 7'(level);
  endfunction

  // Word of every lane: each symbol's point on the lane's carrier, with noise on I and Q
  function automatic logic [895:0] stream_word(input int word);
    logic [895:0] value;
    longint symbol;
    longint relative;
    int frame;
    int index;
    logic [1:0] point;
    real sign_i;
    real sign_q;
    real phase;
    real angle;
    real noise_i;
    real noise_q;
    real level_i;
    real level_q;
    for (int lane = 0; lane < 4; lane++) begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        for (int position = 0; position < 8; position++) begin
          symbol = 8 * longint'(word) + longint'(position);
          relative = symbol - 8 * longint'(stream_header_word[lane]) - longint'(stream_offset[lane]);
          if (relative < 0) begin
            frame = -1;
            index = int'(relative + longint'(FrameSymbols));
          end else begin
            frame = int'(relative / longint'(FrameSymbols));
            index = int'(relative % longint'(FrameSymbols));
          end
          point = sent_point(lane, frame, polarization, index);
          sign_i = (point == 2'd0 || point == 2'd3) ? 1.0 : -1.0;
          sign_q = point < 2'd2 ? 1.0 : -1.0;
          phase = stream_phase[lane] + stream_frequency * real'(symbol);
          phase = phase - PhaseTurn * $floor(phase / PhaseTurn);
          angle = 2.0 * Pi * phase / PhaseTurn;
          gaussian_pair(noise_i, noise_q);
          level_i = stream_amplitude * (sign_i * $cos(angle) - sign_q * $sin(angle)) + stream_noise * noise_i;
          level_q = stream_amplitude * (sign_i * $sin(angle) + sign_q * $cos(angle)) + stream_noise * noise_q;
          value[224*lane + 112*polarization + 14*position +: 14] = {clip7(level_i), clip7(level_q)};
        end
      end
    end
    return value;
  endfunction

  // Draw lane 0's carrier phase, offset and first header word. The other lanes copy them when shared, or
  // draw their own phase and offset and start their frames lag_low to lag_high words after lane 0. A
  // header_phase of 0 or more sets lane 0's start phase so that its first header symbol has that phase.
  // The plusargs stream_header, stream_offset and stream_phase replace the draws, to repeat a run.
  function automatic void stream_setup(input real frequency, input real noise, input int first_low, input int first_high,
                                       input bit shared, input int lag_low, input int lag_high,
                                       input real header_phase);
    int value;
    real phase;
    stream_seed = $urandom;
    stream_frequency = frequency;
    stream_noise = noise;
    stream_amplitude = 45.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane > 0 && shared) begin
        stream_phase[lane] = stream_phase[0];
        stream_offset[lane] = stream_offset[0];
        stream_header_word[lane] = stream_header_word[0];
      end else begin
        stream_phase[lane] = real'($urandom % 65536);
        stream_offset[lane] = $urandom % 8;
        if (lane == 0) begin
          stream_header_word[lane] = first_low + int'($urandom % (first_high - first_low + 1));
          if (header_phase >= 0.0) begin
            phase = header_phase - frequency * real'(8 * stream_header_word[0] + stream_offset[0]);
            stream_phase[lane] = phase - PhaseTurn * $floor(phase / PhaseTurn);
          end
        end else begin
          stream_header_word[lane] = stream_header_word[0] + lag_low + int'($urandom % (lag_high - lag_low + 1));
        end
      end
      if ($value$plusargs("stream_phase=%d", value)) begin
        stream_phase[lane] = real'(value);
      end
      if ($value$plusargs("stream_offset=%d", value)) begin
        stream_offset[lane] = value;
      end
    end
    if ($value$plusargs("stream_header=%d", value)) begin
      for (int lane = 3; lane >= 0; lane--) begin
        stream_header_word[lane] += value - stream_header_word[0];
      end
    end
    note($sformatf("stream: %0.1f phase units a symbol, amplitude %0.0f, noise sigma %0.1f, seed %h", stream_frequency,
                   stream_amplitude, stream_noise, stream_seed));
    note($sformatf("stream: header words %0d %0d %0d %0d, offsets %0d %0d %0d %0d, phases %0.0f %0.0f %0.0f %0.0f",
                   stream_header_word[0], stream_header_word[1], stream_header_word[2], stream_header_word[3],
                   stream_offset[0], stream_offset[1], stream_offset[2], stream_offset[3], stream_phase[0],
                   stream_phase[1], stream_phase[2], stream_phase[3]));
  endfunction

  // Time at which word W of the stream is sampled at lane_data
  function automatic realtime stream_word_time(input int word);
    int cycle;
    cycle = word;
    if (stream_idle_period > 1) begin
      cycle += word / (stream_idle_period - 1);
    end
    return stream_start_time + real'(cycle + 1) * core_period_ns;
  endfunction

  // Lane input driver

  int drive_source = SourceIdle;
  int drive_index = 0;
  int drive_passes = 0;
  realtime line0_time = -1.0;
  longint lines_end_cycle = -1;
  int lane_words_driven [4] = '{0, 0, 0, 0};

  // Drive one line, a junk word or an idle cycle at every core edge
  always @(posedge core_clk) begin
    case (drive_source)
      SourceLines: begin
        lane_valid <= input_mem[drive_index][899:896];
        lane_data <= input_mem[drive_index][895:0];
        for (int lane = 0; lane < 4; lane++) begin
          lane_words_driven[lane] += int'(input_mem[drive_index][896+lane]);
        end
        if (drive_index == 0 && line0_time < 0.0) begin
          line0_time = $realtime;
        end
        drive_index++;
        if (drive_index >= case_lines) begin
          drive_index = 0;
          drive_passes--;
          if (drive_passes <= 0) begin
            drive_source = SourceIdle;
            lines_end_cycle = core_cycle;
          end
        end
      end
      SourceJunk: begin
        lane_valid <= 4'b1111;
        lane_data <= random_lane_data();
      end
      SourceStream: begin
        if (stream_cycles == 0) begin
          stream_start_time = $realtime;
        end

        // Leave the last cycle of each idle period empty on every lane
        if (stream_idle_period > 1 && stream_cycles % stream_idle_period == stream_idle_period - 1) begin
          lane_valid <= 4'b0000;
        end else begin
          lane_valid <= 4'b1111;
          lane_data <= stream_word(stream_words);
          stream_words++;
        end
        stream_cycles++;
      end
      default: begin
        lane_valid <= 4'b0000;
        lane_data <= random_lane_data();
      end
    endcase
  end

  function automatic bit playing();
    return drive_source == SourceLines;
  endfunction

  // Start the lines between edges, so that line 0 goes out on the next edge
  task automatic start_lines(input int passes);
    core_mid();
    line0_time = -1.0;
    drive_index = 0;
    lane_words_driven = '{0, 0, 0, 0};
    drive_passes = passes;
    drive_source = SourceLines;
  endtask

  task automatic wait_lines();
    while (drive_source == SourceLines) begin
      @(posedge core_clk);
    end
  endtask

  task automatic stop_lines();
    core_mid();
    drive_source = SourceIdle;
  endtask

  // Check of the stream's frames on the FEC port

  localparam int MaxAligned = 64;
  localparam int IdentifyFirst = 4;
  localparam int IdentifyWords = 8;

  bit stream_check = 1'b0;
  bit stream_gap_rule = 1'b0;
  bit stream_gap = 1'b1;
  int stream_stop_after = 0;
  int stream_open = -1;
  logic [31:0] stream_got [4][FrameWords];
  int aligned_count = 0;
  realtime aligned_time [MaxAligned];
  int aligned_length [MaxAligned];
  int aligned_frame [MaxAligned][4];
  int aligned_wrong [MaxAligned][4];
  int stream_wrong_total = 0;
  int stream_symbols_checked = 0;
  localparam int MaxGaps = 256;
  int gap_count = 0;
  realtime gap_time [MaxGaps];

  // Points of one lane's output word from the signs of I and Q, X in bits 0 to 15, Y in 16 to 31
  function automatic logic [31:0] output_points(input logic [191:0] word);
    logic [31:0] points;
    logic negative_i;
    logic negative_q;
    for (int polarization = 0; polarization < 2; polarization++) begin
      for (int position = 0; position < 8; position++) begin
        negative_i = word[96*polarization + 12*position + 11];
        negative_q = word[96*polarization + 12*position + 5];
        points[16*polarization + 2*position +: 2] = {negative_q, negative_i ^ negative_q};
      end
    end
    return points;
  endfunction

  // Symbols of a received word that differ from word W of a sent frame
  function automatic int wrong_symbols(input int lane, input int frame, input int word, input logic [31:0] points);
    int count;
    count = 0;
    for (int polarization = 0; polarization < 2; polarization++) begin
      for (int position = 0; position < 8; position++) begin
        if (points[16*polarization + 2*position +: 2] !== sent_point(lane, frame, polarization, 8 * word + position)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Take the sent frame that the payload words after the header match best
  function automatic int identify_frame(input int lane, input int words);
    int best;
    int best_count;
    int count;
    int last;
    if (words <= IdentifyFirst) begin
      return -1;
    end
    last = words < IdentifyFirst + IdentifyWords ? words : IdentifyFirst + IdentifyWords;
    best = 0;
    best_count = -1;
    for (int frame = 0; frame < stream_frames_sent(lane); frame++) begin
      count = 0;
      for (int word = IdentifyFirst; word < last; word++) begin
        count += wrong_symbols(lane, frame, word, stream_got[lane][word]);
      end
      if (best_count < 0 || count < best_count) begin
        best = frame;
        best_count = count;
      end
    end
    return best;
  endfunction

  function automatic void stream_close();
    int words;
    int wrong;
    int frame [4];
    string text;
    words = stream_open;
    stream_open = -1;
    if (words <= 0) begin
      return;
    end
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      frame[lane] = identify_frame(lane, words);
      wrong = 0;
      for (int word = 0; word < words; word++) begin
        wrong += wrong_symbols(lane, frame[lane], word, stream_got[lane][word]);
      end
      stream_wrong_total += wrong;
      stream_symbols_checked += 16 * words;
      if (aligned_count < MaxAligned) begin
        aligned_frame[aligned_count][lane] = frame[lane];
        aligned_wrong[aligned_count][lane] = wrong;
      end
      text = {text, $sformatf(" %0d/%0d", frame[lane], wrong)};
      if (wrong > 0) begin
        fail($sformatf("aligned frame %0d: lane %0d has %0d wrong symbols of %0d against sent frame %0d", aligned_count,
                       lane, wrong, 16 * words, frame[lane]));
      end
    end
    if (frame[1] != frame[0] || frame[2] != frame[0] || frame[3] != frame[0]) begin
      fail($sformatf("aligned frame %0d pairs sent frames %0d %0d %0d %0d of the four lanes", aligned_count, frame[0],
                     frame[1], frame[2], frame[3]));
    end
    if (aligned_count < MaxAligned) begin
      aligned_length[aligned_count] = words;
    end
    note($sformatf("aligned frame %0d: %0d words, sent frame/wrong symbols of lanes 0 to 3:%s", aligned_count, words,
                   text));
    aligned_count++;
    if (aligned_count == stream_stop_after) begin
      stream_check = 1'b0;
    end
  endfunction

  task automatic stream_check_begin(input bit gap_rule, input int stop_after);
    stream_gap_rule = gap_rule;
    stream_stop_after = stop_after;
    stream_gap = 1'b1;
    stream_open = -1;
    aligned_count = 0;
    stream_wrong_total = 0;
    stream_symbols_checked = 0;
    gap_count = 0;
    stream_check = 1'b1;
  endtask

  task automatic stream_check_end();
    @(posedge core_clk);
    if (stream_check) begin
      stream_check = 1'b0;
      stream_close();
    end
  endtask

  // Capture each aligned word, and close a frame at its last word, at the next marker or at a cut
  always @(posedge core_clk) begin
    if (stream_check) begin
      if (fec_valid === 1'b1) begin
        if (fec_frame === 1'b1) begin
          stream_close();
          if (aligned_count < MaxAligned) begin
            aligned_time[aligned_count] = $realtime;
          end
          stream_open = 0;
        end else if (stream_gap && stream_gap_rule && aligned_count > 0) begin
          fail("fec_valid returned without fec_frame");
        end
        if (stream_open < 0) begin
          fail("fec_valid high outside an aligned frame");
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            stream_got[lane][stream_open] = output_points(fec_data[192*lane +: 192]);
          end
          stream_open++;
          if (stream_open == FrameWords) begin
            stream_close();
          end
        end
      end else begin
        if (!stream_gap && gap_count < MaxGaps) begin
          gap_time[gap_count] = $realtime;
          gap_count++;
        end
        if (stream_gap_rule) begin
          stream_close();
        end
      end
      stream_gap = fec_valid !== 1'b1;
    end
  end

  // Register ring

  bit ring_checks = 1'b0;
  bit ring_scoreboard = 1'b0;
  logic [48:0] forward_expect [8];
  bit out_valid_log [64];
  logic [47:0] response_data [$];
  longint response_index [$];

  initial begin
    foreach (forward_expect[i]) begin
      forward_expect[i] = '0;
    end
    foreach (out_valid_log[i]) begin
      out_valid_log[i] = 1'b0;
    end
  end

  function automatic bit is_forward(input logic [47:0] packet);
    return packet[47] || packet[43:40] != NodeNumber;
  endfunction

  // Count ring edges at the falling edge, so that every process reads the same count at a rising edge
  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
  end

  realtime ring_rise_time = 0.0;

  always @(posedge ring_clk) begin
    ring_rise_time = $realtime;
  end

  // Sample both ring ports, check forwarding and collect this node's own packets
  always @(posedge ring_clk) begin
    longint index;
    logic [48:0] expected;
    index = ring_cycle;
    expected = forward_expect[index % 8];
    out_valid_log[index % 64] = ring_out_valid === 1'b1;
    if (ring_scoreboard) begin
      if (expected[48]) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== expected[47:0]) begin
          fail($sformatf("ring: packet %h taken in at cycle %0d left as %b %h two cycles later",
                         expected[47:0], index - 2, ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid === 1'b1) begin
        response_data.push_back(ring_out_data);
        response_index.push_back(index);
      end
      forward_expect[(index + 2) % 8] = {ring_in_valid === 1'b1 && is_forward(ring_in_data), ring_in_data};
    end else begin
      forward_expect[(index + 2) % 8] = '0;
    end
  end

  ring_known: assert property (@(posedge ring_clk) disable iff (!ring_checks) !$isunknown(ring_out_valid))
    else fail("ring_out_valid unknown");

  function automatic logic [47:0] request_packet(input logic write, input logic [7:0] address, input logic [31:0] data);
    return {1'b0, write, 1'b0, 1'b0, NodeNumber, address, data};
  endfunction

  function automatic bit header_ok(input logic [47:0] packet, input logic write, input logic [7:0] address);
    return packet[47] === 1'b1 && packet[46] === write && packet[44] === 1'b0 && packet[43:40] === NodeNumber &&
           packet[39:32] === address;
  endfunction

  // 0 for the ring domain, 1 for the core domain, 2 for unmapped
  function automatic int region_of(input logic [7:0] address);
    if (address == AddressId || address == AddressScratch) begin
      return 0;
    end
    if (address == AddressTopStatus || address == AddressTopControl) begin
      return 1;
    end
    if (address >= 8'h10 && address <= 8'h1E && address[1:0] != 2'b11) begin
      return 1;
    end
    return 2;
  endfunction

  // Take this node's next packet for an address from the collected ones
  function automatic bit take_response(input longint sent, input logic [7:0] address, output logic [47:0] packet,
                                       output longint latency);
    int position;
    position = 0;
    while (position < response_data.size()) begin
      if (response_data[position][39:32] == address) begin
        packet = response_data[position];
        latency = response_index[position] - sent;
        response_data.delete(position);
        response_index.delete(position);
        if (latency >= 2) begin
          return 1'b1;
        end
        fail($sformatf("ring: stray packet %h, %0d cycles before its request could be answered", packet, 2 - latency));
      end else begin
        position++;
      end
    end
    return 1'b0;
  endfunction

  // Ring commands run in one process, so that their code exists once
  localparam int RingDoRequest = 0;
  localparam int RingDoSend = 1;
  localparam int RingDoIdle = 2;
  localparam int RingDoCollect = 3;

  int ring_posted = 0;
  int ring_served = 0;
  int ring_kind = RingDoIdle;
  logic ring_arg_write = 1'b0;
  logic [7:0] ring_arg_address = '0;
  logic [31:0] ring_arg_data = '0;
  logic [47:0] ring_arg_packet = '0;
  longint ring_arg_sent = 0;
  int ring_arg_timeout = 64;
  logic [47:0] ring_result_packet = '0;
  longint ring_result_index = 0;
  longint ring_result_latency = 0;
  bit ring_result_received = 1'b0;

  initial begin
    int region;
    bit found;
    forever begin
      wait (ring_posted != ring_served);

      // Drive the packet of a request or a send for one cycle
      if (ring_kind == RingDoRequest || ring_kind == RingDoSend) begin
        if (ring_kind == RingDoRequest) begin
          ring_arg_packet = request_packet(ring_arg_write, ring_arg_address, ring_arg_data);
        end
        @(posedge ring_clk);
        #(RingDriveNs);
        ring_in_valid = 1'b1;
        ring_in_data = ring_arg_packet;
        ring_result_index = ring_cycle + 1;
        ring_arg_sent = ring_result_index;
      end

      // Leave the input empty
      if (ring_kind == RingDoRequest || ring_kind == RingDoIdle) begin
        @(posedge ring_clk);
        #(RingDriveNs);
        ring_in_valid = 1'b0;
        ring_in_data = random_packet();
      end

      // Wait for the node's packet of this address
      if (ring_kind == RingDoRequest || ring_kind == RingDoCollect) begin
        if (ring_kind == RingDoRequest) begin
          ring_arg_address = ring_arg_packet[39:32];
        end
        found = 1'b0;
        for (int wait_cycles = 0; wait_cycles <= ring_arg_timeout + 2 && !found; wait_cycles++) begin
          found = take_response(ring_arg_sent, ring_arg_address, ring_result_packet, ring_result_latency);
          if (!found) begin
            @(posedge ring_clk);
          end
        end
        ring_result_received = found;
        if (!found) begin
          ring_result_packet = '0;
          ring_result_latency = -1;
        end
      end

      // Check the header and the slot rules of a plain request
      if (ring_kind == RingDoRequest) begin
        region = region_of(ring_arg_address);
        if (!ring_result_received) begin
          fail($sformatf("ring: no response to a %s of address %h", ring_arg_write ? "write" : "read",
                         ring_arg_address));
        end else begin
          if (!header_ok(ring_result_packet, ring_arg_write, ring_arg_address)) begin
            fail($sformatf("ring: response %h to request %h has a wrong header", ring_result_packet, ring_arg_packet));
          end
          if (region != 1 || ring_result_packet[45] === 1'b1) begin
            if (ring_result_latency != 2) begin
              fail($sformatf("ring: in-place response to address %h came %0d cycles after the request",
                             ring_arg_address, ring_result_latency));
            end
          end else begin
            if (ring_result_latency <= 2) begin
              fail($sformatf("ring: core response to address %h came %0d cycles after the request",
                             ring_arg_address, ring_result_latency));
            end
            if (out_valid_log[(ring_arg_sent + 2) % 64]) begin
              fail($sformatf("ring: the slot of the core request to address %h did not leave empty", ring_arg_address));
            end
            if (ring_result_latency > 14) begin
              fail($sformatf("ring: core response to address %h took %0d cycles on a quiet ring", ring_arg_address,
                             ring_result_latency));
            end
          end
        end
      end
      ring_served++;
    end
  end

  task automatic ring_call(input int kind);
    ring_kind = kind;
    ring_posted++;
    wait (ring_posted == ring_served);
  endtask

  // Drive a packet for the next ring cycle; index is the cycle that takes it in
  task automatic ring_send(input logic [47:0] packet, output longint index);
    wait (ring_posted == ring_served);
    ring_arg_packet = packet;
    ring_call(RingDoSend);
    index = ring_result_index;
  endtask

  task automatic ring_idle();
    wait (ring_posted == ring_served);
    ring_call(RingDoIdle);
  endtask

  task automatic ring_collect(input longint sent, input logic [7:0] address, output logic [47:0] packet,
                              output longint latency, output bit received);
    wait (ring_posted == ring_served);
    ring_arg_sent = sent;
    ring_arg_address = address;
    ring_arg_timeout = 64;
    ring_call(RingDoCollect);
    packet = ring_result_packet;
    latency = ring_result_latency;
    received = ring_result_received;
  endtask

  // One request on a quiet ring, with the header and slot rules checked
  task automatic ring_request(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [47:0] packet, output bit received);
    wait (ring_posted == ring_served);
    ring_arg_write = write;
    ring_arg_address = address;
    ring_arg_data = data;
    ring_arg_timeout = 64;
    ring_call(RingDoRequest);
    packet = ring_result_packet;
    received = ring_result_received;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] packet;
    bit received;
    ring_request(1'b0, address, $urandom, packet, received);
    data = packet[31:0];
    if (received && packet[45] !== 1'b0) begin
      fail($sformatf("ring: read of address %h answered with an error", address));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] packet;
    bit received;
    ring_request(1'b1, address, data, packet, received);
    if (received && packet[45] !== 1'b0) begin
      fail($sformatf("ring: write of %h to address %h answered with an error", data, address));
    end
    if (received && packet[31:0] !== data) begin
      fail($sformatf("ring: write response to address %h carries %h, not the write data %h", address, packet[31:0], data));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  task automatic ring_expect_error(input logic write, input logic [7:0] address, input string what);
    logic [47:0] packet;
    bit received;
    longint sent;
    longint latency;
    ring_send(request_packet(write, address, $urandom), sent);
    ring_idle();
    ring_collect(sent, address, packet, latency, received);
    if (!received) begin
      fail($sformatf("%s: no response", what));
    end else begin
      if (!header_ok(packet, write, address) || packet[45] !== 1'b1) begin
        fail($sformatf("%s: response %h is not an error response", what, packet));
      end
      if (latency != 2) begin
        fail($sformatf("%s: error response came %0d cycles after the request, not in place", what, latency));
      end
    end
  endtask

  // Read a core register once the ring side sees the core domain out of reset
  task automatic ring_wait_core_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] packet;
    bit received;
    longint sent;
    longint latency;
    bit ready;
    ready = 1'b0;
    data = '0;
    for (int attempt = 0; attempt < 16 && !ready; attempt++) begin
      ring_send(request_packet(1'b0, address, 32'h0), sent);
      ring_idle();
      ring_collect(sent, address, packet, latency, received);
      if (received && packet[45] === 1'b0) begin
        ready = 1'b1;
        data = packet[31:0];
      end else begin
        if (received && latency != 2) begin
          fail($sformatf("ring: error response to a core read after a core reset came %0d cycles late", latency));
        end
        @(posedge ring_clk);
      end
    end
    if (!ready) begin
      fail("ring: core registers still answer with an error after the core reset");
    end
  endtask

  task automatic ring_wait_core();
    logic [31:0] data;
    ring_wait_core_read(AddressTopControl, data);
  endtask

  // TAP

  typedef enum logic [3:0] {
    TapReset, TapIdle, TapSelectDr, TapCaptureDr, TapShiftDr, TapExit1Dr, TapPauseDr, TapExit2Dr,
    TapUpdateDr, TapSelectIr, TapCaptureIr, TapShiftIr, TapExit1Ir, TapPauseIr, TapExit2Ir, TapUpdateIr
  } tap_state_t;

  tap_state_t tap_state = TapReset;
  int tap_edges = 0;

  enable_known: assert property (@(posedge jtag_tck) disable iff (jtag_trst_n !== 1'b1) !$isunknown(jtag_tdo_enable))
    else fail($sformatf("jtag_tdo_enable unknown in TAP state %s", tap_state.name()));

  tdo_known: assert property (@(posedge jtag_tck) disable iff (jtag_trst_n !== 1'b1) jtag_tdo_enable === 1'b1 |->
                              !$isunknown(jtag_tdo))
    else fail($sformatf("jtag_tdo unknown while enabled in TAP state %s", tap_state.name()));

  function automatic bit is_shift(input tap_state_t state);
    return state == TapShiftDr || state == TapShiftIr;
  endfunction

  // Edge checks: TDO and its enable change only at a falling edge of TCK
  localparam real TapDriveNs = 1.0;
  localparam real TapGuardNs = 1.0;
  localparam real TapEdgeNs = 0.5;
  bit tap_edge_checks = 1'b0;
  realtime tck_fall_time = 0.0;
  realtime tck_rise_time = 0.0;

  always @(negedge jtag_tck) begin
    tck_fall_time = $realtime;
  end

  always @(posedge jtag_tck) begin
    tck_rise_time = $realtime;
  end

  always @(jtag_tdo or jtag_tdo_enable) begin
    if (tap_edge_checks && jtag_trst_n === 1'b1) begin
      if (jtag_tck !== 1'b0) begin
        fail($sformatf("jtag_tdo %b, jtag_tdo_enable %b changed while TCK is high, %0.1f ns after its rising edge",
                       jtag_tdo, jtag_tdo_enable, $realtime - tck_rise_time));
      end else if ($realtime - tck_fall_time > TapEdgeNs) begin
        fail($sformatf("jtag_tdo %b, jtag_tdo_enable %b changed %0.1f ns after a falling edge of TCK", jtag_tdo,
                       jtag_tdo_enable, $realtime - tck_fall_time));
      end
    end
  end

  // Samples of each TCK cycle: after the falling edge that starts it, before the rising edge, at the rising edge,
  // after it, and before the next falling edge
  localparam int MaxTapSteps = 256;
  bit tap_recording = 1'b0;
  int tap_record_count = 0;
  tap_state_t tap_record_state [MaxTapSteps];
  logic [4:0] tap_record_tdo [MaxTapSteps];
  logic [4:0] tap_record_enable [MaxTapSteps];

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TapReset: return tms ? TapReset : TapIdle;
      TapIdle: return tms ? TapSelectDr : TapIdle;
      TapSelectDr: return tms ? TapSelectIr : TapCaptureDr;
      TapCaptureDr: return tms ? TapExit1Dr : TapShiftDr;
      TapShiftDr: return tms ? TapExit1Dr : TapShiftDr;
      TapExit1Dr: return tms ? TapUpdateDr : TapPauseDr;
      TapPauseDr: return tms ? TapExit2Dr : TapPauseDr;
      TapExit2Dr: return tms ? TapUpdateDr : TapShiftDr;
      TapUpdateDr: return tms ? TapSelectDr : TapIdle;
      TapSelectIr: return tms ? TapReset : TapCaptureIr;
      TapCaptureIr: return tms ? TapExit1Ir : TapShiftIr;
      TapShiftIr: return tms ? TapExit1Ir : TapShiftIr;
      TapExit1Ir: return tms ? TapUpdateIr : TapPauseIr;
      TapPauseIr: return tms ? TapExit2Ir : TapPauseIr;
      TapExit2Ir: return tms ? TapUpdateIr : TapShiftIr;
      default: return tms ? TapSelectDr : TapIdle;
    endcase
  endfunction

  // TAP sequences run in one process, so that their code exists once
  int tap_posted = 0;
  int tap_served = 0;
  bit tap_arg_scan = 1'b0;
  bit tap_arg_instruction = 1'b0;
  int tap_arg_length = 0;
  logic [63:0] tap_arg_data = '0;
  logic tap_arg_tms = 1'b0;
  real tap_arg_pause_ns = 0.0;
  logic [63:0] tap_result = '0;

  // Each TCK cycle drives TMS and TDI just after the falling edge and takes TDO at the rising edge
  initial begin
    logic [79:0] tms_bits;
    logic [79:0] tdi_bits;
    logic [79:0] tdo_bits;
    int steps;
    int first;
    logic [4:0] tdo_seen;
    logic [4:0] enable_seen;
    tap_state_t state_before;
    forever begin
      wait (tap_posted != tap_served);

      // Build the TMS and TDI bits of a scan, or of plain moves
      tms_bits = '0;
      tdi_bits = '0;
      steps = 0;
      first = 0;
      if (tap_arg_scan) begin
        if (tap_state == TapReset) begin
          steps++;
        end else if (tap_state != TapIdle) begin
          fail($sformatf("TAP scan started in state %s", tap_state.name()));
        end
        tms_bits[steps] = 1'b1;
        steps++;
        if (tap_arg_instruction) begin
          tms_bits[steps] = 1'b1;
          steps++;
        end
        steps += 2;
        first = steps;
        for (int index = 0; index < tap_arg_length; index++) begin
          tdi_bits[steps] = tap_arg_data[index];
          tms_bits[steps] = index == tap_arg_length - 1;
          steps++;
        end
        tms_bits[steps] = 1'b1;
        steps += 2;
      end else begin
        steps = tap_arg_length;
        tms_bits = tap_arg_tms ? '1 : '0;
      end

      // Clock them out
      tdo_bits = '0;
      for (int step = 0; step < steps; step++) begin
        #(TapDriveNs);
        jtag_tms = tms_bits[step];
        jtag_tdi = tdi_bits[step];
        tdo_seen[0] = jtag_tdo;
        enable_seen[0] = jtag_tdo_enable;
        #(TckHalfNs - TapDriveNs - TapGuardNs);
        tdo_seen[1] = jtag_tdo;
        enable_seen[1] = jtag_tdo_enable;
        #(TapGuardNs);
        tdo_seen[2] = jtag_tdo;
        enable_seen[2] = jtag_tdo_enable;
        tdo_bits[step] = tdo_seen[2];
        state_before = tap_state;
        jtag_tck = 1'b1;
        tap_state = tap_next(tap_state, tms_bits[step]);
        tap_edges++;
        #(TapGuardNs);
        tdo_seen[3] = jtag_tdo;
        enable_seen[3] = jtag_tdo_enable;
        #(TckHalfNs - 2.0 * TapGuardNs);
        tdo_seen[4] = jtag_tdo;
        enable_seen[4] = jtag_tdo_enable;
        #(TapGuardNs);
        jtag_tck = 1'b0;

        // The enable is high exactly while the TAP shifts, from the falling edge in the shift state
        if (jtag_trst_n === 1'b1 && enable_seen[2] !== is_shift(state_before)) begin
          fail($sformatf("jtag_tdo_enable is %b at the rising edge in TAP state %s", enable_seen[2],
                         state_before.name()));
        end
        if (tap_recording && tap_record_count < MaxTapSteps) begin
          tap_record_state[tap_record_count] = state_before;
          tap_record_tdo[tap_record_count] = tdo_seen;
          tap_record_enable[tap_record_count] = enable_seen;
          tap_record_count++;
        end

        // Hold TCK low after the falling edge in Update-DR or Update-IR when asked
        if (tap_arg_pause_ns > 0.0 && (tap_state == TapUpdateDr || tap_state == TapUpdateIr)) begin
          #(tap_arg_pause_ns);
        end
      end
      tap_result = '0;
      for (int index = 0; index < tap_arg_length && tap_arg_scan; index++) begin
        tap_result[index] = tdo_bits[first + index];
      end
      tap_served++;
    end
  end

  task automatic tap_call();
    tap_posted++;
    wait (tap_posted == tap_served);
  endtask

  task automatic tap_moves(input int count, input logic tms);
    wait (tap_posted == tap_served);
    tap_arg_scan = 1'b0;
    tap_arg_length = count;
    tap_arg_tms = tms;
    tap_call();
  endtask

  task automatic tap_release();
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    #(1.0);
    jtag_trst_n = 1'b1;
    tap_state = TapReset;
    tap_edges = 0;
  endtask

  task automatic tap_pulse_reset(input real length_ns);
    jtag_trst_n = 1'b0;
    #(length_ns);
    jtag_trst_n = 1'b1;
    tap_state = TapReset;
    tap_edges = 0;
  endtask

  task automatic tap_hold_reset();
    jtag_trst_n = 1'b0;
    jtag_tck = 1'b0;
    tap_state = TapReset;
    tap_edges = 0;
  endtask

  // Scan from Run-Test/Idle (or Test-Logic-Reset) back to Run-Test/Idle, least significant bit first
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    tap_scan_pause(instruction, length, data_in, data_out, 0.0);
  endtask

  // The same, with TCK held low for pause_ns after its falling edge in Update-DR or Update-IR
  task automatic tap_scan_pause(input bit instruction, input int length, input logic [63:0] data_in,
                                output logic [63:0] data_out, input real pause_ns);
    wait (tap_posted == tap_served);
    tap_arg_scan = 1'b1;
    tap_arg_instruction = instruction;
    tap_arg_length = length;
    tap_arg_data = data_in;
    tap_arg_pause_ns = pause_ns;
    tap_call();
    tap_arg_pause_ns = 0.0;
    data_out = tap_result;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'b0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("TAP: Capture-IR loaded %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_read_idcode(input string when);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] !== IdcodeValue) begin
      fail($sformatf("TAP: IDCODE %s reads %h, expected %h", when, value[31:0], IdcodeValue));
    end else begin
      note($sformatf("tap: IDCODE %h %s", value[31:0], when));
    end
  endtask

  task automatic mbist_write(input logic [35:0] select, input logic start);
    logic [63:0] value;
    tap_instruction(IrMbistControl);
    tap_data(37, {27'b0, start, select}, value);
  endtask

  task automatic mbist_status(output logic [37:0] status);
    logic [63:0] value;
    tap_data(38, 64'h0, value);
    status = value[37:0];
  endtask

  // Resets

  // Pulse the core reset between edges; returns three edges after the release
  task automatic core_reset_pulse(input real length_ns);
    core_mid();
    core_rst_n = 1'b0;
    #(length_ns);
    core_mid();
    core_rst_n = 1'b1;
    core_wait(3);
  endtask

  // Pulse the ring reset between edges; returns after the first edge past the release
  task automatic ring_reset_pulse(input real length_ns);
    @(posedge ring_clk);
    #(1.0);
    ring_scoreboard = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    response_data.delete();
    response_index.delete();
    ring_scoreboard = 1'b1;
  endtask

  task automatic core_restart_now();
    stop_lines();
    core_reset_pulse(CoreResetNs);
    ring_wait_core();
    core_wait(8);
  endtask

  // Status reads

  function automatic logic [7:0] lane_address(input int lane, input int register);
    return 8'h10 + 8'(4 * lane + register);
  endfunction

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("locked %0d k %0d m %0d offset %0d rotation %0d losses %0d", status[0], status[5:4], status[7:6],
                     status[10:8], status[13:12], status[23:16]);
  endfunction

  bit [15:0] hypotheses_seen [4];
  realtime unlocked_until [4];
  realtime locked_from [4];
  int locks_seen [4];

  // Polled reads, each with the lane's word count when it was asked
  localparam int MaxPolls = 1024;
  int poll_count = 0;
  int poll_lane [MaxPolls];
  int poll_word [MaxPolls];
  logic [31:0] poll_value [MaxPolls];
  int skew_seen_count = 0;
  int skew_seen_word [MaxPolls];
  logic [3:0] skew_seen_bits [MaxPolls];

  // Poll LANE_STATUS of every lane and TOP_STATUS while the lines play, and clear each skew error seen
  task automatic poll_status();
    logic [31:0] status;
    realtime asked;
    int word;
    for (int lane = 0; lane < 4; lane++) begin
      hypotheses_seen[lane] = '0;
      unlocked_until[lane] = -1.0;
      locked_from[lane] = -1.0;
      locks_seen[lane] = 0;
    end
    poll_count = 0;
    skew_seen_count = 0;
    while (playing()) begin
      for (int lane = 0; lane < 4 && playing(); lane++) begin
        asked = $realtime;
        word = lane_words_driven[lane];
        ring_read(lane_address(lane, 1), status);
        if (poll_log) begin
          note($sformatf("lane %0d asked at %0.1f ns, word %0d: %s", lane, asked, word, status_text(status)));
        end
        if (poll_count < MaxPolls) begin
          poll_lane[poll_count] = lane;
          poll_word[poll_count] = word;
          poll_value[poll_count] = status;
          poll_count++;
        end
        if (status[0]) begin
          hypotheses_seen[lane][status[7:4]] = 1'b1;
          locks_seen[lane]++;
          if (locked_from[lane] < 0.0) begin
            locked_from[lane] = asked;
          end
        end else begin
          if (status[7:4] != 4'd0) begin
            hypotheses_seen[lane][status[7:4]] = 1'b1;
          end
          if (locked_from[lane] < 0.0) begin
            unlocked_until[lane] = asked;
          end
        end
      end
      word = lane_words_driven[0];
      ring_read(AddressTopStatus, status);
      if (status[3:0] != 4'b0000) begin
        if (poll_log) begin
          note($sformatf("TOP_STATUS %h at word %0d", status, word));
        end
        if (skew_seen_count < MaxPolls) begin
          skew_seen_word[skew_seen_count] = word;
          skew_seen_bits[skew_seen_count] = status[3:0];
          skew_seen_count++;
        end
        ring_write(AddressTopStatus, {28'h0, status[3:0]});
      end
    end
  endtask

  // A polled read shows the status of a word within these bounds of the word count at its request. The ring
  // answers a core read within 14 ring cycles, and the lane decides a few cycles after the word comes in.
  localparam int StatusLagWords = 128;
  localparam int ReadSpanWords = 170;

  function automatic logic [31:0] status_at(input int lane, input int word);
    logic [31:0] value;
    value = '0;
    for (int index = 0; index < status_count[lane] && status_word[lane][index] <= word; index++) begin
      value = status_value[lane][index];
    end
    return value;
  endfunction

  // Check every polled LANE_STATUS in the fields that no decision near its read can change, and that the
  // rotation of the last hit of every lock was seen. The final status check covers the rotation that stays
  // to the end.
  function automatic void check_status_reads();
    logic [31:0] early;
    logic [31:0] late;
    logic [31:0] certain;
    int lane;
    int word;
    int window_end;
    int windows;
    bit seen;
    for (int index = 0; index < poll_count; index++) begin
      lane = poll_lane[index];
      word = poll_word[index];
      early = status_at(lane, word - StatusLagWords);
      late = status_at(lane, word + ReadSpanWords);
      certain = ~(early ^ late);
      if (((poll_value[index] ^ late) & certain) != '0) begin
        fail($sformatf("lane %0d LANE_STATUS %h (%s) read at word %0d, expected %h (%s)", lane, poll_value[index],
                       status_text(poll_value[index]), word, late, status_text(late)));
      end
    end
    windows = 0;
    for (lane = 0; lane < 4; lane++) begin
      for (int event_index = 0; event_index < status_count[lane]; event_index++) begin
        if (!status_last_hit[lane][event_index]) begin
          continue;
        end
        window_end = -1;
        for (int later = event_index + 1; later < status_count[lane]; later++) begin
          if (status_value[lane][later][13:12] != status_value[lane][event_index][13:12]) begin
            window_end = status_word[lane][later];
            break;
          end
        end
        if (window_end < 0) begin
          continue;
        end
        seen = 1'b0;
        for (int index = 0; index < poll_count; index++) begin
          if (poll_lane[index] == lane && poll_word[index] - StatusLagWords >= status_word[lane][event_index] &&
              poll_word[index] + ReadSpanWords < window_end) begin
            seen = 1'b1;
          end
        end
        if (!seen) begin
          fail($sformatf("lane %0d: no polled read between words %0d and %0d to show rotation %0d", lane,
                         status_word[lane][event_index], window_end, status_value[lane][event_index][13:12]));
        end
        windows++;
      end
    end
    note($sformatf("case %s: checked %0d polled LANE_STATUS reads and the rotation of %0d last hits", case_name,
                   poll_count, windows));
  endfunction

  // Give each header that some lanes release alone its skew error bits. Before the first alignment they are
  // those of the lanes still without a marker. Once the read runs they are those of the lanes that first write
  // into a full FIFO, where lanes 1 and 3 write a cycle after lanes 0 and 2, since the new alignment then
  // starts and the later lanes find their FIFOs empty.
  function automatic void expect_skew_errors();
    int first_common;
    int arrival;
    int earliest;
    first_common = -1;
    for (int frame = 0; frame < frame_total[0]; frame++) begin
      if (frame_common[0][frame] && first_common < 0) begin
        first_common = frame_header[0][frame];
      end
    end
    for (int index = 0; index < lone_count; index++) begin
      if (first_common < 0 || lone_header[index] < first_common) begin
        lone_errors[index] = ~lone_lanes[index];
      end else begin
        earliest = -1;
        for (int lane = 0; lane < 4; lane++) begin
          arrival = case_skew[lane] + lane % 2;
          if (lone_lanes[index][lane] && (earliest < 0 || arrival < earliest)) begin
            earliest = arrival;
          end
        end
        lone_errors[index] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          lone_errors[index][lane] = lone_lanes[index][lane] && case_skew[lane] + lane % 2 == earliest;
        end
      end
    end
  endfunction

  // Check the skew errors polled in TOP_STATUS against the headers released alone
  function automatic void check_skew_errors();
    logic [3:0] seen [MaxFrames];
    int owner;
    expect_skew_errors();
    for (int index = 0; index < lone_count; index++) begin
      seen[index] = '0;
    end
    for (int index = 0; index < skew_seen_count; index++) begin
      owner = -1;
      for (int lone = 0; lone < lone_count; lone++) begin
        if (lone_header[lone] + FrameWords + 1 <= skew_seen_word[index] + ReadSpanWords) begin
          owner = lone;
        end
      end
      if (owner < 0) begin
        fail($sformatf("skew error bits %b at word %0d, before any frame that some lanes release alone",
                       skew_seen_bits[index], skew_seen_word[index]));
      end else begin
        seen[owner] |= skew_seen_bits[index];
      end
    end
    for (int index = 0; index < lone_count; index++) begin
      note($sformatf("header word %0d released by lanes %b alone: skew error bits %b, expected %b", lone_header[index],
                     lone_lanes[index], seen[index], lone_errors[index]));
      check(seen[index] === lone_errors[index], $sformatf("header word %0d released by lanes %b alone set skew error bits %b, expected %b",
                                                          lone_header[index], lone_lanes[index], seen[index],
                                                          lone_errors[index]));
    end
  endfunction

  task automatic check_final_status_now();
    logic [31:0] status;
    logic [31:0] frequency;
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane_address(lane, 1), status);
      ring_read(lane_address(lane, 2), frequency);
      if (status !== case_status[lane]) begin
        fail($sformatf("lane %0d LANE_STATUS %h (%s), expected %h (%s)", lane, status, status_text(status),
                       case_status[lane], status_text(case_status[lane])));
      end
      if (frequency !== case_frequency[lane]) begin
        fail($sformatf("lane %0d LANE_FREQUENCY %h, expected %h", lane, frequency, case_frequency[lane]));
      end
      note($sformatf("lane %0d status %s, frequency %h", lane, status_text(status), frequency[15:0]));
    end
  endtask

  task automatic check_aligned(input bit aligned);
    logic [31:0] status;
    ring_read(AddressTopStatus, status);
    note($sformatf("TOP_STATUS %h", status));
    if (status[4] !== aligned) begin
      fail($sformatf("TOP_STATUS aligned bit is %b, expected %b", status[4], aligned));
    end
  endtask

  // Case runs

  // LANE_CONFIG of every lane for the case runs
  logic [31:0] case_config = ConfigReset;

  task automatic run_case_now(input string name, input int flags, input int min_frames);
    load_case(name);
    if (!case_loaded) begin
      return;
    end
    core_restart_now();
    if (case_config != ConfigReset) begin
      for (int lane = 0; lane < 4; lane++) begin
        ring_write(lane_address(lane, 0), case_config);
      end
      note($sformatf("case %s: LANE_CONFIG %h on every lane", name, case_config));
    end
    compare_begin(flags);
    note($sformatf("case %s: playing %0d lines", name, case_lines));
    start_lines(1);
    if ((flags & FlagPollStatus) != 0) begin
      poll_status();
    end
    wait_lines();
    core_wait(FlushCycles);
    compare_end(min_frames);
    check_final_status_now();
    if ((flags & FlagPollStatus) != 0) begin
      check_status_reads();
      check_skew_errors();
    end
  endtask

  // Case runs, core restarts and status checks run in one process, so that their code exists once
  localparam int RunCase = 0;
  localparam int RunRestart = 1;
  localparam int RunStatus = 2;

  int run_posted = 0;
  int run_served = 0;
  int run_kind = RunCase;
  string run_name = "";
  int run_flags = 0;
  int run_min_frames = 0;

  initial begin
    forever begin
      wait (run_posted != run_served);
      case (run_kind)
        RunCase: run_case_now(run_name, run_flags, run_min_frames);
        RunRestart: core_restart_now();
        default: check_final_status_now();
      endcase
      run_served++;
    end
  end

  task automatic run_call(input int kind);
    run_kind = kind;
    run_posted++;
    wait (run_posted == run_served);
  endtask

  task automatic run_case(input string name, input int flags, input int min_frames);
    wait (run_posted == run_served);
    run_name = name;
    run_flags = flags;
    run_min_frames = min_frames;
    run_call(RunCase);
  endtask

  // Core reset, then the idle cycles before line 0
  task automatic core_restart();
    wait (run_posted == run_served);
    run_call(RunRestart);
  endtask

  task automatic check_final_status();
    wait (run_posted == run_served);
    run_call(RunStatus);
  endtask

  // Play a case again at threshold 128, which every detection and hit of it reaches exactly and no miss
  // reaches, so the lanes must lock and release as before. A score one short where it decides then shows.
  task automatic run_case_exact(input string name, input int flags, input int min_frames);
    case_config = 32'h0000_0280;
    run_case(name, flags, min_frames);
    case_config = ConfigReset;
    check(case_lowest_hit == 128 && case_highest_miss < 128,
          $sformatf("case %s: detections and hits score %0d or more and misses up to %0d, so threshold 128 changes it",
                    name, case_lowest_hit, case_highest_miss));
  endtask

  // Tests

  localparam int RotationRuns = 8;
  localparam logic [31:0] ConfigExactOneMiss = 32'h0000_0180;

  task automatic test_offsets();
    logic [31:0] data;
    logic [31:0] expected;
    int last_word;
    int wrong_lanes;
    run_case("offsets_a", 0, 3);
    check_aligned(1'b1);
    run_case("offsets_b", 0, 3);
    check_aligned(1'b1);
    run_case_exact("offsets_a", 0, 3);

    // Each lane at every offset in turn, with its carrier near 270 degrees, at threshold 128 and miss limit 1.
    // The lane locks on hypothesis 3, and in lock a header of rotation 3 scores 128 less its agreement with
    // k = 1, which is none, so the next header must be a hit.
    note($sformatf("offsets: %0d runs of every lane at rotation 3, threshold 128 and miss limit 1", RotationRuns));
    wrong_lanes = 0;
    for (int run = 0; run < RotationRuns; run++) begin
      stream_setup(0.0, 1.0, 20, 40, 1'b0, 0, 0, -1.0);
      for (int lane = 0; lane < 4; lane++) begin
        stream_phase[lane] = 0.75 * PhaseTurn + real'($urandom % 4096) - 2048.0;
        stream_offset[lane] = (run + lane) % 8;
      end
      stream_idle_period = 0;
      note($sformatf("offsets: rotation run %0d, offsets %0d %0d %0d %0d, phases %0.0f %0.0f %0.0f %0.0f", run,
                     stream_offset[0], stream_offset[1], stream_offset[2], stream_offset[3], stream_phase[0],
                     stream_phase[1], stream_phase[2], stream_phase[3]));
      core_restart();
      for (int lane = 0; lane < 4; lane++) begin
        ring_write(lane_address(lane, 0), ConfigExactOneMiss);
      end

      // Play until the header after the detection is decided
      core_mid();
      stream_words = 0;
      stream_cycles = 0;
      stream_start_time = -1.0;
      drive_source = SourceStream;
      last_word = stream_header_word[0] + 2 * FrameWords + 16;
      while (stream_words < last_word) begin
        @(posedge core_clk);
      end
      core_mid();
      drive_source = SourceIdle;
      for (int lane = 0; lane < 4; lane++) begin
        ring_read(lane_address(lane, 1), data);
        expected = 32'h0000_3031 | (32'(stream_offset[lane]) << 8);
        if (data !== expected) begin
          wrong_lanes++;
          fail($sformatf("offsets: lane %0d at offset %0d and rotation 3 shows LANE_STATUS %h (%s), expected %h", lane,
                         stream_offset[lane], data, status_text(data), expected));
        end
      end
    end
    note($sformatf("offsets: %0d of %0d lane runs at rotation 3 kept their lock", 4 * RotationRuns - wrong_lanes,
                   4 * RotationRuns));
  endtask

  task automatic test_hypotheses();
    bit [15:0] union_seen;
    run_case("hypotheses", FlagPollStatus, 8);
    check_aligned(1'b1);
    run_case_exact("hypotheses", FlagPollStatus, 8);
    union_seen = '0;
    for (int lane = 0; lane < 4; lane++) begin
      union_seen |= hypotheses_seen[lane];
      note($sformatf("lane %0d: hypotheses seen %b, locked in %0d reads", lane, hypotheses_seen[lane], locks_seen[lane]));
    end
    for (int h = 0; h < 16; h++) begin
      if (!union_seen[h]) begin
        fail($sformatf("hypothesis %0d (k %0d, m %0d) never seen in LANE_STATUS", h, h % 4, h / 4));
      end
    end
  endtask

  task automatic test_gaps();
    logic [31:0] paused_status [4];
    logic [31:0] data;
    int paused_frames;
    run_case("gaps", 0, 3);
    check_aligned(1'b1);

    // Raise and lower hold on every lane in lock while the traffic pauses. No word sees it, so every lane
    // stays in lock and the frames go on.
    note("gaps: hold raised and lowered on every lane in lock, in a pause of the traffic");
    stream_setup(0.0, 1.0, 20, 40, 1'b1, 0, 0, -1.0);
    stream_idle_period = 0;
    stream_restart();
    ring_wait_core();
    stream_check_begin(1'b0, 0);
    while (frames_begun() == 0 && stream_words < FirstFrameDeadline * FrameWords) begin
      @(posedge core_clk);
    end
    core_mid();
    drive_source = SourceIdle;
    paused_frames = frames_begun();
    check(paused_frames > 0, "gaps: no aligned frame before the pause");
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane_address(lane, 1), paused_status[lane]);
      check(paused_status[lane][0] === 1'b1, $sformatf("gaps: lane %0d not locked at the pause (%s)", lane,
                                                status_text(paused_status[lane])));
    end
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(lane_address(lane, 0), ConfigReset | 32'h0001_0000);
    end
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(lane_address(lane, 0), ConfigReset);
    end
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane_address(lane, 1), data);
      check(data === paused_status[lane], $sformatf("gaps: lane %0d LANE_STATUS %h (%s) after hold in the pause, %h before",
                                             lane, data, status_text(data), paused_status[lane]));
    end

    // Go on with the stream until two more frames are through
    core_mid();
    drive_source = SourceStream;
    while (aligned_count < paused_frames + 2 && stream_words < (FirstFrameDeadline + 4) * FrameWords) begin
      @(posedge core_clk);
    end
    stream_check_end();
    core_mid();
    drive_source = SourceIdle;
    check(aligned_count >= paused_frames + 2, $sformatf("gaps: %0d aligned frames after the pause, expected 2",
                                                        aligned_count - paused_frames));
    for (int index = 1; index < paused_frames + 2; index++) begin
      check(aligned_frame[index][0] == aligned_frame[index-1][0] + 1,
            $sformatf("gaps: aligned frame %0d holds sent frame %0d after sent frame %0d", index,
                      aligned_frame[index][0], aligned_frame[index-1][0]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane_address(lane, 1), data);
      check(data[0] === 1'b1 && data[23:16] === paused_status[lane][23:16],
            $sformatf("gaps: lane %0d LANE_STATUS %h (%s) after the pause, %h before", lane, data, status_text(data),
                      paused_status[lane]));
    end
    note($sformatf("gaps: %0d aligned frames, %0d of them after the pause, %0d wrong symbols", aligned_count,
                   aligned_count - paused_frames, stream_wrong_total));
  endtask

  task automatic test_skew();
    logic [31:0] status;
    for (int skew = 125; skew <= 129; skew++) begin
      run_case($sformatf("skew%0d", skew), skew == 125 ? 0 : FlagOpenEnd, skew == 125 ? 2 : 0);
      if (!case_loaded) begin
        continue;
      end
      ring_read(AddressTopStatus, status);
      note($sformatf("skew %0d: TOP_STATUS %h, %0d aligned frames", skew, status, frames_checked));
      if (skew == 125) begin
        check(status[4] === 1'b1, "skew 125: deskew not aligned");
        check(status[3:0] === 4'b0000, $sformatf("skew 125: skew error bits %b", status[3:0]));
      end else begin
        check(status[3] === 1'b1, $sformatf("skew %0d: lane 3 skew error not set (TOP_STATUS %h)", skew, status));

        // Clear bit 3 alone, then the rest
        ring_write(AddressTopStatus, 32'h0000_0008);
        ring_read(AddressTopStatus, status);
        check(status[3] === 1'b0, $sformatf("skew %0d: W1C of bit 3 left TOP_STATUS %h", skew, status));
        ring_write(AddressTopStatus, 32'h0000_0007);
        ring_read(AddressTopStatus, status);
        check(status[3:0] === 4'b0000, $sformatf("skew %0d: W1C of bits 2:0 left TOP_STATUS %h", skew, status));
      end

      // Realign, which reads back 0
      ring_write(AddressTopControl, 32'h0000_0001);
      ring_expect(AddressTopControl, 32'h0, "TOP_CONTROL after a realign");
    end
  endtask

  task automatic test_fullscale();
    run_case("fullscale", 0, 3);
    run_case_exact("fullscale", 0, 3);
  endtask

  task automatic test_noise();
    run_case("noise_only", FlagSilent | FlagPollStatus, 0);
    for (int lane = 0; lane < 4; lane++) begin
      check(locks_seen[lane] == 0, $sformatf("noise: lane %0d locked in %0d reads", lane, locks_seen[lane]));
    end
    check_aligned(1'b0);
  endtask

  task automatic test_workload();
    real symbols;
    realtime from_ns;
    realtime to_ns;
    longint span;
    run_case("workload", FlagPollStatus, 4);

    // Throughput while aligned
    span = last_valid_cycle - first_valid_cycle + 1;
    if (first_valid_cycle < 0) begin
      fail("workload: no aligned word");
      span = 1;
    end
    symbols = (lane_figure ? 16.0 : 64.0) * real'(valid_cycles) / real'(span);
    note($sformatf("workload: %0d aligned words in %0d cycles, %0.3f symbols a cycle", valid_cycles, span, symbols));
    $display("FIGURE locked_symbols_per_cycle %0d", longint'($floor(symbols + 1.0e-9)));
    check(valid_cycles == span, $sformatf("workload: %0.3f symbols a cycle, expected %0d", symbols, lane_figure ? 16 : 64));

    // Span in which every lane acquires on random symbols
    from_ns = line0_time + 64.0 * core_period_ns;
    to_ns = -1.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (unlocked_until[lane] >= 0.0 && (to_ns < 0.0 || unlocked_until[lane] < to_ns)) begin
        to_ns = unlocked_until[lane];
      end
    end
    if (to_ns <= from_ns) begin
      fail($sformatf("workload: no span of acquisition seen (from %0.1f ns to %0.1f ns)", from_ns, to_ns));
    end
    $display("FIGURE acquisition_from_ns %0.1f", from_ns);
    $display("FIGURE acquisition_to_ns %0.1f", to_ns);
  endtask

  // Send packets that this node must forward, with one request inside when asked
  task automatic ring_forward_burst(input int count, input logic [7:0] insert_address, input int insert_at,
                                    output longint insert_index);
    logic [47:0] packet;
    longint index;
    insert_index = -1;
    for (int slot = 0; slot < count; slot++) begin
      if (slot == insert_at) begin
        ring_send(request_packet(1'b0, insert_address, $urandom), index);
        insert_index = index;
      end else begin
        packet = random_packet();
        if (slot % 3 == 0) begin
          packet[47] = 1'b1;
        end else begin
          packet[47] = 1'b0;
          while (packet[43:40] == NodeNumber) begin
            packet[43:40] = 4'($urandom);
          end
        end
        ring_send(packet, index);
      end
    end
    ring_idle();
  endtask

  task automatic test_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] scratch;
    logic [47:0] packet;
    bit received;
    longint sent;
    longint second;
    longint third;
    longint latency;
    longint inserted;
    logic [7:0] unmapped [15];

    core_restart();

    // Ring-domain registers
    note("ring: ID and SCRATCH");
    ring_expect(AddressId, IdValue, "ID");
    ring_expect(AddressScratch, 32'h0, "SCRATCH after reset");
    scratch = 32'h0;
    for (int i = 0; i < 6; i++) begin
      case (i)
        0: scratch = 32'hA5A5_A5A5;
        1: scratch = 32'h5A5A_5A5A;
        2: scratch = 32'hFFFF_FFFF;
        3: scratch = 32'h0000_0001;
        4: scratch = 32'h8000_0000;
        default: scratch = $urandom;
      endcase
      ring_write(AddressScratch, scratch);
      ring_expect(AddressScratch, scratch, "SCRATCH");
    end
    ring_write(AddressId, 32'hDEAD_BEEF);
    ring_expect(AddressId, IdValue, "ID after a write");

    // Unmapped addresses
    note("ring: unmapped addresses");
    unmapped = '{8'h02, 8'h03, 8'h06, 8'h07, 8'h08, 8'h0F, 8'h13, 8'h17, 8'h1B, 8'h1F, 8'h20, 8'h21, 8'h40, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      ring_expect_error(1'b0, unmapped[i], $sformatf("read of unmapped address %h", unmapped[i]));
      ring_expect_error(1'b1, unmapped[i], $sformatf("write of unmapped address %h", unmapped[i]));
    end

    // Core registers at reset
    note("ring: core registers after reset");
    ring_expect(AddressTopStatus, 32'h0, "TOP_STATUS after reset");
    ring_expect(AddressTopControl, 32'h0, "TOP_CONTROL after reset");
    for (int lane = 0; lane < 4; lane++) begin
      ring_expect(lane_address(lane, 0), ConfigReset, $sformatf("LANE_CONFIG %0d after reset", lane));
      ring_expect(lane_address(lane, 1), 32'h0, $sformatf("LANE_STATUS %0d after reset", lane));
      ring_expect(lane_address(lane, 2), 32'h0, $sformatf("LANE_FREQUENCY %0d after reset", lane));
    end

    // Writes, each lane its own value, and read-only bits
    note("ring: writes of every core register");
    for (int lane = 0; lane < 4; lane++) begin
      value = 32'h0001_0000 | (32'(lane + 1) << 8) | 32'(8'h60 + 8'(lane));
      ring_write(lane_address(lane, 0), value);
    end
    for (int lane = 0; lane < 4; lane++) begin
      value = 32'h0001_0000 | (32'(lane + 1) << 8) | 32'(8'h60 + 8'(lane));
      ring_expect(lane_address(lane, 0), value, $sformatf("LANE_CONFIG %0d", lane));
    end
    ring_write(lane_address(1, 0), 32'hFFFF_FFFF);
    ring_expect(lane_address(1, 0), 32'h0001_07FF, "LANE_CONFIG 1 after writing all ones");
    ring_write(lane_address(2, 0), 32'h0000_0000);
    ring_expect(lane_address(2, 0), 32'h0000_0000, "LANE_CONFIG 2 after writing zero");
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(lane_address(lane, 1), 32'hFFFF_FFFF);
      ring_write(lane_address(lane, 2), 32'hFFFF_FFFF);
      ring_expect(lane_address(lane, 1), 32'h0, $sformatf("LANE_STATUS %0d after a write", lane));
      ring_expect(lane_address(lane, 2), 32'h0, $sformatf("LANE_FREQUENCY %0d after a write", lane));
      ring_write(lane_address(lane, 0), ConfigReset);
      ring_expect(lane_address(lane, 0), ConfigReset, $sformatf("LANE_CONFIG %0d restored", lane));
    end
    ring_write(AddressTopStatus, 32'hFFFF_FFFF);
    ring_expect(AddressTopStatus, 32'h0, "TOP_STATUS after writing all ones");
    ring_write(AddressTopControl, 32'hFFFF_FFFF);
    ring_expect(AddressTopControl, 32'h0, "TOP_CONTROL after writing all ones");

    // A second core request while one is under way, and a ring-domain read beside it
    note("ring: busy");
    ring_send(request_packet(1'b1, lane_address(0, 0), 32'h0000_0275), sent);
    ring_send(request_packet(1'b1, lane_address(1, 0), 32'h0000_0276), second);
    ring_send(request_packet(1'b0, AddressScratch, 32'h0), third);
    ring_idle();
    ring_collect(second, lane_address(1, 0), packet, latency, received);
    if (!received || latency != 2 || packet[45] !== 1'b1 || !header_ok(packet, 1'b1, lane_address(1, 0))) begin
      fail($sformatf("ring busy: second core request answered %h after %0d cycles, expected an error in place",
                     packet, latency));
    end
    ring_collect(third, AddressScratch, packet, latency, received);
    if (!received || latency != 2 || packet[45] !== 1'b0 || packet[31:0] !== scratch) begin
      fail($sformatf("ring busy: SCRATCH read during a core access answered %h after %0d cycles", packet, latency));
    end
    ring_collect(sent, lane_address(0, 0), packet, latency, received);
    if (!received || packet[45] !== 1'b0 || packet[31:0] !== 32'h0000_0275 || latency <= 2) begin
      fail($sformatf("ring busy: the core write under way answered %h after %0d cycles", packet, latency));
    end
    ring_expect(lane_address(0, 0), 32'h0000_0275, "LANE_CONFIG 0 after the write that was under way");
    ring_expect(lane_address(1, 0), ConfigReset, "LANE_CONFIG 1 after the refused write");
    ring_write(lane_address(0, 0), ConfigReset);

    // Forwarding, a ring-domain read in a burst, and a core response in the first empty slot
    note("ring: forwarding");
    ring_forward_burst(40, AddressId, 17, inserted);
    ring_collect(inserted, AddressId, packet, latency, received);
    if (!received || latency != 2 || packet[31:0] !== IdValue || packet[45] !== 1'b0) begin
      fail($sformatf("ring: ID read inside a forwarded burst answered %h after %0d cycles", packet, latency));
    end
    ring_send(request_packet(1'b0, lane_address(2, 0), 32'h0), sent);
    ring_forward_burst(24, AddressId, -1, inserted);
    ring_collect(sent, lane_address(2, 0), packet, latency, received);
    if (!received || packet[45] !== 1'b0 || packet[31:0] !== ConfigReset) begin
      fail($sformatf("ring: core read behind a forwarded burst answered %h", packet));
    end else if (latency != 27) begin
      fail($sformatf("ring: core response came %0d cycles after its request, the first empty slot is at 27", latency));
    end else begin
      note("ring: core response in the first empty slot after 24 forwarded packets");
    end
    check(!out_valid_log[(sent + 2) % 64], "ring: the slot of a core request inside a burst did not leave empty");

    // Configuration in use: threshold 129 on lane 1, hold on lane 2, and hold raised on lanes 0 and 3 in lock
    note("ring: threshold 129 and hold stop lock");
    load_case("offsets_a");
    if (!case_loaded) begin
      return;
    end
    core_restart();
    ring_write(lane_address(1, 0), 32'h0000_0281);
    ring_write(lane_address(2, 0), 32'h0001_0270);
    compare_begin(FlagSilent);
    start_lines(1);
    data = '0;
    value = '0;
    while (playing() && (data[0] !== 1'b1 || value[0] !== 1'b1)) begin
      ring_read(lane_address(0, 1), data);
      ring_read(lane_address(3, 1), value);
    end
    check(data[0] === 1'b1 && value[0] === 1'b1, "lanes 0 and 3 did not lock beside lanes that may not");
    ring_write(lane_address(0, 0), 32'h0001_0270);
    ring_write(lane_address(3, 0), 32'h0001_0270);
    for (int lane = 0; lane < 4; lane += 3) begin
      ring_read(lane_address(lane, 1), data);
      check(data[0] === 1'b0 && data[23:16] === 8'h0,
            $sformatf("lane %0d after hold rose in lock: %s, expected unlocked with no loss", lane, status_text(data)));
    end
    wait_lines();
    core_wait(FlushCycles);
    compare_end(0);

    // Every lane ends unlocked with no loss and no fold, and the held lanes keep their detection
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane_address(lane, 1), data);
      check(data[0] === 1'b0, $sformatf("lane %0d locked with %s", lane, lane == 1 ? "threshold 129" : "hold"));
      check(data[23:16] === 8'h0, $sformatf("lane %0d counted %0d losses", lane, data[23:16]));
      if (lane == 0 || lane == 3) begin
        check(data[10:4] === case_status[lane][10:4],
              $sformatf("lane %0d LANE_STATUS %h (%s) after hold, expected the detection of %h", lane, data,
                        status_text(data), case_status[lane]));
      end
      ring_read(lane_address(lane, 2), data);
      value = case_frequency[lane];
      value[15:14] = value[15:14] - case_status[lane][7:6];
      check(data === value, $sformatf("lane %0d LANE_FREQUENCY %h with no fold at the end, expected %h", lane, data,
                                      value));
    end

    // Miss limit 7 on lane 0, 0 (as 1) on lane 1 and 1 on lane 2, and a realign in the middle of a frame.
    // The released words stay those of the case. Lanes 1 and 2 leave lock at their first miss, at header
    // word 1796, so their fold ends at word 2052, before the case's 2065 words do.
    note("ring: miss limits 0, 7 and 1, and a realign in traffic");
    core_restart();
    ring_write(lane_address(0, 0), 32'h0000_0770);
    ring_write(lane_address(1, 0), 32'h0000_0070);
    ring_write(lane_address(2, 0), 32'h0000_0170);
    compare_begin(FlagCut);
    start_lines(1);
    while (playing() && open_words < 100) begin
      @(posedge core_clk);
    end
    ring_write(AddressTopControl, 32'h0000_0001);
    ring_read(AddressTopStatus, data);
    check(data[4] === 1'b0, $sformatf("TOP_STATUS %h right after a realign in the middle of a frame", data));
    wait_lines();
    core_wait(FlushCycles);
    compare_end(1);
    check(partial_frames > 0, "a realign in the middle of a frame cut no frame");
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane_address(lane, 1), data);
      value = case_status[lane];
      if (lane == 0) begin
        value[0] = 1'b1;
        value[23:16] = 8'h0;
      end
      check(data === value, $sformatf("lane %0d LANE_STATUS %h (%s) with miss limit %0d, expected %h", lane, data,
                                      status_text(data), lane == 0 ? 7 : lane == 1 ? 0 : lane == 2 ? 1 : 2, value));
      ring_read(lane_address(lane, 2), data);
      value = case_frequency[lane];
      if (lane == 1 || lane == 2) begin
        value[15:14] = value[15:14] - case_status[lane][7:6];
      end
      check(data === value, $sformatf("lane %0d LANE_FREQUENCY %h, expected %h", lane, data, value));
    end
  endtask

  // TAP test
  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [35:0] select;

    core_restart();

    // IDCODE from the first edges after the test reset, and after five TMS ones
    note("tap: IDCODE after jtag_trst_n");
    tap_release();
    tap_read_idcode("from the first TCK edges after jtag_trst_n");
    tap_moves(5, 1'b1);
    check(tap_state == TapReset, "TAP model not in Test-Logic-Reset");
    tap_read_idcode("after five TMS ones");

    // Instruction register length and capture
    note("tap: instruction register");
    tap_scan(1'b1, 8, {56'b0, IrIdcode, 4'b1010}, value);
    check(value[3:0] === 4'b0001, $sformatf("TAP: Capture-IR loaded %b", value[3:0]));
    check(value[7:4] === 4'b1010, $sformatf("TAP: instruction register is not 4 bits long (%b)", value[7:4]));

    // Length and contents of the data register of every code
    note("tap: every instruction");
    for (int code = 0; code < 16; code++) begin
      pattern = {$urandom, $urandom};
      pattern[0] = 1'b1;
      tap_instruction(4'(code));
      case (code)
        1: begin
          tap_data(40, {56'b0, pattern[7:0]}, value);
          check(value[31:0] === IdcodeValue, $sformatf("TAP: IDCODE register reads %h", value[31:0]));
          check(value[39:32] === pattern[7:0], $sformatf("TAP: IDCODE register is not 32 bits long (%h)", value[39:32]));
        end
        4: begin
          tap_data(45, {56'b0, pattern[7:0]}, value);
          check(value[36:0] === 37'h0, $sformatf("TAP: MBIST_CTRL captured %h after reset", value[36:0]));
          check(value[44:37] === pattern[7:0], $sformatf("TAP: MBIST_CTRL is not 37 bits long (%h)", value[44:37]));
        end
        5: begin
          tap_data(46, {56'b0, pattern[7:0]}, value);
          check(value[37:0] === 38'h0, $sformatf("TAP: MBIST_STATUS %h before any run", value[37:0]));
          check(value[45:38] === pattern[7:0], $sformatf("TAP: MBIST_STATUS is not 38 bits long (%h)", value[45:38]));
        end
        default: begin
          tap_data(4, {60'b0, pattern[3:0]}, value);
          check(value[0] === 1'b0, $sformatf("TAP: BYPASS under code %b captured 1", 4'(code)));
          check(value[3:1] === pattern[2:0], $sformatf("TAP: code %b is not a one-bit BYPASS (%b from %b)",
                                                        4'(code), value[3:0], pattern[3:0]));
        end
      endcase
    end

    // MBIST_CTRL write and read back without start, then 0 again
    note("tap: MBIST_CTRL write and read back");
    select = 36'h9_A5C3_0F81;
    mbist_write(select, 1'b0);
    tap_data(37, 64'h0, value);
    check(value[36:0] === {1'b0, select}, $sformatf("TAP: MBIST_CTRL reads %h, wrote %h", value[36:0], {1'b0, select}));
    tap_data(37, 64'h0, value);
    check(value[36:0] === 37'h0, $sformatf("TAP: MBIST_CTRL reads %h after writing 0", value[36:0]));

    // BYPASS over a longer pattern, then IDCODE again
    note("tap: BYPASS");
    tap_instruction(IrBypass);
    pattern = {$urandom, $urandom};
    tap_data(24, pattern, value);
    check(value[23:1] === pattern[22:0] && value[0] === 1'b0, "TAP: BYPASS does not delay by one bit");
    tap_instruction(IrIdcode);
    tap_read_idcode("after IR IDCODE");

    // Traffic with the TAP held in reset and TCK stopped
    note("tap: traffic with jtag_trst_n low and TCK stopped");
    tap_hold_reset();
    run_case("offsets_a", 0, 3);
  endtask

  // MBIST test

  localparam int MbistFaultRuns = 8;

  task automatic mbist_wait_done(input int max_polls, output logic [37:0] status, output int polls);
    polls = 0;
    status = '0;
    tap_instruction(IrMbistStatus);
    do begin
      mbist_status(status);
      polls++;
      if (polls == 1 && status[37] !== 1'b1) begin
        fail($sformatf("MBIST: not busy right after start (status %h)", status));
      end
    end while (status[36] !== 1'b1 && polls < max_polls);
    if (status[36] !== 1'b1) begin
      fail($sformatf("MBIST: not done after %0d polls (status %h)", polls, status));
    end
  endtask

  // Hold one read bit stuck in every deskew macro and in half the frame macros, and give the fail flags that
  // the run must show. The deskew collar compares a byte at a time, so each macro gets bit 0 of another byte
  // from run to run, and eight runs take every byte of every macro. The faulty frame macros change every run,
  // so that a flag left from the run before shows.
  task automatic mbist_set_faults(input int run, output logic [35:0] faulty);
    int place;
    int bit_index;
    logic value;
    faulty = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int macro = 0; macro < 3; macro++) begin
        place = 3 * lane + macro;
        bit_index = 8 * ((run + place) % 8);
        value = 1'((run + lane + macro) % 2);
        fakeregfile_128x64_faults::stuck_mask[place] = 64'h1 << bit_index;
        fakeregfile_128x64_faults::stuck_value[place] = {64{value}};
        faulty[24 + place] = 1'b1;
      end
      for (int macro = 0; macro < 6; macro++) begin
        place = 6 * lane + macro;
        bit_index = 8 * ((run + place) % 8) + (run + lane) % 8;
        value = 1'((run + macro) % 2);
        if ((run + lane + macro) % 2 == 0) begin
          fakeram_256x64_faults::stuck_mask[place] = 64'h1 << bit_index;
          faulty[place] = 1'b1;
        end else begin
          fakeram_256x64_faults::stuck_mask[place] = '0;
        end
        fakeram_256x64_faults::stuck_value[place] = {64{value}};
      end
    end
    fakeregfile_128x64_faults::active = 1'b1;
    fakeram_256x64_faults::active = 1'b1;
  endtask

  task automatic mbist_clear_faults();
    fakeregfile_128x64_faults::active = 1'b0;
    fakeram_256x64_faults::active = 1'b0;
    fakeregfile_128x64_faults::stuck_mask = '{default: '0};
    fakeram_256x64_faults::stuck_mask = '{default: '0};
  endtask

  task automatic test_mbist();
    logic [37:0] status;
    logic [35:0] faulty;
    logic [63:0] value;
    logic [35:0] select;
    logic [31:0] data;
    realtime started;
    int polls;
    bit running;
    int lane_locked [4];
    int lane_reads [4];
    int busy_polls;
    realtime asked;
    realtime last_busy;
    realtime read_time [$];
    int read_lane [$];
    bit read_locked [$];

    core_restart();
    tap_release();

    // Status before any run
    tap_instruction(IrMbistStatus);
    mbist_status(status);
    check(status === 38'h0, $sformatf("MBIST: status %h before any run", status));

    // Runs with stuck read bits
    note($sformatf("mbist: %0d runs of all 36 macros with stuck read bits", MbistFaultRuns));
    check(fakeregfile_128x64_faults::placed == 12 && fakeram_256x64_faults::placed == 24,
          $sformatf("MBIST: the macro models found %0d of 12 deskew macros and %0d of 24 frame macros",
                    fakeregfile_128x64_faults::placed, fakeram_256x64_faults::placed));
    for (int run = 0; run < MbistFaultRuns; run++) begin
      mbist_set_faults(run, faulty);
      mbist_write('1, 1'b1);
      mbist_wait_done(12, status, polls);
      note($sformatf("mbist: stuck bits in macros %h, fail flags %h after %0d polls", faulty, status[35:0], polls));
      check(status[37:36] === 2'b01 && status[35:0] === faulty,
            $sformatf("MBIST: status %h with stuck bits in macros %h, expected done and those fail flags", status,
                      faulty));

      // Clear the start bit with the test reset, so that the next write raises it again
      tap_pulse_reset(TapResetNs);
    end
    mbist_clear_faults();

    // Every macro without faults, which clears the flags of the runs before
    note("mbist: all 36 macros");
    started = $realtime;
    mbist_write('1, 1'b1);
    mbist_wait_done(12, status, polls);
    note($sformatf("mbist: done after %0d polls, %0.0f ns after the start scan began", polls, $realtime - started));
    check(status[37] === 1'b0, "MBIST: busy and done together");
    check(status[35:0] === 36'h0, $sformatf("MBIST: fail flags %h", status[35:0]));
    mbist_status(status);
    check(status[36] === 1'b1 && status[37] === 1'b0, $sformatf("MBIST: done did not stay set (%h)", status));

    // Stop a run with start 0, written right behind the start
    note("mbist: stop with start 0");
    mbist_write('1, 1'b0);
    mbist_write('1, 1'b1);
    tap_data(37, {27'b0, 1'b0, 36'hF_FFFF_FFFF}, value);
    check(value[36:0] === {1'b1, 36'hF_FFFF_FFFF}, $sformatf("MBIST: MBIST_CTRL captured %h during a run", value[36:0]));
    tap_instruction(IrMbistStatus);
    mbist_status(status);
    check(status[37] === 1'b0, $sformatf("MBIST: still busy after start 0, before a run could end (%h)", status));

    // Stop a run with the test reset
    note("mbist: stop with jtag_trst_n");
    mbist_write('1, 1'b1);
    tap_instruction(IrMbistStatus);
    mbist_status(status);
    check(status[37] === 1'b1 && status[36] === 1'b0, $sformatf("MBIST: status %h during a run", status));
    tap_pulse_reset(TapResetNs);
    tap_instruction(IrMbistStatus);
    mbist_status(status);
    check(status[37] === 1'b0, $sformatf("MBIST: still busy after jtag_trst_n (%h)", status));
    tap_instruction(IrMbistControl);
    tap_data(37, 64'h0, value);
    check(value[36:0] === 37'h0, $sformatf("MBIST: MBIST_CTRL %h after jtag_trst_n", value[36:0]));

    // A subset under traffic: four banks and a deskew macro of lane 1, a deskew macro of lane 2
    load_case("workload");
    if (!case_loaded) begin
      return;
    end
    note("mbist: a subset while traffic runs");
    core_restart();
    select = '0;
    select[6 +: 6] = 6'b101101;
    select[27] = 1'b1;
    select[31] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_locked[lane] = 0;
      lane_reads[lane] = 0;
    end
    mbist_write(select, 1'b1);
    started = $realtime;
    start_lines(3);
    running = 1'b1;
    busy_polls = 0;
    last_busy = started;
    read_time.delete();
    read_lane.delete();
    read_locked.delete();
    fork
      begin
        tap_instruction(IrMbistStatus);
        do begin
          asked = $realtime;
          mbist_status(status);
          if (status[37] === 1'b1) begin
            busy_polls++;
            last_busy = asked;
          end
        end while (status[37] === 1'b1 && playing());
        running = 1'b0;
      end
      begin
        while (running) begin
          for (int lane = 0; lane < 4 && running; lane++) begin
            asked = $realtime;
            ring_read(lane_address(lane, 1), data);
            read_time.push_back(asked);
            read_lane.push_back(lane);
            read_locked.push_back(data[0] === 1'b1);
          end
        end
      end
    join
    note($sformatf("mbist: subset run over %0.0f ns after its start, last seen busy %0.0f ns after it",
                   $realtime - started, last_busy - started));
    check(status[37] === 1'b0 && status[36] === 1'b1, $sformatf("MBIST: subset run status %h", status));
    check(status[35:0] === 36'h0, $sformatf("MBIST: subset fail flags %h", status[35:0]));
    check(busy_polls > 0, "MBIST: subset run never seen busy");

    // Count the reads made while the run was surely under way
    foreach (read_time[i]) begin
      if (read_time[i] < last_busy) begin
        lane_reads[read_lane[i]]++;
        if (read_locked[i]) begin
          lane_locked[read_lane[i]]++;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("mbist: lane %0d locked in %0d of %0d reads during the run", lane, lane_locked[lane],
                     lane_reads[lane]));
      if (lane == 1) begin
        check(lane_locked[lane] == 0, "MBIST: lane 1 locked while its banks were under test");
      end else begin
        check(lane_locked[lane] > 0, $sformatf("MBIST: lane %0d did not lock while lane 1 was under test", lane));
      end
    end

    // The lane under test acquires again once the run is over
    lane_locked[1] = 0;
    while (playing() && lane_locked[1] == 0) begin
      ring_read(lane_address(1, 1), data);
      if (data[0] === 1'b1) begin
        lane_locked[1]++;
        note("mbist: lane 1 locked after its run");
      end
    end
    check(lane_locked[1] > 0, "MBIST: lane 1 did not lock again after its run");
    stop_lines();
  endtask

  // Reset tests
  task automatic test_resets();
    logic [31:0] data;
    logic [47:0] packet;
    longint sent;
    longint inner;
    longint latency;
    bit collected;
    bit received;
    bit inner_received;
    int iterations;
    bit done_before;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [7:0] address;
    logic [47:0] inner_packet;
    longint inner_latency;

    load_case("offsets_a");
    if (!case_loaded) begin
      return;
    end

    // Ring and test resets alone in traffic
    note("resets: ring_rst_n and jtag_trst_n alone in traffic");
    core_restart();
    ring_write(AddressScratch, 32'h5CA7_C4ED);
    // Threshold 113 leaves this case alone, whose headers score near 128, and shows that ring_rst_n keeps it
    ring_write(lane_address(3, 0), 32'h0000_0271);
    tap_release();
    tap_instruction(IrMbistStatus);
    compare_begin(0);
    start_lines(1);
    while (playing() && drive_index < case_lines / 3) begin
      @(posedge core_clk);
    end
    ring_reset_pulse(RingResetNs);
    ring_send(request_packet(1'b0, AddressId, 32'h0), sent);
    ring_idle();
    ring_collect(sent, AddressId, packet, latency, received);
    check(received && latency == 2 && packet[31:0] === IdValue && packet[45] === 1'b0,
          $sformatf("resets: first ring access after ring_rst_n answered %h after %0d cycles", packet, latency));
    ring_expect(AddressScratch, 32'h0, "SCRATCH after ring_rst_n");
    ring_expect(lane_address(3, 0), 32'h0000_0271, "LANE_CONFIG 3 after ring_rst_n");
    while (playing() && drive_index < case_lines / 2) begin
      @(posedge core_clk);
    end
    tap_pulse_reset(TapResetNs);
    tap_read_idcode("from the first TCK edges after a 10 ns jtag_trst_n in traffic");
    wait_lines();
    core_wait(FlushCycles);
    compare_end(3);
    check_final_status();

    // Core reset alone in traffic, with a ring access under way and one during the reset
    note("resets: core_rst_n alone in traffic");
    load_case("offsets_b");
    if (!case_loaded) begin
      return;
    end
    core_restart();
    ring_write(AddressScratch, 32'h600D_CAFE);
    compare_begin(FlagOpenEnd);
    start_lines(1);
    while (playing() && frames_checked < 2) begin
      @(posedge core_clk);
    end
    check(frames_checked >= 2, "resets: offsets_b released fewer than 2 aligned frames before the core reset");
    ring_send(request_packet(1'b0, lane_address(0, 0), 32'h0), sent);
    ring_idle();
    @(posedge ring_clk);
    core_mid();
    compare_on = 1'b0;
    drive_source = SourceJunk;
    core_rst_n = 1'b0;
    fork
      begin
        // Hold the reset, release it between edges, and start reset_b on the third edge
        #(CoreResetNs);
        core_mid();
        core_rst_n = 1'b1;
        load_case("reset_b");
        core_mid();
        if (case_loaded) begin
          compare_begin(0);
          line0_time = -1.0;
          drive_index = 0;
          lane_words_driven = '{0, 0, 0, 0};
          drive_passes = 1;
          drive_source = SourceLines;
        end else begin
          drive_source = SourceIdle;
        end
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_send(request_packet(1'b0, lane_address(1, 1), 32'h0), inner);
        ring_idle();
        ring_collect(inner, lane_address(1, 1), inner_packet, inner_latency, inner_received);
        check(inner_received && inner_latency == 2 && inner_packet[45] === 1'b1,
              $sformatf("resets: core read during the core reset answered %h after %0d cycles, expected an error in place",
                        inner_packet, inner_latency));
        ring_collect(sent, lane_address(0, 0), packet, latency, received);
        check(received && packet[45] === 1'b1 && header_ok(packet, 1'b0, lane_address(0, 0)),
              $sformatf("resets: core read cut by the core reset answered %h", packet));
      end
    join
    if (!case_loaded) begin
      return;
    end
    note("resets: reset_b from the third edge after core_rst_n rose");
    wait_lines();
    core_wait(FlushCycles);
    compare_end(3);
    check_final_status();
    ring_expect(AddressScratch, 32'h600D_CAFE, "SCRATCH after core_rst_n");

    // Resets together
    note("resets: all three together");
    ring_write(AddressScratch, 32'hC0FF_EE00);
    ring_write(lane_address(0, 0), 32'h0000_0280);
    tap_instruction(IrMbistStatus);
    fork
      core_reset_pulse(CoreResetNs);
      ring_reset_pulse(RingResetNs);
      tap_pulse_reset(TapResetNs);
    join
    ring_wait_core();
    ring_expect(AddressScratch, 32'h0, "SCRATCH after all resets");
    ring_expect(lane_address(0, 0), ConfigReset, "LANE_CONFIG 0 after all resets");
    tap_read_idcode("after all resets");
    note("resets: core and ring together");
    ring_write(AddressScratch, 32'h0BAD_F00D);
    ring_write(lane_address(1, 0), 32'h0000_0280);
    fork
      core_reset_pulse(CoreResetNs);
      ring_reset_pulse(RingResetNs);
    join
    ring_wait_core();
    ring_expect(AddressScratch, 32'h0, "SCRATCH after core and ring resets");
    ring_expect(lane_address(1, 0), ConfigReset, "LANE_CONFIG 1 after core and ring resets");

    // Core reset in every core cycle of a ring write
    note("resets: core_rst_n in each core cycle of a ring write");
    iterations = 0;
    done_before = 1'b0;
    for (int delay = 0; delay < 200 && !done_before; delay++) begin
      address = lane_address(delay % 4, 0);
      new_value = 32'h0000_0300 | 32'(delay & 8'hFF);
      ring_send(request_packet(1'b1, address, new_value), sent);
      ring_idle();
      collected = 1'b0;
      fork
        begin
          #(real'(delay) * core_period_ns + core_period_ns / 4.0);
          done_before = collected || response_data.size() > 0;
          core_rst_n = 1'b0;
          #(CoreResetNs);
          core_rst_n = 1'b1;
        end
        begin
          ring_collect(sent, address, packet, latency, received);
          collected = 1'b1;
        end
      join
      iterations++;
      if (!received) begin
        fail($sformatf("resets: no response to a write with core_rst_n %0d core cycles into it", delay));
      end else begin
        if (packet[45] === 1'b0 && packet[31:0] !== new_value) begin
          fail($sformatf("resets: write cut %0d core cycles in completed with data %h", delay, packet[31:0]));
        end
      end
      ring_wait_core_read(address, data);
      if (data !== ConfigReset) begin
        fail($sformatf("resets: LANE_CONFIG reads %h after core_rst_n %0d core cycles into a write of %h", data, delay,
                       new_value));
      end
    end
    note($sformatf("resets: %0d core reset positions, the last after the write completed", iterations));

    // Ring reset in every phase of a core write
    note("resets: ring_rst_n in each phase of a core write");
    old_value = ConfigReset;
    done_before = 1'b0;
    iterations = 0;
    for (int delay = 0; delay < 60 && !done_before; delay++) begin
      new_value = 32'h0000_0400 | 32'(delay & 8'hFF);
      ring_send(request_packet(1'b1, lane_address(2, 0), new_value), sent);
      ring_idle();
      #(real'(delay) * 2.0 + 0.5);
      done_before = response_data.size() > 0;
      if (done_before && (response_data[0][45] !== 1'b0 || response_data[0][31:0] !== new_value)) begin
        fail($sformatf("resets: write of %h answered %h", new_value, response_data[0]));
      end
      ring_scoreboard = 1'b0;
      ring_rst_n = 1'b0;
      #(RingResetNs);
      ring_rst_n = 1'b1;
      repeat (3) @(posedge ring_clk);
      response_data.delete();
      response_index.delete();
      ring_scoreboard = 1'b1;
      repeat (8) @(posedge ring_clk);
      check(response_data.size() == 0,
            $sformatf("resets: a packet left the ring node after ring_rst_n (reset %0d ns into the write)", delay * 2));
      response_data.delete();
      response_index.delete();
      ring_read(lane_address(2, 0), data);
      if (data !== old_value && data !== new_value) begin
        fail($sformatf("resets: LANE_CONFIG 2 reads %h after ring_rst_n %0d ns into a write of %h over %h",
                       data, delay * 2, new_value, old_value));
      end
      old_value = data;
      iterations++;
    end
    note($sformatf("resets: %0d ring reset positions, the last after the write completed", iterations));
  endtask

  // Stream tests

  localparam int FirstFrameDeadline = 12;
  localparam int FirstFrameTrials = 3;
  localparam int RealignPhases = 16;
  localparam int RealignFirstPhase = 10;
  localparam int RealignStep = 144;
  localparam int RealignReadCycles = 250;
  localparam int RealignGapCycles = 256;
  localparam real RequestLeadNs = 12.0;
  localparam int RealignRestartEdges = 19;
  localparam int MarkerDelayCycles = 23;
  localparam int KeepSkewLow = 114;
  localparam int KeepSkewHigh = 118;
  localparam int KeepIdlePeriod = 32;
  localparam int KeepAge = 99;
  localparam int KeepRealigns = 2;

  // Core reset, then a stream word on every lane from the first core cycle after core_rst_n rises
  task automatic stream_restart();
    core_mid();
    drive_source = SourceIdle;
    core_rst_n = 1'b0;
    #(CoreResetNs);
    core_mid();
    stream_words = 0;
    stream_cycles = 0;
    stream_start_time = -1.0;
    drive_source = SourceStream;
    core_rst_n = 1'b1;
  endtask

  function automatic int frames_begun();
    return aligned_count + (stream_open >= 0 ? 1 : 0);
  endfunction

  // Each trial resets the core and checks the first aligned frame. The carrier phase at the first header
  // decides in which acquisition window the header is found, so it steps evenly round the turn from trial
  // to trial, from a random start.
  task automatic test_first_frame();
    int trials;
    int total;
    int wrong_trials;
    int missing_trials;
    real first_phase;
    if (!$value$plusargs("first_frame_trials=%d", trials)) begin
      trials = FirstFrameTrials;
    end
    note($sformatf("first_frame: %0d resets, each with QPSK from the first cycle, 100 phase units a symbol", trials));
    first_phase = real'($urandom % 65536);
    wrong_trials = 0;
    missing_trials = 0;
    for (int trial = 0; trial < trials; trial++) begin
      stream_setup(100.0, 1.0, 90, 130, 1'b1, 0, 0, first_phase + PhaseTurn * real'(trial) / real'(trials));
      stream_restart();
      stream_check_begin(1'b0, 1);

      // Wait for the first aligned frame, then check it to its last word
      while (frames_begun() == 0 && stream_words < FirstFrameDeadline * FrameWords) begin
        @(posedge core_clk);
      end
      if (frames_begun() == 0) begin
        missing_trials++;
        fail($sformatf("first_frame trial %0d: no aligned frame on fec_data within %0d frames (%0d words) of the core reset",
                       trial, FirstFrameDeadline, stream_words));
      end
      while (frames_begun() > 0 && aligned_count == 0 && stream_words < (FirstFrameDeadline + 2) * FrameWords) begin
        @(posedge core_clk);
      end
      stream_check_end();
      core_mid();
      drive_source = SourceIdle;
      if (aligned_count == 0) begin
        continue;
      end
      total = 0;
      for (int lane = 0; lane < 4; lane++) begin
        total += aligned_wrong[0][lane];
      end
      wrong_trials += total != 0;
      note($sformatf("first_frame trial %0d: first aligned frame holds sent frames %0d %0d %0d %0d (header words %0d %0d %0d %0d), %0d words, %0d wrong symbols of %0d",
                     trial, aligned_frame[0][0], aligned_frame[0][1], aligned_frame[0][2], aligned_frame[0][3],
                     stream_header_word[0] + FrameWords * aligned_frame[0][0],
                     stream_header_word[1] + FrameWords * aligned_frame[0][1],
                     stream_header_word[2] + FrameWords * aligned_frame[0][2],
                     stream_header_word[3] + FrameWords * aligned_frame[0][3], aligned_length[0], total,
                     stream_symbols_checked));
      check(aligned_length[0] == FrameWords, $sformatf("first_frame trial %0d: first aligned frame has %0d words",
                                                       trial, aligned_length[0]));
    end
    note($sformatf("first_frame: %0d of %0d trials released wrong symbols, %0d released no aligned frame", wrong_trials,
                   trials, missing_trials));
  endtask

  // Requests of one realign run, with the TOP_STATUS and fec_valid they left
  realtime realign_time [RealignPhases];
  real realign_phase [RealignPhases];
  logic [3:0] realign_errors [RealignPhases];
  bit realign_idle [RealignPhases];

  // Wait for the first aligned frame of the stream, and clear or check the skew error bits it leaves
  task automatic realign_begin(input string name, input bit no_errors, output bit started);
    logic [31:0] status;
    started = 1'b1;
    ring_wait_core();
    stream_check_begin(stream_idle_period == 0, 0);
    while (aligned_count == 0 && stream_words < FirstFrameDeadline * FrameWords) begin
      @(posedge core_clk);
    end
    if (aligned_count == 0) begin
      fail($sformatf("%s: no aligned frame before the first realign", name));
      stream_check_end();
      core_mid();
      drive_source = SourceIdle;
      started = 1'b0;
      return;
    end
    ring_read(AddressTopStatus, status);
    note($sformatf("%s: TOP_STATUS %h at the first aligned frame", name, status));
    if (no_errors) begin
      check(status[4:0] === 5'b10000, $sformatf("%s: TOP_STATUS %h at the first aligned frame, expected aligned and no skew error",
                                                  name, status));
    end
    if (status[3:0] != 4'b0000) begin
      ring_write(AddressTopStatus, {28'h0, status[3:0]});
    end
  endtask

  // Write the realign so that the first ring edge at or after the target takes it in at ring_in, and read
  // TOP_STATUS once a lane that lost its marker would have overflowed
  task automatic realign_at(input string name, input int index, input realtime target, input int header);
    logic [31:0] status;
    realtime sample_time;
    realtime limit;
    sample_time = ring_rise_time + 2.0 * RingHalfNs * $ceil((target - ring_rise_time) / (2.0 * RingHalfNs));
    #(sample_time - RequestLeadNs - $realtime);
    fork
      ring_write(AddressTopControl, 32'h0000_0001);
      begin
        #(RequestLeadNs);
        realign_idle[index] = stream_gap;
      end
    join
    realign_time[index] = sample_time;
    realign_phase[index] = (sample_time - stream_word_time(header)) / core_period_ns;
    limit = sample_time + real'(RealignReadCycles) * core_period_ns;
    if (limit > $realtime) begin
      #(limit - $realtime);
    end
    ring_read(AddressTopStatus, status);
    realign_errors[index] = status[3:0];
    note($sformatf("%s %0d: request at ring_in %0.1f cycles after the header word %0d, TOP_STATUS %h", name, index,
                   realign_phase[index], header, status));
    if (status[3:0] != 4'b0000) begin
      fail($sformatf("%s %0d at phase %0.1f: skew error bits %b", name, index, realign_phase[index], status[3:0]));
      ring_write(AddressTopStatus, {28'h0, status[3:0]});
    end
  endtask

  // Let the frame after the last realign through, stop the stream and check the aligned frames. Where the
  // stream has idle cycles, fec_valid falls at each of them, and every realign must keep the markers of the
  // next frame instead.
  task automatic realign_end(input string name, input int count);
    int next;
    int last;
    int lost;
    int skew_phases;
    int lost_phases;
    int number [MaxAligned];
    bit stopped;
    realtime limit;

    limit = $realtime + 2.0 * real'(FrameWords) * core_period_ns;
    while ($realtime < limit && aligned_count < MaxAligned &&
           !(stream_open >= IdentifyFirst + IdentifyWords && aligned_time[aligned_count] > realign_time[count-1])) begin
      @(posedge core_clk);
    end
    stream_check_end();
    core_mid();
    drive_source = SourceIdle;

    // Give a frame too short to tell its sent frame the number after the one before
    last = aligned_count < MaxAligned ? aligned_count : MaxAligned;
    for (int index = 0; index < last; index++) begin
      number[index] = aligned_frame[index][0];
      if (aligned_length[index] <= IdentifyFirst && index > 0) begin
        number[index] = number[index-1] + 1;
      end
    end

    // Every sent frame from the first aligned one on starts on fec_data once
    for (int index = 1; index < last; index++) begin
      if (number[index] != number[index-1] + 1) begin
        fail($sformatf("%s: aligned frame %0d holds sent frame %0d after sent frame %0d", name, index, number[index],
                       number[index-1]));
      end
    end

    // After each realign the output stops and starts again at a frame marker before the next realign
    skew_phases = 0;
    lost_phases = 0;
    for (int index = 0; index < count; index++) begin
      stopped = realign_idle[index];
      limit = realign_time[index] + real'(RealignGapCycles) * core_period_ns;
      for (int gap = 0; gap < gap_count; gap++) begin
        if (gap_time[gap] > realign_time[index] && gap_time[gap] <= limit) begin
          stopped = 1'b1;
        end
      end
      if (stream_idle_period == 0) begin
        check(stopped, $sformatf("%s %0d at phase %0.1f left fec_valid high", name, index, realign_phase[index]));
      end
      next = -1;
      for (int frame = 1; frame < last && next < 0; frame++) begin
        if (aligned_time[frame] > realign_time[index] + core_period_ns) begin
          next = frame;
        end
      end
      limit = index + 1 < count ? realign_time[index+1] : $realtime;
      if (next < 0 || aligned_time[next] > limit) begin
        fail($sformatf("%s %0d at phase %0.1f: no frame marker on fec_data before the next realign", name, index,
                       realign_phase[index]));
        continue;
      end
      lost = number[next] - number[next-1] - 1;
      lost_phases += lost != 0;
      if (stream_idle_period > 0) begin
        check(lost == 0, $sformatf("%s %0d at phase %0.1f lost %0d sent frames", name, index, realign_phase[index],
                                   lost));
      end
      skew_phases += realign_errors[index] != 4'b0000;
      note($sformatf("%s %0d at phase %0.1f: sent frame %0d starts %0.0f cycles after the request, after sent frame %0d; skew error bits %b",
                     name, index, realign_phase[index], number[next],
                     (aligned_time[next] - realign_time[index]) / core_period_ns, number[next-1], realign_errors[index]));
    end
    note($sformatf("%s: %0d of %0d realigns set a skew error and %0d lost a frame; %0d wrong symbols of %0d in %0d aligned frames",
                   name, skew_phases, count, lost_phases, stream_wrong_total, stream_symbols_checked, aligned_count));
  endtask

  // Words of a lane written to its deskew after its marker, at the end of the restart cycle of a realign taken
  // in at ring_in at sample_time. The marker of the frame with header word H is written when word H + 257
  // enters lane_data, plus the lane's fixed delay.
  function automatic int marker_age(input int lane, input int header, input realtime sample_time);
    realtime restart_time;
    realtime delay;
    int word;
    restart_time = sample_time + real'(RealignRestartEdges) * core_period_ns;
    delay = real'(MarkerDelayCycles + lane % 2) * core_period_ns;
    word = header + FrameWords + 1;
    if (stream_word_time(word) + delay > restart_time) begin
      return -1;
    end
    while (stream_word_time(word + 1) + delay <= restart_time) begin
      word++;
    end
    return word - (header + FrameWords + 1);
  endfunction

  task automatic test_realign();
    int header;
    int phase_cycles;
    int age;
    bit started;
    realtime target;
    string name;

    note("realign: lane 0 90 to 100 cycles ahead of lanes 1 to 3, a realign in each of 16 phases of a frame");
    stream_setup(0.0, 1.0, 20, 40, 1'b0, 90, 100, -1.0);
    stream_idle_period = 0;
    stream_restart();
    realign_begin("realign", 1'b0, started);
    if (!started) begin
      return;
    end

    // Step the phase by 144 cycles, so that the 16 phases cover the frame and each realign comes 400 cycles
    // after the one before
    for (int index = 0; index < RealignPhases; index++) begin
      phase_cycles = (RealignFirstPhase + RealignStep * index) % FrameWords;

      // Place the request at ring_in on the first ring edge this many cycles or more after a header word of lane 0
      header = stream_header_word[0];
      while (stream_word_time(header) + real'(phase_cycles) * core_period_ns - 2.0 * RequestLeadNs < $realtime) begin
        header += FrameWords;
      end
      target = stream_word_time(header) + real'(phase_cycles) * core_period_ns;
      realign_at("realign", index, target, header);
    end
    realign_end("realign", RealignPhases);

    // Each lane in turn ahead of the others by nearly the skew limit, with an idle cycle every 32 cycles. A
    // realign whose restart comes when the early lane's marker is about 100 words old, before the others
    // write theirs, keeps that marker, so it sets no skew error and the next frame leaves aligned. The idle
    // cycles leave each FIFO without a write now and then, which traffic at the full rate never does.
    for (int early = 0; early < 4; early++) begin
      name = $sformatf("realign lane %0d ahead", early);
      stream_setup(0.0, 1.0, 150, 170, 1'b0, 0, 0, -1.0);
      stream_header_word[early] -= KeepSkewLow + int'($urandom % (KeepSkewHigh - KeepSkewLow + 1));
      note($sformatf("%s: header words %0d %0d %0d %0d, an idle cycle every %0d", name, stream_header_word[0],
                     stream_header_word[1], stream_header_word[2], stream_header_word[3], KeepIdlePeriod));
      stream_idle_period = KeepIdlePeriod;
      stream_restart();
      realign_begin(name, 1'b1, started);
      if (!started) begin
        stream_idle_period = 0;
        continue;
      end
      for (int index = 0; index < KeepRealigns; index++) begin

        // Aim the restart at the early lane's marker at the age wanted, in the first frame still ahead
        header = stream_header_word[early];
        target = 0.0;
        while (target - 2.0 * RequestLeadNs < $realtime) begin
          header += FrameWords;
          target = stream_word_time(header + FrameWords + 1 + KeepAge) +
                   real'(MarkerDelayCycles + early % 2 - RealignRestartEdges) * core_period_ns;
        end
        realign_at(name, index, target, header);
        age = marker_age(early, header, realign_time[index]);
        note($sformatf("%s %0d: lane %0d's marker about %0d words old at the restart", name, index, early, age));
      end
      realign_end(name, KeepRealigns);
      stream_idle_period = 0;
    end
  endtask

  // TAP edge tests

  localparam real UpdatePauseNs = 5000.0;
  localparam real InstructionPauseNs = 200.0;

  task automatic test_tap_tdo();
    logic [63:0] value;
    logic [3:0] captured_ir;
    int shift_dr;
    int shift_ir;
    int bad_steps;
    logic wanted;
    bit enable_wanted;
    bit step_bad;

    note("tap_tdo: jtag_tdo and jtag_tdo_enable around both TCK edges, in IDCODE and a Shift-IR");
    tap_hold_reset();
    #(TapResetNs);
    check(jtag_tdo_enable === 1'b0, $sformatf("tap_tdo: jtag_tdo_enable is %b while jtag_trst_n is low",
                                               jtag_tdo_enable));
    tap_edge_checks = 1'b1;
    tap_release();
    #(TckHalfNs);
    check(jtag_tdo_enable === 1'b0, $sformatf("tap_tdo: jtag_tdo_enable is %b after jtag_trst_n, before any TCK edge",
                                               jtag_tdo_enable));

    // IDCODE, then 0001 through the instruction register
    tap_record_count = 0;
    tap_recording = 1'b1;
    tap_scan(1'b0, 32, 64'h0, value);
    check(value[31:0] === IdcodeValue, $sformatf("tap_tdo: IDCODE sampled at the rising edges reads %h, expected %h",
                                                 value[31:0], IdcodeValue));
    note($sformatf("tap_tdo: IDCODE %h sampled at the rising edges", value[31:0]));
    tap_scan(1'b1, 4, {60'b0, IrIdcode}, value);
    captured_ir = value[3:0];
    check(captured_ir === 4'b0001, $sformatf("tap_tdo: Capture-IR loaded %b", captured_ir));
    tap_recording = 1'b0;

    // Go through every TCK cycle: the bit that a rising edge samples stands from the falling edge before it
    // to the falling edge after it, and the enable is high exactly in the shift states
    shift_dr = 0;
    shift_ir = 0;
    bad_steps = 0;
    for (int step = 0; step < tap_record_count; step++) begin
      step_bad = 1'b0;
      enable_wanted = is_shift(tap_record_state[step]);
      if (tap_record_enable[step] !== {5{enable_wanted}}) begin
        step_bad = 1'b1;
        fail($sformatf("tap_tdo: TCK cycle %0d in %s: jtag_tdo_enable %b over the cycle, expected %b", step,
                       tap_record_state[step].name(), tap_record_enable[step], enable_wanted));
      end
      if (tap_record_tdo[step][1] !== tap_record_tdo[step][3]) begin
        step_bad = 1'b1;
        fail($sformatf("tap_tdo: TCK cycle %0d in %s: jtag_tdo %b before the rising edge and %b after it", step,
                       tap_record_state[step].name(), tap_record_tdo[step][1], tap_record_tdo[step][3]));
      end
      if (tap_record_state[step] == TapShiftDr || tap_record_state[step] == TapShiftIr) begin
        if (tap_record_state[step] == TapShiftDr) begin
          wanted = shift_dr < 32 ? IdcodeValue[shift_dr] : 1'bx;
        end else begin
          wanted = shift_ir < 4 ? captured_ir[shift_ir] : 1'bx;
        end
        if (tap_record_tdo[step] !== {5{wanted}}) begin
          step_bad = 1'b1;
          fail($sformatf("tap_tdo: %s bit %0d is %b from the falling edge before its rising edge to the one after, expected %b",
                         tap_record_state[step].name(), tap_record_state[step] == TapShiftDr ? shift_dr : shift_ir,
                         tap_record_tdo[step], wanted));
        end
        if (tap_record_state[step] == TapShiftDr) begin
          shift_dr++;
        end else begin
          shift_ir++;
        end
      end
      bad_steps += step_bad;
    end
    check(shift_dr == 32 && shift_ir == 4, $sformatf("tap_tdo: %0d Shift-DR and %0d Shift-IR cycles recorded, expected 32 and 4",
                                                      shift_dr, shift_ir));
    note($sformatf("tap_tdo: %0d TCK cycles sampled five times each, %0d Shift-DR and %0d Shift-IR bits, %0d cycles wrong",
                   tap_record_count, shift_dr, shift_ir, bad_steps));
    tap_edge_checks = 1'b0;
  endtask

  task automatic test_tap_update();
    logic [63:0] value;
    logic [37:0] status;
    logic [7:0] pattern;

    note("tap_update: TCK stopped low after the falling edge in Update-DR and in Update-IR");
    core_restart();
    tap_pulse_reset(TapResetNs);
    tap_moves(1, 1'b0);

    // Start a run on every macro and hold TCK low in Update-DR for longer than the run
    tap_instruction(IrMbistControl);
    tap_scan_pause(1'b0, 37, {27'b0, 1'b1, 36'hF_FFFF_FFFF}, value, UpdatePauseNs);
    check(value[36:0] === 37'h0, $sformatf("tap_update: MBIST_CTRL captured %h after jtag_trst_n", value[36:0]));
    note($sformatf("tap_update: MBIST_CTRL shifted with every macro and start 1, TCK held low %0.0f ns in Update-DR",
                   UpdatePauseNs));

    // Select MBIST_STATUS with TCK held low in Update-IR, and shift 8 more bits to show its 38
    tap_scan_pause(1'b1, 4, {60'b0, IrMbistStatus}, value, InstructionPauseNs);
    check(value[3:0] === 4'b0001, $sformatf("tap_update: Capture-IR loaded %b", value[3:0]));
    pattern = 8'($urandom);
    tap_data(46, {56'b0, pattern}, value);
    status = value[37:0];
    note($sformatf("tap_update: MBIST_STATUS %h, selected with TCK held low %0.0f ns in Update-IR", status,
                   InstructionPauseNs));
    check(status === 38'h10_0000_0000, $sformatf("tap_update: MBIST_STATUS %h after TCK stopped in Update-DR, expected 1000000000",
                                                  status));
    check(value[45:38] === pattern, $sformatf("tap_update: %h came out behind MBIST_STATUS, shifted in %h, so the register is not 38 bits",
                                               value[45:38], pattern));

    // Clear MBIST_CTRL
    tap_pulse_reset(TapResetNs);
  endtask

  // Main sequence

  initial begin
    int errors_before;
    #0;
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period_ns));

    // Reset every domain, with a falling edge that asynchronous clears see even with TCK stopped
    #(0.1);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(60.0);
    core_rst_n = 1'b1;
    #(0.3);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_checks = 1'b1;
    ring_scoreboard = 1'b1;
    core_checks = 1'b1;

    foreach (test_list[index]) begin
      errors_before = error_count;
      note($sformatf("test %s started", test_list[index]));
      case (test_list[index])
        "offsets": test_offsets();
        "hypotheses": test_hypotheses();
        "gaps": test_gaps();
        "skew": test_skew();
        "fullscale": test_fullscale();
        "ring": test_ring();
        "tap": test_tap();
        "mbist": test_mbist();
        "resets": test_resets();
        "noise": test_noise();
        "workload": test_workload();
        "first_frame": test_first_frame();
        "realign": test_realign();
        "tap_tdo": test_tap_tdo();
        "tap_update": test_tap_update();
        default: fail($sformatf("unknown test %s", test_list[index]));
      endcase
      note($sformatf("test %s: %0d errors", test_list[index], error_count - errors_before));
    end

    // Nothing may be left on the ring
    core_wait(8);
    repeat (4) @(posedge ring_clk);
    if (response_data.size() > 0) begin
      fail($sformatf("ring: %0d packets left the node unasked, the first %h", response_data.size(), response_data[0]));
    end
    note($sformatf("test %s finished", test_name));
    finish_bench();
  end

endmodule
