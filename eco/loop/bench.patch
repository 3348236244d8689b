diff --git a/tb/cpr_top_tb.sv b/tb/cpr_top_tb.sv
index 4d1482a..2380cac 100644
--- a/tb/cpr_top_tb.sv
+++ b/tb/cpr_top_tb.sv
@@ -1108,6 +1108,7 @@ module cpr_top_tb;
   int stream_offset [4] = '{0, 0, 0, 0};
   real stream_phase [4] = '{0.0, 0.0, 0.0, 0.0};
   real stream_frequency = 0.0;
+  real stream_lane_frequency [4] = '{0.0, 0.0, 0.0, 0.0};
   real stream_amplitude = 45.0;
   real stream_noise = 0.0;
   logic [31:0] stream_seed = 32'h0;
@@ -1194,7 +1195,7 @@ module cpr_top_tb;
           point = sent_point(lane, frame, polarization, index);
           sign_i = (point == 2'd0 || point == 2'd3) ? 1.0 : -1.0;
           sign_q = point < 2'd2 ? 1.0 : -1.0;
-          phase = stream_phase[lane] + stream_frequency * real'(symbol);
+          phase = stream_phase[lane] + (stream_frequency + stream_lane_frequency[lane]) * real'(symbol);
           phase = phase - PhaseTurn * $floor(phase / PhaseTurn);
           angle = 2.0 * Pi * phase / PhaseTurn;
           gaussian_pair(noise_i, noise_q);
@@ -1210,6 +1211,7 @@ module cpr_top_tb;
   // Draw lane 0's carrier phase, offset and first header word. The other lanes copy them when shared, or
   // draw their own phase and offset and start their frames lag_low to lag_high words after lane 0. A
   // header_phase of 0 or more sets lane 0's start phase so that its first header symbol has that phase.
+  // Every lane's own frequency term goes back to 0.
   // The plusargs stream_header, stream_offset and stream_phase replace the draws, to repeat a run.
   function automatic void stream_setup(input real frequency, input real noise, input int first_low, input int first_high,
                                        input bit shared, input int lag_low, input int lag_high,
@@ -1221,6 +1223,7 @@ module cpr_top_tb;
     stream_noise = noise;
     stream_amplitude = 45.0;
     for (int lane = 0; lane < 4; lane++) begin
+      stream_lane_frequency[lane] = 0.0;
       if (lane > 0 && shared) begin
         stream_phase[lane] = stream_phase[0];
         stream_offset[lane] = stream_offset[0];
@@ -3495,6 +3498,8 @@ module cpr_top_tb;
   localparam int RealignFirstPhase = 10;
   localparam int RealignStep = 144;
   localparam int RealignReadCycles = 250;
+  localparam int ReadStartCycles = 2;
+  localparam int DeskewEntries = 128;
   localparam int RealignGapCycles = 256;
   localparam real RequestLeadNs = 12.0;
   localparam int RealignRestartEdges = 19;
@@ -3504,6 +3509,21 @@ module cpr_top_tb;
   localparam int KeepIdlePeriod = 32;
   localparam int KeepAge = 99;
   localparam int KeepRealigns = 2;
+  localparam real FreqEdgeLow = -8180.0;
+  localparam real FreqEdgeHigh = 8170.0;
+  localparam real FreqEdgeNoise = 2.5;
+  localparam logic [31:0] ConfigFreqEdge = 32'h0000_0370;
+  localparam int FreqEdgeFrames = 4;
+  localparam int FreqEdgeDeadline = 14 + FreqEdgeFrames;
+
+  // Start the stream from its word 0 on the next core edge
+  task automatic stream_start();
+    core_mid();
+    stream_words = 0;
+    stream_cycles = 0;
+    stream_start_time = -1.0;
+    drive_source = SourceStream;
+  endtask
 
   // Core reset, then a stream word on every lane from the first core cycle after core_rst_n rises
   task automatic stream_restart();
@@ -3511,11 +3531,7 @@ module cpr_top_tb;
     drive_source = SourceIdle;
     core_rst_n = 1'b0;
     #(CoreResetNs);
-    core_mid();
-    stream_words = 0;
-    stream_cycles = 0;
-    stream_start_time = -1.0;
-    drive_source = SourceStream;
+    stream_start();
     core_rst_n = 1'b1;
   endtask
 
@@ -3581,11 +3597,72 @@ module cpr_top_tb;
                    trials, missing_trials));
   endtask
 
