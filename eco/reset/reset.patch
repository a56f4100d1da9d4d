diff --git a/rtl/materon_pcs.sv b/rtl/materon_pcs.sv
index 5501838..c590a89 100644
--- a/rtl/materon_pcs.sv
+++ b/rtl/materon_pcs.sv
@@ -45,6 +45,7 @@ module materon_pcs
   logic                   core_rst;
   logic [1:0]             core_lane_rst;
   logic [1:0]             rx_rst;
+  logic [1:0]             lane_rst;
   logic                   fab_rst;
   logic                   fab_core_rst;
 
@@ -193,6 +194,7 @@ module materon_pcs
     .core_rst      (core_rst),
     .core_lane_rst (core_lane_rst),
     .rx_rst        (rx_rst),
+    .lane_rst      (lane_rst),
     .fab_rst       (fab_rst),
     .fab_core_rst  (fab_core_rst)
   );
@@ -235,7 +237,8 @@ module materon_pcs
   // lane receive
   pcs_lane_rx u_lane0 (
     .clk           (rx0_clk),
-    .rst           (rx_rst[0]),
+    .rst           (lane_rst[0]),
+    .fifo_rst      (rx_rst[0]),
     .rx_data       (rx0_data),
     .rx_valid      (rx0_valid),
     .two_lane      (rx0_two_lane),
@@ -252,7 +255,8 @@ module materon_pcs
 
   pcs_lane_rx u_lane1 (
     .clk           (rx1_clk),
-    .rst           (rx_rst[1]),
+    .rst           (lane_rst[1]),
+    .fifo_rst      (rx_rst[1]),
     .rx_data       (rx1_data),
     .rx_valid      (rx1_valid),
     .two_lane      (rx1_two_lane),
diff --git a/rtl/pcs_clocks.sv b/rtl/pcs_clocks.sv
index 852b17d..44ea0b9 100644
--- a/rtl/pcs_clocks.sv
+++ b/rtl/pcs_clocks.sv
@@ -19,6 +19,7 @@ module pcs_clocks (
   output logic       core_rst,
   output logic [1:0] core_lane_rst,
   output logic [1:0] rx_rst,
+  output logic [1:0] lane_rst,
   output logic       fab_rst,
   output logic       fab_core_rst
 );
@@ -35,6 +36,7 @@ module pcs_clocks (
   logic       functional;
   logic       core_reset_n;
   logic [1:0] lane_reset_n;
+  logic [1:0] lane_unit_reset_n;
   logic       core_reset;
   logic [1:0] core_lane_reset;
   logic       select_at_core;
@@ -130,6 +132,8 @@ module pcs_clocks (
   assign core_reset_n = rst_core_n & rst_fab_n;
   assign lane_reset_n[0] = core_reset_n & rst_rx0_n;
   assign lane_reset_n[1] = core_reset_n & rst_rx1_n;
+  assign lane_unit_reset_n[0] = rst_fab_n & rst_rx0_n;
+  assign lane_unit_reset_n[1] = rst_fab_n & rst_rx1_n;
 
   // fabric domain
   pcs_reset_sync u_fab_reset (
@@ -157,6 +161,19 @@ module pcs_clocks (
     .sync_rst    (rx_rst[1])
   );
 
+  // the lane units keep their lock through a core reset
+  pcs_reset_sync u_rx0_lane_reset (
+    .clk         (rx0_clk),
+    .async_rst_n (lane_unit_reset_n[0]),
+    .sync_rst    (lane_rst[0])
+  );
+
+  pcs_reset_sync u_rx1_lane_reset (
+    .clk         (rx1_clk),
+    .async_rst_n (lane_unit_reset_n[1]),
+    .sync_rst    (lane_rst[1])
+  );
+
   // core domain
   pcs_reset_sync u_core_reset (
     .clk         (core_clk),
diff --git a/rtl/pcs_deskew.sv b/rtl/pcs_deskew.sv
index 209525b..bf6f5c9 100644
--- a/rtl/pcs_deskew.sv
+++ b/rtl/pcs_deskew.sv
@@ -91,9 +91,12 @@ module pcs_deskew
   // lane state from the rx domains
   assign report_rst = {{2{rst | lane_rst[1]}}, {2{rst | lane_rst[0]}}};
 
+  // the report toggles are not cleared by the core reset, because the lanes
+  // keep theirs through it and a receiver cleared alone shows a false report
   for (genvar serdes = 0; serdes < 2; serdes++) begin : g_sync
     pcs_sync2 #(
-      .WIDTH (4)
+      .WIDTH   (4),
+      .CLEARED (4'b1100)
     ) u_sync (
       .clk      (clk),
       .rst      (report_rst[2 * serdes]),
@@ -106,11 +109,10 @@ module pcs_deskew
     for (int p = 0; p < 4; p++) begin
       if (report_rst[p]) begin
         locked_seen[p] <= 1'b0;
-        toggle_seen[p] <= 1'b0;
       end else begin
         locked_seen[p] <= locked_sync[p];
-        toggle_seen[p] <= toggle_sync[p];
       end
+      toggle_seen[p] <= toggle_sync[p];
     end
   end
 
diff --git a/rtl/pcs_lane_lock.sv b/rtl/pcs_lane_lock.sv
index 5bdf329..a9ba008 100644
--- a/rtl/pcs_lane_lock.sv
+++ b/rtl/pcs_lane_lock.sv
@@ -3,6 +3,7 @@ module pcs_lane_lock
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        fifo_rst,
   input  logic        chunk_valid,
   input  logic [31:0] chunk,
   input  logic        two_lane,
@@ -203,8 +204,9 @@ module pcs_lane_lock
   assign fifo_wr_en = step && writing && high_half;
   assign fifo_wr_data = {aligned, low_chunk};
 
-  // marker report, fields held until the next toggle
-  assign report = fifo_wr_en && marker_low;
+  // marker report, fields held until the next toggle; a marker written while
+  // the FIFO's write side is in reset is not in the FIFO, so it is not reported
+  assign report = fifo_wr_en && marker_low && !fifo_rst;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/pcs_lane_rx.sv b/rtl/pcs_lane_rx.sv
index 3ed60f1..d4748b5 100644
--- a/rtl/pcs_lane_rx.sv
+++ b/rtl/pcs_lane_rx.sv
@@ -1,6 +1,7 @@
 module pcs_lane_rx (
   input  logic         clk,
   input  logic         rst,
+  input  logic         fifo_rst,
   input  logic [63:0]  rx_data,
   input  logic         rx_valid,
   input  logic         two_lane,
@@ -44,6 +45,7 @@ module pcs_lane_rx (
     pcs_lane_lock u_lock (
       .clk           (clk),
       .rst           (rst),
+      .fifo_rst      (fifo_rst),
       .chunk_valid   (rx_valid_q),
       .chunk         (chunk[lane]),
       .two_lane      (two_lane),
diff --git a/rtl/pcs_mac_fifo.sv b/rtl/pcs_mac_fifo.sv
index c19d6c5..860a0d7 100644
--- a/rtl/pcs_mac_fifo.sv
+++ b/rtl/pcs_mac_fifo.sv
@@ -114,7 +114,7 @@ module pcs_mac_fifo (
   always_ff @(posedge rd_clk) begin
     mac_block0 <= read_word[65:0];
     mac_block1 <= read_word[131:66];
-    mac_subport <= read_pending[2] & read_word[132];
+    mac_subport <= !rd_rst & read_pending[2] & read_word[132];
   end
 
 endmodule
diff --git a/rtl/pcs_sync2.sv b/rtl/pcs_sync2.sv
index aabff27..53b2311 100644
--- a/rtl/pcs_sync2.sv
+++ b/rtl/pcs_sync2.sv
@@ -1,5 +1,6 @@
 module pcs_sync2 #(
-  parameter int WIDTH = 1
+  parameter int               WIDTH = 1,
+  parameter logic [WIDTH-1:0] CLEARED = '1
 ) (
   input  logic             clk,
   input  logic             rst,
@@ -11,8 +12,8 @@ module pcs_sync2 #(
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      stage1 <= '0;
-      sync_out <= '0;
+      stage1 <= async_in & ~CLEARED;
+      sync_out <= stage1 & ~CLEARED;
     end else begin
       stage1 <= async_in;
       sync_out <= stage1;
diff --git a/scripts/timed_copy.py b/scripts/timed_copy.py
index 47994aa..bc5d5f1 100644
--- a/scripts/timed_copy.py
+++ b/scripts/timed_copy.py
@@ -17,7 +17,7 @@ ASYNC_DATA = re.compile(r"^(\S*[./])?u_\w*sync\w*\.stage1(\[\d+\])?\$")
 ASYNC_RESET = re.compile(r"^u_clocks/u_\w+_reset\.stage[12]_n\$")
 SELECT_SYNCHRONIZERS = ["u_clocks/u_sync_a.stage1[1]", "u_clocks/u_sync_b.stage1[1]", "u_clocks/u_sync_core.stage1[2]"]
 EXPECTED_ASYNC_DATA = 65
-EXPECTED_ASYNC_RESET = 14
+EXPECTED_ASYNC_RESET = 18
 PROBES = 64
 
 
diff --git a/tb/materon_pcs_tb.sv b/tb/materon_pcs_tb.sv
index 0850dc1..a8b225d 100644
--- a/tb/materon_pcs_tb.sv
+++ b/tb/materon_pcs_tb.sv
@@ -259,6 +259,9 @@ module materon_pcs_tb;
   int invalid_slot_percent = 0;
   int hold_after [2] = '{-1, -1};
   longint hold_bits [2] = '{-1, -1};
+  int marker_next [4];
+  int marker_codeword [4][$];
+  real marker_time [4][$];
 
   function automatic int subport_of_lane(int lane);
     return line_lanes == 4 ? 0 : lane / 2;
@@ -400,6 +403,20 @@ module materon_pcs_tb;
     end
   endfunction
 
+  // and when the dut samples the last bit of each marker word
+  function automatic void note_markers(int lane, real sample_time);
+    int subport;
+    subport = subport_of_lane(lane);
+    while (marker_next[lane] < records[subport].size() &&
+           records[subport][marker_next[lane]].line_start[lane] + 64 <= popped_bits[lane]) begin
+      if (records[subport][marker_next[lane]].marker) begin
+        marker_codeword[lane].push_back(marker_next[lane]);
+        marker_time[lane].push_back(sample_time);
+      end
+      marker_next[lane] = marker_next[lane] + 1;
+    end
+  endfunction
+
   function automatic void serdes_word(int serdes, output bit [63:0] word, output bit valid);
     valid = 1'b0;
     word = line_rng.next();
@@ -418,6 +435,7 @@ module materon_pcs_tb;
       end
       popped_bits[lane] = popped_bits[lane] + 32;
       note_arrivals(lane, $realtime + period_rx[serdes] / 2.0);
+      note_markers(lane, $realtime + period_rx[serdes] / 2.0);
     end
     valid = 1'b1;
   endfunction
@@ -483,6 +501,9 @@ module materon_pcs_tb;
       pushed_bits[lane] = count;
       popped_bits[lane] = 0;
       arrival_next[lane] = 0;
+      marker_next[lane] = 0;
+      marker_codeword[lane].delete();
+      marker_time[lane].delete();
       slip_kind[lane] = 0;
     end
     for (int subport = 0; subport < 2; subport++) begin
@@ -535,6 +556,9 @@ module materon_pcs_tb;
   bit cut_allowed [2] = '{1'b0, 1'b0};
   bit between_codewords [2] = '{1'b0, 1'b0};
   int starts [2] = '{0, 0};
+  int start_codeword [2] = '{-1, -1};
+  real done_time [2] = '{0.0, 0.0};
+  real done_before_start [2] = '{0.0, 0.0};
   int delivered [2] = '{0, 0};
   int aborted [2] = '{0, 0};
   int unmatched [2] = '{0, 0};
@@ -673,6 +697,8 @@ module materon_pcs_tb;
         trial.codeword_blocks(records[subport][index], expected);
         if (pair_matches(expected, 0, first, second)) begin
           starts[subport] = starts[subport] + 1;
+          start_codeword[subport] = index;
+          done_before_start[subport] = done_time[subport];
           if (unmatched[subport] > 1) begin
             fail($sformatf("sub-port %0d delivered %0d words that matched nothing", subport, unmatched[subport]));
           end
@@ -802,7 +828,20 @@ module materon_pcs_tb;
         first_word(subport, first, second);
         return;
       end
-      if (sb_loose[subport]) begin
+
+      // an uncorrectable codeword cut by a realign matches up to the cut and carries zero beats after it
+      if (window[subport] && !sb_loose[subport] && records[subport][sb_codeword[subport]].uncorrectable &&
+          first[1:0] == 2'b11 && second[1:0] == 2'b11) begin
+        aborted[subport] = aborted[subport] + 1;
+        note($sformatf("sub-port %0d codeword %0d aborted at blocks %0d, %0d", subport, sb_codeword[subport],
+                       sb_position[subport], sb_position[subport] + 1));
+        if (between_codewords[subport]) begin
+          fail($sformatf("sub-port %0d aborts codeword %0d, but had no codeword in progress at the realign",
+                         subport, sb_codeword[subport]));
+        end
+        sb_loose[subport] = 1'b1;
+        sb_after_abort[subport] = 1'b1;
+      end else if (sb_loose[subport]) begin
         fail($sformatf("sub-port %0d aborted codeword %0d carries sync headers %b %b", subport,
                        sb_codeword[subport], first[1:0], second[1:0]));
       end else begin
@@ -822,6 +861,7 @@ module materon_pcs_tb;
                        choose(sb_loose[subport], " as uncorrectable", "")));
       end
       delivered[subport] = delivered[subport] + 1;
+      done_time[subport] = $realtime;
       if (subport == 0) begin
         completion_time.push_back($realtime);
       end
@@ -832,6 +872,7 @@ module materon_pcs_tb;
   // was registered before it, so the reset cuts the stream one edge later
   bit core_low_before = 1'b1;
   bit core_low_seen = 1'b0;
+  int subport_one_run = 0;
 
   always @(negedge rst_core_n or negedge rst_fab_n) begin
     core_low_seen = 1'b1;
@@ -844,6 +885,16 @@ module materon_pcs_tb;
     if (mac_checking && core_low_before) begin
       reset_cut();
     end
+
+    // interface description, section Ports: the tag is 0 whenever mac_valid is low
+    if (mac_checking) begin
+      checks = checks + 1;
+      if (mac_valid === 1'b0 && mac_subport !== 1'b0) begin
+        fail($sformatf("mac_subport is %b while mac_valid is low", mac_subport));
+      end
+    end
+    subport_one_run = mac_valid === 1'b1 && mac_subport === 1'b1 ? subport_one_run + 1 : 0;
+
     if (mac_checking) begin
       if (core_low && core_low_before && mac_valid !== 1'b0) begin
         fail("mac_valid is not low in reset");
@@ -1553,9 +1604,12 @@ module materon_pcs_tb;
   endtask
 
   // resets
+  real reset_asserted = 0.0;
+
   task automatic reset_pulse(bit rx0, bit rx1, bit core, bit fab, real length = 7.3);
     @(negedge clk_fab);
     #0.1;
+    reset_asserted = $realtime;
     if (rx0) begin
       rst_rx0_n = 1'b0;
     end
@@ -1760,9 +1814,14 @@ module materon_pcs_tb;
     check_counters("rate_b");
   endtask
 
+  // the decoder reports a codeword at most this many core cycles before its last word leaves the MAC
+  // port (11 in the runs)
+  localparam int RESULT_TO_PORT_CYCLES = 24;
+
   task automatic run_uncorrectable();
     int skew [4];
     error_plan_t pattern [$];
+    bit backlog_seen;
     error_percent = 30;
     invalid_slot_percent = 4;
     small_skew(skew);
@@ -1783,6 +1842,59 @@ module materon_pcs_tb;
     plans[0].push_back(ERRORS_QUOTIENT);
     plans[0].push_back(ERRORS_HEAVY);
     wait_started(1, 3000.0, 4);
+
+    // a start right after a realign, with uncorrectable codewords from before it still in the decoder. Only
+    // results since the start count, so the two uncorrectable codewords after it must not realign the group.
+    // The run is tried at each phase of the marker period until the codeword delivered ahead of the start
+    // provably had no result when the start's marker set arrived.
+    backlog_seen = 1'b0;
+    for (int phase = 0; phase < 4 && !backlog_seen; phase++) begin
+      int third;
+      int expected_start;
+      real latest;
+      real margin;
+      while ((transmitter[0].count + transmitter[0].marker_phase + 2) % 4 != phase) begin
+        fab_cycles(8);
+      end
+      third = transmitter[0].count + 2;
+      expected_start = third + 4 - phase;
+      open_windows(1);
+      plans[0].delete();
+      for (int index = transmitter[0].count; index <= expected_start + 1; index++) begin
+        plans[0].push_back(ERRORS_HEAVY);
+      end
+      plans[0].push_back(ERRORS_NONE);
+      wait_started(1, 3000.0, 0);
+      if (starts[0] == window_starts[0]) begin
+        break;
+      end
+      wait_codewords(0, 8, 3000.0);
+
+      latest = -1.0;
+      for (int lane = 0; lane < line_lanes && expected_start < records[0].size(); lane++) begin
+        real moment;
+        moment = marker_arrival(0, expected_start, lane);
+        latest = moment > latest ? moment : latest;
+      end
+      margin = done_before_start[0] - latest;
+      note($sformatf("uncorrectable codewords %0d to %0d, start at codeword %0d, the codeword ahead of it done %0.3f ns after its markers",
+                     third - 2, expected_start + 1, start_codeword[0], margin));
+
+      // a group starts within 4 rx and 6 core cycles of its last marker word
+      backlog_seen = start_codeword[0] == expected_start && latest > 0.0 &&
+                     margin > 4.0 * period_rx[0] + (6 + RESULT_TO_PORT_CYCLES) * period_a;
+    end
+    checks = checks + 1;
+    if (!backlog_seen) begin
+      fail("no start of sub-port 0 came with codewords still in the decoder");
+    end
+
+    // and the third one since that start does
+    open_windows(1);
+    plans[0].push_back(ERRORS_HEAVY);
+    plans[0].push_back(ERRORS_HEAVY);
+    plans[0].push_back(ERRORS_HEAVY);
+    wait_started(1, 3000.0, 4);
     drain();
     check_counters("uncorrectable");
   endtask
@@ -1873,33 +1985,227 @@ module materon_pcs_tb;
     check_counters("slip");
   endtask
 
-  // wait until every lane has just passed a marker word, so the next lies 80 words ahead
-  task automatic wait_after_marker();
+  function automatic string mode_name(bit [1:0] mode);
+    case (mode)
+      MODE_2X50G: return "2x50G";
+      MODE_1X50G: return "1x50G";
+      default: return "1x100G";
+    endcase
+  endfunction
+
+  function automatic real marker_spacing();
+    return 4.0 * marker_units * (10.0 * CODEWORD_SYMBOLS / line_lanes) / 32.0 * period_rx[0];
+  endfunction
+
+  // when the marker word of a marker codeword reached the dut on one logical lane, or -1
+  function automatic real marker_arrival(int subport, int index, int lane);
+    int physical;
+    physical = physical_of[subport][lane];
+    for (int n = marker_codeword[physical].size() - 1; n >= 0; n--) begin
+      if (marker_codeword[physical][n] == index) begin
+        return marker_time[physical][n];
+      end
+    end
+    return -1.0;
+  endfunction
+
+  // wait until every lane of the groups in mask has passed the marker word of one set by 20 ns, with the
+  // next set still at least 60 ns away
+  task automatic wait_after_marker(int mask);
+    real limit;
+    limit = $realtime + 3.0 * marker_spacing();
     forever begin
-      for (int n = records[0].size() - 1; n >= 0; n--) begin
-        if (records[0][n].marker) begin
-          bit ready;
-          ready = 1'b1;
-          for (int subport = 0; subport < line_subports; subport++) begin
-            for (int lane = 0; lane < line_lanes; lane++) begin
-              int physical;
-              physical = physical_of[subport][lane];
-              if (popped_bits[physical] < records[0][n].line_start[physical] + 64 ||
-                  popped_bits[physical] > records[0][n].line_start[physical] + 256) begin
-                ready = 1'b0;
-              end
+      bit ready;
+      ready = 1'b1;
+      for (int subport = 0; subport < line_subports; subport++) begin
+        if (mask[subport]) begin
+          int physical;
+          int index;
+          real first;
+          real last;
+          physical = physical_of[subport][0];
+          index = marker_codeword[physical].size() > 0 ? marker_codeword[physical][$] : -1;
+          first = 1.0e9;
+          last = -1.0;
+          for (int lane = 0; lane < line_lanes; lane++) begin
+            real arrived;
+            arrived = index < 0 ? -1.0 : marker_arrival(subport, index, lane);
+            if (arrived < 0.0) begin
+              ready = 1'b0;
             end
+            first = arrived < first ? arrived : first;
+            last = arrived > last ? arrived : last;
           end
-          if (ready) begin
-            return;
+          if ($realtime < last + 20.0 || $realtime > first + marker_spacing() - 60.0) begin
+            ready = 1'b0;
           end
-          break;
         end
       end
+      if (ready) begin
+        return;
+      end
+      if ($realtime > limit) begin
+        fail("no quiet time after a marker set before a reset");
+        return;
+      end
       @(posedge rx_clk0);
     end
   endtask
 
+  // lock bits through a reset of the core alone, which leaves the lane units alone, and through a reset
+  // of one SerDes lane, which clears only its own two lanes (specification, section Resets)
+  localparam real LOCK_CLEARED_NS = 40.0;
+
+  bit lock_polling = 1'b0;
+  bit [3:0] lock_cleared = 4'h0;
+  string lock_reset_name = "";
+  real lock_read_times [$];
+  bit [3:0] lock_read_bits [$];
+  int lock_drops = 0;
+
+  task automatic poll_lock();
+    while (lock_polling) begin
+      bit [31:0] status;
+      read_status(status);
+      lock_read_times.push_back($realtime);
+      lock_read_bits.push_back(status[3:0]);
+      checks = checks + 1;
+      if ((status[3:0] | lock_cleared) != 4'hF) begin
+        lock_drops = lock_drops + 1;
+        if (lock_drops == 1) begin
+          fail($sformatf("STATUS %03h shows a lane unlocked by %s alone, asserted at %0.3f ns, which must keep lanes %b locked",
+                         status, lock_reset_name, reset_asserted, ~lock_cleared));
+        end
+      end
+    end
+  endtask
+
+  function automatic void check_lock_reads(real released);
+    real widest;
+    widest = 0.0;
+    for (int n = 1; n < lock_read_times.size(); n++) begin
+      if (lock_read_times[n] - lock_read_times[n - 1] > widest) begin
+        widest = lock_read_times[n] - lock_read_times[n - 1];
+      end
+    end
+    checks = checks + 1;
+    if (lock_read_times.size() == 0 || lock_read_times[0] > reset_asserted) begin
+      fail($sformatf("no STATUS read ahead of %s", lock_reset_name));
+      return;
+    end
+    if (widest > 30.0) begin
+      fail($sformatf("STATUS reads up to %0.1f ns apart across %s, more than 30 ns", widest, lock_reset_name));
+    end
+    note($sformatf("%0d STATUS reads from %0.3f to %0.3f ns, at most %0.1f ns apart, %0d with a lane unlocked",
+                   lock_read_times.size(), lock_read_times[0], lock_read_times[$], widest, lock_drops));
+
+    // a cleared lane searches again, and needs two markers to lock
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lock_cleared[lane]) begin
+        real unlocked_first;
+        real unlocked_last;
+        unlocked_first = -1.0;
+        unlocked_last = -1.0;
+        foreach (lock_read_times[n]) begin
+          if (lock_read_times[n] > reset_asserted && !lock_read_bits[n][lane]) begin
+            if (unlocked_first < 0.0) begin
+              unlocked_first = lock_read_times[n];
+            end
+            unlocked_last = lock_read_times[n];
+          end
+        end
+        checks = checks + 1;
+        if (unlocked_first < 0.0) begin
+          fail($sformatf("lane %0d stayed locked through %s, asserted at %0.3f ns, which must clear it",
+                         lane, lock_reset_name, reset_asserted));
+        end else begin
+          note($sformatf("lane %0d unlocked in the reads from %0.3f to %0.3f ns after %s", lane, unlocked_first,
+                         unlocked_last, lock_reset_name));
+          if (unlocked_first > released + LOCK_CLEARED_NS) begin
+            fail($sformatf("lane %0d first read unlocked at %0.3f ns, more than %0.0f ns after %s was released",
+                           lane, unlocked_first, LOCK_CLEARED_NS, lock_reset_name));
+          end
+          if (unlocked_last - unlocked_first < marker_spacing() - 2.0 * widest - 10.0) begin
+            fail($sformatf("lane %0d read unlocked for only %0.1f ns after %s, less than one marker spacing of %0.1f ns",
+                           lane, unlocked_last - unlocked_first, lock_reset_name, marker_spacing()));
+          end
+        end
+        if (lock_read_bits.size() == 0 || !lock_read_bits[$][lane]) begin
+          fail($sformatf("lane %0d not locked again after %s", lane, lock_reset_name));
+        end
+      end
+    end
+  endfunction
+
+  // a marker that reaches the rx port close to the release may or may not be used. It reaches its FIFO a
+  // few rx cycles later, the FIFO write side leaves reset two rx cycles after the release, and the core two
+  // core cycles after it and once more when the clock mux has settled. Either set is taken in that window.
+  function automatic void check_first_set(int subport, real released);
+    real early;
+    real late;
+    int first_set;
+    bit in_window;
+    string times;
+    early = 8.0 * period_rx[0];
+    late = 4.0 * period_rx[0] + 6.0 * (line_mode == MODE_1X50G ? period_b : period_a);
+    first_set = -1;
+    for (int index = 0; index < records[subport].size() && first_set < 0; index++) begin
+      if (records[subport][index].marker) begin
+        bit arrived;
+        bit after;
+        arrived = 1'b1;
+        after = 1'b1;
+        for (int lane = 0; lane < line_lanes; lane++) begin
+          real moment;
+          moment = marker_arrival(subport, index, lane);
+          arrived = arrived && moment >= 0.0;
+          after = after && moment >= released - early;
+        end
+        if (!arrived) begin
+          break;
+        end
+        if (after) begin
+          first_set = index;
+        end
+      end
+    end
+
+    checks = checks + 1;
+    if (first_set < 0) begin
+      fail($sformatf("sub-port %0d started with no complete marker set after the core reset", subport));
+      return;
+    end
+    times = "";
+    in_window = 1'b0;
+    for (int physical = 0; physical < 4; physical++) begin
+      for (int lane = 0; lane < line_lanes; lane++) begin
+        if (physical_of[subport][lane] == physical) begin
+          real moment;
+          moment = marker_arrival(subport, first_set, lane);
+          in_window = in_window || moment <= released + late;
+          times = {times, $sformatf(", lane %0d at %0.3f", physical, moment)};
+        end
+      end
+    end
+    note($sformatf("%s sub-port %0d: core reset released at %0.3f ns, markers from %0.3f to %0.3f ns may count",
+                   mode_name(line_mode), subport, released, released - early, released + late));
+    note($sformatf("%s sub-port %0d: first marker set after it is codeword %0d (marker %0d)%s ns",
+                   mode_name(line_mode), subport, first_set, records[subport][first_set].sequence_number, times));
+    if (starts[subport] != window_starts[subport] + 1) begin
+      fail($sformatf("sub-port %0d started %0d times after the core reset", subport,
+                     starts[subport] - window_starts[subport]));
+    end
+    if (start_codeword[subport] == first_set) begin
+      note($sformatf("%s sub-port %0d: started on the first set", mode_name(line_mode), subport));
+    end else if (in_window && start_codeword[subport] == first_set + 4 * marker_units) begin
+      note($sformatf("%s sub-port %0d: started on the second set, a marker of the first being inside the window",
+                     mode_name(line_mode), subport));
+    end else begin
+      fail($sformatf("sub-port %0d started on the marker set of codeword %0d after the core reset, not on the first complete set after it, codeword %0d",
+                     subport, start_codeword[subport], first_set));
+    end
+  endfunction
+
   task automatic ring_read_across_reset(bit counter_ok_or_error, bit dropped_ok);
     int tag;
     bit [1:0] result;
@@ -1922,35 +2228,134 @@ module materon_pcs_tb;
     bit [1:0] result;
     bit [31:0] value;
     bit answered;
+    bit core_alone;
+    bit lane_alone;
+    real released;
+    core_alone = core && !fab && !rx0 && !rx1;
+    lane_alone = (rx0 || rx1) && !core && !fab;
     open_windows(mask, core || fab);
     if (core || fab) begin
-      wait_after_marker();
+      wait_after_marker(mask);
     end
 
-    // a counter read in flight when the reset comes, and an access in the first cycle after it
+    // a counter read in flight when the reset comes, and an access in the first cycle after it. The lock
+    // bits are read throughout a reset of the core alone or of the SerDes lanes alone.
+    lock_polling = core_alone || lane_alone;
+    lock_cleared = {rx1, rx1, rx0, rx0};
+    lock_reset_name = core_alone ? "rst_core_n" : rx0 && rx1 ? "rst_rx0_n and rst_rx1_n" : rx0 ? "rst_rx0_n" : "rst_rx1_n";
+    lock_read_times.delete();
+    lock_read_bits.delete();
+    lock_drops = 0;
     fork
-      ring_read_across_reset(core || fab, fab);
+      poll_lock();
       begin
-        fab_cycles(2);
-        reset_pulse(rx0, rx1, core, fab);
-        tag = ring_push_packet(OP_READ, REG_ID, 8'd0, 32'd0);
+        while (lock_polling && lock_read_times.size() == 0) begin
+          fab_cycles(1);
+        end
+        fork
+          ring_read_across_reset(core || fab, fab);
+          begin
+            fab_cycles(2);
+            reset_pulse(rx0, rx1, core, fab);
+            released = $realtime;
+            tag = ring_push_packet(OP_READ, REG_ID, 8'd0, 32'd0);
+          end
+        join
+        ring_wait_answer(tag, result, value, answered);
+        checks = checks + 1;
+        if (!fab && (!answered || result != OP_DONE || value != ID_VALUE)) begin
+          fail($sformatf("ID read after a reset: answered %0d operation %0d value %08h", answered, result, value));
+        end
+        if (fab) begin
+          #8.0;
+          serdes_on[0] = 1'b0;
+          serdes_on[1] = 1'b0;
+          quiesce();
+          set_mode(mode);
+          unquiesce();
+          resume();
+        end
+        wait_started(mask, 4000.0, 3);
+        lock_polling = 1'b0;
       end
     join
-    ring_wait_answer(tag, result, value, answered);
+
+    if (core_alone || lane_alone) begin
+      check_lock_reads(released);
+    end
+    if (core_alone) begin
+      for (int subport = 0; subport < 2; subport++) begin
+        if (mask[subport]) begin
+          check_first_set(subport, released);
+        end
+      end
+    end
+  endtask
+
+  // a reset while the MAC port carries a word of sub-port 1 and the next word, also of sub-port 1, has left
+  // the FIFO. The block registers of the port have no reset, so the blocks launched at the first edge of the
+  // reset show whether that word was on its way. A try that finds none is repeated.
+  task automatic reset_in_subport_one(bit fab);
+    bit hit;
+    string name;
+    name = fab ? "rst_fab_n" : "rst_core_n";
+    hit = 1'b0;
+    for (int attempt = 1; attempt <= 4 && !hit; attempt++) begin
+      real limit;
+      real asserted;
+      bit found;
+      bit on_port;
+      open_windows(3, 1'b1);
+      limit = $realtime + 3000.0;
+      found = 1'b0;
+      while (!found && $realtime < limit) begin
+        @(negedge clk_fab);
+        #0.1;
+        found = mac_valid === 1'b1 && mac_subport === 1'b1 && subport_one_run >= 2 && sb_words_left[1] >= 3 &&
+                sb_checked[1] && !sb_loose[1];
+      end
+      if (!found) begin
+        fail($sformatf("no word of sub-port 1 reached the MAC port within 3000 ns for a %s", name));
+        return;
+      end
+
+      asserted = $realtime;
+      on_port = mac_valid === 1'b1 && mac_subport === 1'b1;
+      reset_asserted = asserted;
+
+      // the line is held from the assertion until the marker period is set again, because a lane that
+      // finds a marker under the reset value of 1024 waits that many spacings to confirm it
+      if (fab) begin
+        rst_fab_n = 1'b0;
+        serdes_on[0] = 1'b0;
+        serdes_on[1] = 1'b0;
+      end else begin
+        rst_core_n = 1'b0;
+      end
+      @(posedge clk_fab);
+      @(negedge clk_fab);
+      hit = on_port && sb_words_left[1] > 0 &&
+            pair_matches(sb_expected[1], sb_position[1], block_t'(mac_block0), block_t'(mac_block1));
+      #(asserted + 7.3 - $realtime);
+      rst_core_n = 1'b1;
+      rst_fab_n = 1'b1;
+      note($sformatf("%s at %0.3f ns in codeword %0d of sub-port 1, try %0d: %s", name, asserted,
+                     sb_codeword[1], attempt, choose(hit, "the next word of sub-port 1 had left the FIFO",
+                                                     "no word of sub-port 1 had left the FIFO")));
+
+      if (fab) begin
+        #8.0;
+        quiesce();
+        set_mode(MODE_2X50G);
+        unquiesce();
+        resume();
+      end
+      wait_started(3, 4000.0, 2);
+    end
     checks = checks + 1;
-    if (!fab && (!answered || result != OP_DONE || value != ID_VALUE)) begin
-      fail($sformatf("ID read after a reset: answered %0d operation %0d value %08h", answered, result, value));
+    if (!hit) begin
+      fail($sformatf("%s never came with a word of sub-port 1 on the MAC port and the next on its way", name));
     end
-    if (fab) begin
-      #8.0;
-      serdes_on[0] = 1'b0;
-      serdes_on[1] = 1'b0;
-      quiesce();
-      set_mode(mode);
-      unquiesce();
-      resume();
-    end
-    wait_started(mask, 4000.0, 3);
   endtask
 
   task automatic run_resets();
@@ -1978,6 +2383,24 @@ module materon_pcs_tb;
     reset_in_traffic(1'b0, 1'b1, 1'b0, 1'b0, 2, MODE_2X50G);
     wait_codewords(0, 4, 2000.0);
     reset_in_traffic(1'b1, 1'b0, 1'b0, 1'b0, 1, MODE_2X50G);
+    reset_in_traffic(1'b0, 1'b0, 1'b1, 1'b0, 3, MODE_2X50G);
+
+    // resets that cut a word of sub-port 1 on its way out
+    reset_in_subport_one(1'b0);
+    reset_in_subport_one(1'b1);
+    drain();
+    check_counters("after the resets in 2x50G");
+
+    // a core reset in 1x50G
+    open_windows(3);
+    quiesce();
+    set_mode(MODE_1X50G);
+    start_streams(MODE_1X50G, skew);
+    open_windows(1);
+    unquiesce();
+    resume();
+    wait_started(1, 4000.0);
+    reset_in_traffic(1'b0, 1'b0, 1'b1, 1'b0, 1, MODE_1X50G);
     drain();
     check_counters("resets");
   endtask
diff --git a/tb/unit/pcs_lane_unit_tb.sv b/tb/unit/pcs_lane_unit_tb.sv
index 75271f4..754988b 100644
--- a/tb/unit/pcs_lane_unit_tb.sv
+++ b/tb/unit/pcs_lane_unit_tb.sv
@@ -103,6 +103,7 @@ module pcs_lane_unit_tb;
     pcs_lane_rx u_lane (
       .clk           (rx_clk[n]),
       .rst           (rx_rst[n]),
+      .fifo_rst      (rx_rst[n]),
       .rx_data       (rx_data[n]),
       .rx_valid      (rx_valid[n]),
       .two_lane      (mode == MODE_2X50G),