+  // Each trial sets the carrier of every lane near one edge of the frequency estimator's range, plus m x
+  // 16384 a symbol with m the lane number, and checks every symbol of the first aligned frames. The first
+  // released frame ends by input word 3,579, within 14 frames of the reset, which sets the deadline.
+  task automatic test_freq_edge();
+    real offset;
+    int frames;
+    int symbols;
+    int wrong;
+    int last;
+    logic [31:0] status;
+    note($sformatf("freq_edge: 2 trials of %0d aligned frames at LANE_CONFIG %h, noise sigma %0.1f", FreqEdgeFrames,
+                   ConfigFreqEdge, FreqEdgeNoise));
+    for (int trial = 0; trial < 2; trial++) begin
+      offset = trial == 0 ? FreqEdgeLow : FreqEdgeHigh;
+      stream_setup(offset, FreqEdgeNoise, 0, FrameWords - 1, 1'b0, 0, 0, -1.0);
+      for (int lane = 0; lane < 4; lane++) begin
+        stream_lane_frequency[lane] = 16384.0 * real'(lane);
+      end
+      stream_idle_period = 0;
+      note($sformatf("freq_edge trial %0d: %0.0f phase units a symbol plus m x 16384 with m 0 1 2 3 on lanes 0 to 3",
+                     trial, offset));
+
+      // Reset the core, set every lane, then send a word on every cycle
+      core_restart();
+      for (int lane = 0; lane < 4; lane++) begin
+        ring_write(lane_address(lane, 0), ConfigFreqEdge);
+      end
+      stream_check_begin(1'b0, FreqEdgeFrames);
+      stream_start();
+      while (aligned_count < FreqEdgeFrames && stream_words < FreqEdgeDeadline * FrameWords) begin
+        @(posedge core_clk);
+      end
+      stream_check_end();
+      core_mid();
+      drive_source = SourceIdle;
+      check(aligned_count >= FreqEdgeFrames,
+            $sformatf("freq_edge trial %0d: %0d aligned frames within %0d words of the core reset, expected %0d", trial,
+                      aligned_count, stream_words, FreqEdgeFrames));
+
+      // Sum each lane's frames and wrong symbols. The loop may settle on either side of the edge, 16384 a symbol
+      // apart, so the lock's m may be one off the lane number and is only shown.
+      last = aligned_count < MaxAligned ? aligned_count : MaxAligned;
+      for (int lane = 0; lane < 4; lane++) begin
+        frames = 0;
+        symbols = 0;
+        wrong = 0;
+        for (int index = 0; index < last; index++) begin
+          frames += aligned_frame[index][lane] >= 0;
+          symbols += 16 * aligned_length[index];
+          wrong += aligned_wrong[index][lane];
+        end
+        ring_read(lane_address(lane, 1), status);
+        note($sformatf("freq_edge trial %0d lane %0d: %0d frames checked, %0d wrong symbols of %0d, LANE_STATUS %h (%s)",
+                       trial, lane, frames, wrong, symbols, status, status_text(status)));
+      end
+      note($sformatf("freq_edge trial %0d: %0d aligned frames by input word %0d, %0d wrong symbols of %0d", trial,
+                     aligned_count, stream_words, stream_wrong_total, stream_symbols_checked));
+    end
+  endtask
+
   // Requests of one realign run, with the TOP_STATUS and fec_valid they left
   realtime realign_time [RealignPhases];
   real realign_phase [RealignPhases];
   logic [3:0] realign_errors [RealignPhases];
   bit realign_idle [RealignPhases];
+  bit realign_kept [RealignPhases];
 
   // Wait for the first aligned frame of the stream, and clear or check the skew error bits it leaves
   task automatic realign_begin(input string name, input bit no_errors, output bit started);
@@ -3615,6 +3692,31 @@ module cpr_top_tb;
     end
   endtask
 
+  // Tell whether every lane has written a marker that the aligned read has not yet taken at the restart of a
+  // request taken in at sample_time. The read takes the markers ReadStartCycles after the last one, so a
+  // restart within that window keeps all four and the alignment goes on without a gap.
+  function automatic bit markers_unread(input realtime sample_time);
+    int header;
+    int age;
+    int youngest;
+    youngest = FrameWords;
+    for (int lane = 0; lane < 4; lane++) begin
+      header = stream_header_word[lane];
+      if (marker_age(lane, header, sample_time) < 0) begin
+        return 1'b0;
+      end
+      while (marker_age(lane, header + FrameWords, sample_time) >= 0) begin
+        header += FrameWords;
+      end
+      age = marker_age(lane, header, sample_time);
+      if (age >= DeskewEntries) begin
+        return 1'b0;
+      end
+      youngest = age < youngest ? age : youngest;
+    end
+    return youngest <= ReadStartCycles;
+  endfunction
+
   // Write the realign so that the first ring edge at or after the target takes it in at ring_in, and read
   // TOP_STATUS once a lane that lost its marker would have overflowed
   task automatic realign_at(input string name, input int index, input realtime target, input int header);
@@ -3628,6 +3730,7 @@ module cpr_top_tb;
       begin
         #(RequestLeadNs);
         realign_idle[index] = stream_gap;
+        realign_kept[index] = markers_unread(sample_time);
       end
     join
     realign_time[index] = sample_time;
@@ -3697,7 +3800,8 @@ module cpr_top_tb;
         end
       end
       if (stream_idle_period == 0) begin
-        check(stopped, $sformatf("%s %0d at phase %0.1f left fec_valid high", name, index, realign_phase[index]));
+        check(stopped || realign_kept[index], $sformatf("%s %0d at phase %0.1f left fec_valid high", name, index,
+                                                        realign_phase[index]));
       end
       next = -1;
       for (int frame = 1; frame < last && next < 0; frame++) begin
@@ -3967,6 +4071,7 @@ module cpr_top_tb;
         "noise": test_noise();
         "workload": test_workload();
         "first_frame": test_first_frame();
+        "freq_edge": test_freq_edge();
         "realign": test_realign();
         "tap_tdo": test_tap_tdo();
         "tap_update": test_tap_update();
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 70d59cd..aea8af2 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -17,7 +17,7 @@ RUNS=(
   "+test=resets"
   "+test=noise"
   "+test=workload"
-  "+test=first_frame,realign,tap_tdo,tap_update"
+  "+test=first_frame,freq_edge,realign,tap_tdo,tap_update"
 )
 
 usage() {
