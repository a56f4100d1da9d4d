diff -ruN a/rtl/pcs_syndrome.sv b/rtl/pcs_syndrome.sv
--- a/rtl/pcs_syndrome.sv
+++ b/rtl/pcs_syndrome.sv
@@ -82,9 +82,7 @@
 
   entry_t              entry_new;
   entry_t              head;
-  entry_t              tail;
   logic                head_valid;
-  logic                tail_valid;
 
   logic [1:0]          reserved;
   logic [1:0]          reserved_next;
@@ -167,7 +165,7 @@
     end
   end
 
-  // syndrome queue, two entries
+  // syndrome queue, one entry
   always_comb begin
     for (int j = 0; j < TWO_T; j++) begin
       entry_new.syndromes[10*j +: 10] = syndrome_next[j];
@@ -179,43 +177,27 @@
     entry_new.segment = codeword_segment[subport];
   end
 
+  // an end in the cycle of a pop is ordinary 2x50G traffic, so the set wins
   always_ff @(posedge clk) begin
     if (rst) begin
       head_valid <= 1'b0;
-      tail_valid <= 1'b0;
     end else begin
-      head_valid <= tail_valid | codeword_end | (head_valid & ~pop);
-      tail_valid <= (tail_valid & ~pop) | (codeword_end & head_valid & (tail_valid | ~pop));
+      head_valid <= codeword_end | (head_valid & ~pop);
     end
   end
 
-  // each entry is clocked only when it loads, about once a codeword
-  logic head_load;
+  // the entry is clocked only when it loads, once a codeword
   logic head_clk;
-  logic tail_clk;
-
-  assign head_load = (pop & tail_valid) | (codeword_end & (~head_valid | pop));
 
   pcs_clock_gate u_head_clock_gate (
     .clk         (clk),
-    .enable      (head_load),
-    .test_enable (scan_en),
-    .gated_clk   (head_clk)
-  );
-
-  pcs_clock_gate u_tail_clock_gate (
-    .clk         (clk),
     .enable      (codeword_end),
     .test_enable (scan_en),
-    .gated_clk   (tail_clk)
+    .gated_clk   (head_clk)
   );
 
   always_ff @(posedge head_clk) begin
-    head <= (pop & tail_valid) ? tail : entry_new;
-  end
-
-  always_ff @(posedge tail_clk) begin
-    tail <= entry_new;
+    head <= entry_new;
   end
 
   assign queue_valid = head_valid;
@@ -262,10 +244,10 @@
     end
   end
 
-  // allow three codewords in progress or queued for the two entries, so that a
-  // sub-port never waits for the other's solver run; this holds because the
-  // third ends 45 cycles after its start at the earliest, and while five
-  // segments bound the work below the queue the solver takes an entry within 35
+  // allow three codewords in progress or queued, so that a sub-port never waits
+  // for the other's solver run; one entry holds them, because the solver holds one
+  // ended codeword and the entry the next, and the third ends at least 14 cycles
+  // after the search takes the first, by when the solver has popped the entry
   assign reserved_next = reserved + {1'b0, codeword_start} - {1'b0, pop};
   assign ready = (|segment_free_next) & (reserved_next != 2'd3);
 
@@ -288,7 +270,8 @@
         assert (segment_free[take_segment] & ((reserved != 2'd3) | pop));
       end
       if (codeword_end) begin
-        assert (!(head_valid & tail_valid) | pop);
+        assert (!head_valid | pop)
+          else $error("syndrome queue overflow: a codeword ended while the entry was full");
       end
       if (buffer_release) begin
         assert (!segment_free[release_segment]);
diff -ruN a/tb/unit/pcs_syndrome_queue_tb.sv b/tb/unit/pcs_syndrome_queue_tb.sv
--- a/tb/unit/pcs_syndrome_queue_tb.sv
+++ b/tb/unit/pcs_syndrome_queue_tb.sv
@@ -3,11 +3,33 @@
   timeprecision 1ps;
 
   import pcs_pkg::*;
+  import pcs_gf_pkg::*;
 
-  localparam int PHASES = 200;
+  localparam int ROUNDS = 96;
+  localparam int SLOTS = BEATS * S;
+  localparam int POOL = 16;
+  localparam int PRINTS = 10;
+
+  typedef logic [BEATS-1:0][BEAT_W-1:0] frame_t;
+
+  typedef struct {
+    int           id;
+    logic         subport;
+    logic         marker;
+    logic         start;
+    logic         aborted;
+    logic [7:0]   base;
+    int           error_count;
+    bit           full_load;
+    int           pool_index;
+    logic [299:0] syndromes;
+    longint       end_cycle;
+    bit           end_on_pop;
+  } codeword_t;
 
   logic clk = 1'b0;
   logic rst = 1'b1;
+  logic two_lane = 1'b1;
 
   always #0.5 clk = ~clk;
 
@@ -17,6 +39,8 @@
   logic              beat_first = 1'b0;
   logic              beat_last = 1'b0;
   logic              beat_subport = 1'b0;
+  logic              beat_marker = 1'b0;
+  logic              beat_start = 1'b0;
   logic              beat_abort = 1'b0;
   logic [1:0]        decoder_ready;
 
@@ -83,14 +107,14 @@
     .clk                    (clk),
     .rst                    (rst),
     .scan_en                (1'b0),
-    .two_lane               (1'b1),
+    .two_lane               (two_lane),
     .beat_valid             (beat_valid),
     .beat_data              (beat_data),
     .beat_first             (beat_first),
     .beat_last              (beat_last),
     .beat_subport           (beat_subport),
-    .beat_marker            (1'b0),
-    .beat_start             (1'b0),
+    .beat_marker            (beat_marker),
+    .beat_start             (beat_start),
     .beat_abort             (beat_abort),
     .decoder_ready          (decoder_ready),
     .buffer_wr_en           (buffer_wr_en),
@@ -174,7 +198,7 @@
   pcs_correct u_correct (
     .clk                    (clk),
     .rst                    (rst),
-    .two_lane               (1'b1),
+    .two_lane               (two_lane),
     .list_ready             (list_ready),
     .list_free              (list_free),
     .list_subport           (list_subport),
@@ -208,7 +232,6 @@
   );
 
   int unsigned random_state = 32'h9E37_79B9;
-  int errors = 0;
 
   function automatic int unsigned random_next();
     random_state = random_state ^ (random_state << 13);
@@ -221,41 +244,497 @@
     return int'(random_next() % limit);
   endfunction
 
-  // occupancy: codewords whose last beat has gone in and whose result the search has not yet taken
-  longint cycle = 0;
-  int ended = 0;
-  int taken = 0;
-  int waiting = 0;
-  int waiting_peak = 0;
-  int second_entry_cycles = 0;
-  int results = 0;
+  // error messages, PRINTS of each kind
+  localparam int KINDS = 12;
+  localparam int KIND_OVERFLOW = 0;
+  localparam int KIND_LOST = 1;
+  localparam int KIND_ENTRY = 2;
+  localparam int KIND_ABORT = 3;
+  localparam int KIND_POP = 4;
+  localparam int KIND_RESULT = 5;
+  localparam int KIND_BEAT = 6;
+  localparam int KIND_READY = 7;
+  localparam int KIND_RESET = 8;
+  localparam int KIND_STALL = 9;
+  localparam int KIND_SETUP = 10;
+  localparam int KIND_FINAL = 11;
 
-  always @(posedge clk) begin
-    cycle++;
-    if (!rst) begin
-      if (u_syndrome.tail_valid) begin
-        second_entry_cycles++;
-        if (second_entry_cycles <= 10) begin
-          errors++;
-          $error("cycle %0d: the second entry of the syndrome queue is in use", cycle);
+  int errors = 0;
+  int error_kinds [KINDS];
+
+  function automatic void fail(int kind, string message);
+    errors++;
+    error_kinds[kind]++;
+    if (error_kinds[kind] <= PRINTS) begin
+      $error("%s", message);
+    end
+  endfunction
+
+  // codeword pool, systematic, c_k at slot k + PAD
+  gf_t    gf_exp [1023];
+  int     gf_log [1024];
+  gf_t    generator [TWO_T + 1];
+  frame_t pool [POOL];
+
+  function automatic gf_t gf_scale(gf_t value, int exponent);
+    if (value == '0) begin
+      return '0;
+    end
+    return gf_exp[(gf_log[value] + exponent) % 1023];
+  endfunction
+
+  function automatic void put_symbol(inout frame_t frame, input int slot, input gf_t value);
+    frame[slot / S][10*(slot % S) +: 10] = value;
+  endfunction
+
+  function automatic gf_t get_symbol(input frame_t frame, input int slot);
+    return frame[slot / S][10*(slot % S) +: 10];
+  endfunction
+
+  task automatic build_pool();
+    gf_t value;
+    gf_t remainder [TWO_T];
+    gf_t feedback;
+    gf_t syndrome;
+
+    value = 10'd1;
+    for (int i = 0; i < 1023; i++) begin
+      gf_exp[i] = value;
+      gf_log[value] = i;
+      value = gf_mul(value, 10'd2);
+    end
+    generator[0] = 10'd1;
+    for (int i = 1; i <= TWO_T; i++) begin
+      generator[i] = '0;
+    end
+    for (int j = 0; j < TWO_T; j++) begin
+      for (int i = j + 1; i > 0; i--) begin
+        generator[i] = generator[i-1] ^ gf_mul(generator[i], gf_exp[j]);
+      end
+      generator[0] = gf_mul(generator[0], gf_exp[j]);
+    end
+
+    for (int p = 0; p < POOL; p++) begin
+      pool[p] = '0;
+      for (int i = 0; i < TWO_T; i++) begin
+        remainder[i] = '0;
+      end
+      for (int k = 0; k < K_SYM; k++) begin
+        value = gf_t'(random_next());
+        put_symbol(pool[p], k + PAD, value);
+        feedback = value ^ remainder[TWO_T-1];
+        for (int i = TWO_T - 1; i > 0; i--) begin
+          remainder[i] = remainder[i-1] ^ gf_mul(feedback, generator[i]);
+        end
+        remainder[0] = gf_mul(feedback, generator[0]);
+      end
+      for (int i = 0; i < TWO_T; i++) begin
+        put_symbol(pool[p], N_SYM - 1 - i + PAD, remainder[i]);
+      end
+
+      // all syndromes zero
+      for (int j = 0; j < TWO_T; j++) begin
+        syndrome = '0;
+        for (int m = 0; m < SLOTS; m++) begin
+          syndrome = gf_scale(syndrome, j) ^ get_symbol(pool[p], m);
+        end
+        if (syndrome != '0) begin
+          fail(KIND_SETUP, $sformatf("codeword %0d of the pool has syndrome %0d = %0d", p, j, syndrome));
+        end
+      end
+    end
+  endtask
+
+  // pool codeword with symbol errors
+  int next_id = 0;
+
+  function automatic void build_codeword(input logic subport, input int error_count, input bit aborted,
+                                         output codeword_t word, output frame_t frame);
+    bit   used [N_SYM];
+    int   placed;
+    int   k;
+    gf_t  value;
+
+    word.id = next_id++;
+    word.subport = subport;
+    word.marker = random_below(4) == 0;
+    word.start = random_below(8) == 0;
+    word.aborted = aborted;
+    word.base = '0;
+    word.error_count = error_count;
+    word.full_load = 1'b0;
+    word.pool_index = random_below(POOL);
+    word.syndromes = '0;
+    word.end_cycle = 0;
+    word.end_on_pop = 1'b0;
+    frame = pool[word.pool_index];
+    placed = 0;
+    while (placed < error_count) begin
+      k = random_below(N_SYM);
+      if (!used[k]) begin
+        used[k] = 1'b1;
+        placed++;
+        value = gf_t'(1 + random_below(1023));
+        put_symbol(frame, k + PAD, get_symbol(frame, k + PAD) ^ value);
+        for (int j = 0; j < TWO_T; j++) begin
+          word.syndromes[10*j +: 10] ^= gf_scale(value, (j * (N_SYM - 1 - k)) % 1023);
+        end
+      end
+    end
+  endfunction
+
+  // deskew stand-in
+  int        position [2] = '{-1, -1};
+  frame_t    sending [2];
+  codeword_t current [2];
+  int        strategy = 0;
+  int        gap_percent = 0;
+  int        hold_percent = 0;
+  int        abort_percent = 12;
+  bit        full_load = 1'b0;
+  bit        paired = 1'b0;
+  bit        start_enabled = 1'b1;
+  int        quota [2] = '{-1, -1};
+  int        rate [2] = '{1000, 1000};
+  int        credit [2] = '{0, 0};
+  int        last_pick = 1;
+  int        started = 0;
+  int        aborts_sent = 0;
+  int        full_load_sent = 0;
+  bit        reset_on_end = 1'b0;
+  bit        reset_on_end_fired = 1'b0;
+
+  function automatic int pick_error_count();
+    int draw;
+    draw = random_below(20);
+    if (draw < 13) begin
+      return random_below(T + 1);
+    end
+    if (draw < 18) begin
+      return T;
+    end
+    return T + 1 + random_below(5);
+  endfunction
+
+  // the hold strategies keep a last beat back for the moment that is worst for the queue
+  function automatic bit may_send(int subport, bit start_blocked);
+    if (subport == 1 && !two_lane) begin
+      return 1'b0;
+    end
+    if (rate[subport] < 1000 && credit[subport] < 1000) begin
+      return 1'b0;
+    end
+    if (position[subport] < 0) begin
+      return start_enabled && quota[subport] != 0 && decoder_ready[subport] && !start_blocked;
+    end
+    if (position[subport] != BEATS - 1) begin
+      return 1'b1;
+    end
+    if (paired) begin
+      return position[1 - subport] == BEATS - 1 || position[1 - subport] < 0;
+    end
+    case (strategy)
+      1: return queue_pop || random_below(100) >= hold_percent;
+      2: return (position[1 - subport] == BEATS - 1 || position[1 - subport] < 0) &&
+                (kes_busy || random_below(100) >= hold_percent);
+      3: return queue_valid || random_below(100) >= hold_percent;
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  always @(negedge clk) begin : deskew
+    bit can [2];
+    int pick;
+    bit aborted;
+    beat_valid <= 1'b0;
+    beat_first <= 1'b0;
+    beat_last <= 1'b0;
+    beat_marker <= 1'b0;
+    beat_start <= 1'b0;
+    beat_abort <= 1'b0;
+    if (rst) begin
+      position = '{-1, -1};
+      credit = '{0, 0};
+    end else begin
+      for (int n = 0; n < 2; n++) begin
+        if (rate[n] < 1000 && credit[n] < 3000) begin
+          credit[n] += rate[n];
+        end
+      end
+      can[0] = may_send(0, beat_valid && beat_first);
+      can[1] = may_send(1, beat_valid && beat_first);
+      pick = -1;
+      if (random_below(100) >= gap_percent) begin
+        if (can[0] && can[1]) begin
+          pick = paired ? 1 - last_pick : random_below(2);
+        end else if (can[0]) begin
+          pick = 0;
+        end else if (can[1]) begin
+          pick = 1;
+        end
+      end
+      if (pick >= 0) begin
+        last_pick = pick;
+        if (rate[pick] < 1000) begin
+          credit[pick] -= 1000;
+        end
+        if (position[pick] < 0) begin
+          aborted = !full_load && random_below(100) < abort_percent;
+          build_codeword(pick[0], full_load ? T : pick_error_count(), aborted, current[pick], sending[pick]);
+          current[pick].full_load = full_load;
+          beat_first <= 1'b1;
+          beat_marker <= current[pick].marker;
+          beat_start <= current[pick].start;
+          position[pick] = 0;
+          started++;
+          aborts_sent += int'(aborted);
+          full_load_sent += int'(full_load);
+          if (quota[pick] > 0) begin
+            quota[pick]--;
+          end
+        end
+        beat_valid <= 1'b1;
+        beat_subport <= pick[0];
+        beat_data <= sending[pick][position[pick]];
+        if (position[pick] == BEATS - 1) begin
+          beat_last <= 1'b1;
+          beat_abort <= current[pick].aborted;
+          position[pick] = -1;
+          if (reset_on_end) begin
+            rst <= 1'b1;
+            reset_on_end = 1'b0;
+            reset_on_end_fired = 1'b1;
+          end
+        end else begin
+          position[pick]++;
+        end
+      end
+    end
+  end
+
+  // scoreboard
+  longint    cycle = 0;
+  codeword_t ended_words [$];
+  codeword_t solving [$];
+  int        out_beat = 0;
+  int        ended = 0;
+  int        popped = 0;
+  int        taken = 0;
+  int        results = 0;
+  int        results_by_mode [2];
+  int        waiting = 0;
+  int        waiting_peak = 0;
+  int        overflows = 0;
+  int        end_on_pop = 0;
+  int        end_on_pop_aborted = 0;
+  int        end_on_pop_delivered = 0;
+  int        end_on_pop_dropped = 0;
+  int        aborts_popped = 0;
+  int        full_load_corrected = 0;
+  int        dropped_queued = 0;
+  int        dropped_solving = 0;
+  int        lost = 0;
+  longint    last_progress = 0;
+
+  // end of codeword j + 2 against the search taking codeword j
+  int        ends_since_reset = 0;
+  int        takes_since_reset = 0;
+  longint    take_cycles [8];
+  longint    smallest_margin = 1000000;
+
+  function automatic bit entry_is(codeword_t word);
+    return queue_syndromes == word.syndromes && queue_subport == word.subport && queue_marker == word.marker
+           && queue_start == word.start && queue_abort == word.aborted && queue_base == word.base;
+  endfunction
+
+  function automatic void check_pop();
+    codeword_t word;
+    int match;
+    if (ended_words.size() == 0) begin
+      fail(KIND_POP, $sformatf("cycle %0d: the solver popped the entry, but no codeword had ended", cycle));
+      return;
+    end
+
+    word = ended_words[0];
+    if (queue_syndromes == word.syndromes && queue_subport == word.subport && queue_base == word.base
+        && queue_abort != word.aborted) begin
+      fail(KIND_ABORT, $sformatf("cycle %0d: queue_abort is %0d for codeword %0d, which was sent with abort %0d",
+                                 cycle, queue_abort, word.id, word.aborted));
+    end else if (!entry_is(word)) begin
+      match = -1;
+      for (int i = 1; i < ended_words.size() && match < 0; i++) begin
+        if (entry_is(ended_words[i])) begin
+          match = i;
         end
       end
-      if (beat_valid && beat_last) begin
+      if (match > 0) begin
+        for (int i = 0; i < match; i++) begin
+          word = ended_words.pop_front();
+          lost++;
+          fail(KIND_LOST, $sformatf("cycle %0d: codeword %0d of sub-port %0d lost, it ended at cycle %0d%s and was never popped",
+                                    cycle, word.id, word.subport, word.end_cycle,
+                                    word.end_on_pop ? " in the cycle of a pop" : ""));
+        end
+        word = ended_words[0];
+      end else begin
+        fail(KIND_ENTRY, $sformatf("cycle %0d: the entry popped for codeword %0d (ended at cycle %0d) differs from it: syndromes %s, sub-port %0d for %0d, abort %0d for %0d, base %0d for %0d",
+                                   cycle, word.id, word.end_cycle, queue_syndromes == word.syndromes ? "equal" : "differ",
+                                   queue_subport, word.subport, queue_abort, word.aborted, queue_base, word.base));
+      end
+    end
+    void'(ended_words.pop_front());
+    popped++;
+    aborts_popped += int'(word.aborted);
+    solving.push_back(word);
+  endfunction
+
+  function automatic void check_out_beat();
+    codeword_t word;
+    if (out_first) begin
+      out_beat = 0;
+    end
+    if (solving.size() == 0) begin
+      fail(KIND_BEAT, $sformatf("cycle %0d: an output beat with no codeword in the solver or search", cycle));
+      return;
+    end
+    word = solving[0];
+    if (!word.aborted && word.error_count <= T && out_beat < BEATS && out_data !== pool[word.pool_index][out_beat]) begin
+      fail(KIND_BEAT, $sformatf("cycle %0d: beat %0d of codeword %0d (%0d errors) left the decoder wrong",
+                                cycle, out_beat, word.id, word.error_count));
+    end
+    out_beat++;
+  endfunction
+
+  function automatic void check_result();
+    codeword_t word;
+    bit uncorrectable;
+    int symbols;
+    if (solving.size() == 0) begin
+      fail(KIND_RESULT, $sformatf("cycle %0d: a result with no codeword in the solver or search", cycle));
+      return;
+    end
+    word = solving.pop_front();
+    uncorrectable = word.aborted || word.error_count > T;
+    symbols = 0;
+    for (int l = 0; l < 4; l++) begin
+      symbols += int'(result_lane_errors[5*l +: 5]);
+    end
+    if (result_subport != word.subport || result_uncorrectable != uncorrectable
+        || (!uncorrectable && (result_corrected != (word.error_count > 0) || symbols != word.error_count))) begin
+      fail(KIND_RESULT, $sformatf("cycle %0d: codeword %0d (sub-port %0d, %0d errors, abort %0d) gave sub-port %0d, uncorrectable %0d, corrected %0d, %0d symbols",
+                                  cycle, word.id, word.subport, word.error_count, word.aborted, result_subport,
+                                  result_uncorrectable, result_corrected, symbols));
+    end else begin
+      full_load_corrected += int'(word.full_load);
+    end
+    results++;
+    results_by_mode[two_lane]++;
+    end_on_pop_delivered += int'(word.end_on_pop);
+  endfunction
+
+  always @(posedge clk) begin : scoreboard
+    bit ending;
+    bit popping;
+    codeword_t word;
+    longint margin;
+    cycle++;
+    if (rst) begin
+      foreach (ended_words[i]) begin
+        end_on_pop_dropped += int'(ended_words[i].end_on_pop);
+      end
+      foreach (solving[i]) begin
+        end_on_pop_dropped += int'(solving[i].end_on_pop);
+      end
+      dropped_queued += ended_words.size();
+      dropped_solving += solving.size();
+      ended_words.delete();
+      solving.delete();
+      out_beat = 0;
+      waiting = 0;
+      ends_since_reset = 0;
+      takes_since_reset = 0;
+      last_progress = cycle;
+    end else begin
+      ending = beat_valid && beat_last;
+      popping = queue_valid && queue_pop;
+
+      if (beat_valid && beat_first) begin
+        current[beat_subport].base = buffer_wr_addr;
+      end
+
+      if (ending && queue_valid && !queue_pop) begin
+        overflows++;
+        fail(KIND_OVERFLOW, $sformatf("cycle %0d: overflow at the queue ports, a codeword of sub-port %0d ended with queue_valid high and no pop",
+                                      cycle, beat_subport));
+      end
+
+      if (popping) begin
+        check_pop();
+      end
+
+      if (ending) begin
+        word = current[beat_subport];
+        word.end_cycle = cycle;
+        word.end_on_pop = popping;
+        ended_words.push_back(word);
         ended++;
         waiting++;
+        end_on_pop += int'(popping);
+        end_on_pop_aborted += int'(popping && word.aborted);
+        if (ends_since_reset >= 2) begin
+          if (ends_since_reset - 2 < takes_since_reset) begin
+            margin = takes_since_reset - (ends_since_reset - 2) <= 8 ? cycle - take_cycles[(ends_since_reset - 2) % 8]
+                                                                        : smallest_margin;
+          end else begin
+            margin = -1;
+          end
+          smallest_margin = margin < smallest_margin ? margin : smallest_margin;
+        end
+        ends_since_reset++;
       end
+
       if (kes_take) begin
+        take_cycles[takes_since_reset % 8] = cycle;
+        takes_since_reset++;
         taken++;
         waiting--;
       end
       waiting_peak = waiting > waiting_peak ? waiting : waiting_peak;
-      results += int'(result_valid);
+
+      if (out_valid) begin
+        check_out_beat();
+      end
+      if (result_valid) begin
+        check_result();
+      end
+
+      if (popping || result_valid || ended_words.size() + solving.size() == 0) begin
+        last_progress = cycle;
+      end else if (cycle - last_progress > 4000) begin
+        fail(KIND_STALL, $sformatf("cycle %0d: no pop or result for 4000 cycles with %0d codewords waiting",
+                                   cycle, ended_words.size() + solving.size()));
+        report();
+        $finish;
+      end
+    end
+  end
+
+  // the queue is empty after every reset edge
+  bit reset_edge = 1'b0;
+
+  always @(posedge clk) begin
+    reset_edge = rst;
+  end
+
+  always @(negedge clk) begin
+    if (reset_edge && (queue_valid !== 1'b0 || syndrome_busy !== 1'b0 || kes_busy !== 1'b0)) begin
+      fail(KIND_RESET, $sformatf("cycle %0d: after the reset edge queue_valid is %b, the unit busy %b, the solver busy %b",
+                                 cycle, queue_valid, syndrome_busy, kes_busy));
     end
   end
 
-  // admission rule of the specification: the decoder is ready for a new codeword when a buffer segment is free
-  // and at most two codewords are in progress or queued (started, and not yet taken by the solver). The model
-  // counts both from the unit's ports and predicts decoder_ready for the cycle after each edge.
+  // the decoder is ready when a segment is free and at most two codewords are admitted (started and not yet
+  // popped), both counted at the unit's ports and predicted for the cycle after each edge
   localparam int SEGMENT_COUNT = 5;
   int segments_used = 0;
   int admitted = 0;
@@ -288,126 +767,245 @@
   end
 
   always @(negedge clk) begin
-    if (ready_checked && decoder_ready != {2{ready_expected}}) begin
+    if (ready_checked && decoder_ready != {two_lane & ready_expected, ready_expected}) begin
       ready_mismatches++;
-      if (ready_mismatches <= 10) begin
-        errors++;
-        $error("cycle %0d: decoder_ready is %b, the admission rule gives %0d (%0d segments in use, %0d codewords admitted)",
-               cycle, decoder_ready, ready_expected, segments_used, admitted);
-      end
+      fail(KIND_READY, $sformatf("cycle %0d: decoder_ready is %b, the admission rule gives %0d (%0d segments in use, %0d codewords admitted)",
+                                 cycle, decoder_ready, ready_expected, segments_used, admitted));
     end
   end
 
-  // deskew stand-in, 2x50G: either sub-port may send a beat in any cycle, and in the hold strategies a
-  // sub-port holds its last beat for the moment that is worst for the queue
-  int position [2] = '{-1, -1};
-  int strategy = 0;
-  int gap_percent = 0;
-  int hold_percent = 0;
-  int started = 0;
-
-  function automatic bit may_send(int subport, bit start_blocked);
-    if (position[subport] < 0) begin
-      return decoder_ready[subport] && !start_blocked;
-    end
-    if (position[subport] != BEATS - 1) begin
-      return 1'b1;
+  // phases
+  int     bursts = 0;
+  int     resets [4];
+  int     mode_resets = 0;
+  int     results_at_reset = 0;
+  longint reset_cycle = 0;
+
+  task automatic set_traffic();
+    strategy = random_below(4);
+    gap_percent = random_below(3) == 0 ? 0 : random_below(40);
+    hold_percent = random_below(100);
+    abort_percent = 12;
+    rate = '{1000, 1000};
+  endtask
+
+  task automatic run(int cycles);
+    repeat (cycles) @(negedge clk);
+  endtask
+
+  task automatic drain();
+    int limit;
+    start_enabled = 1'b0;
+    strategy = 0;
+    gap_percent = 0;
+    limit = 0;
+    while (position[0] >= 0 || position[1] >= 0 || syndrome_busy || kes_busy || chien_busy || correct_busy
+           || result_valid) begin
+      @(negedge clk);
+      if (++limit > 5000) begin
+        fail(KIND_STALL, $sformatf("cycle %0d: the decoder did not drain in 5000 cycles", cycle));
+        report();
+        $finish;
+      end
     end
-    case (strategy)
-      1: return queue_pop || random_below(100) >= hold_percent;
-      2: return (position[1 - subport] == BEATS - 1 || position[1 - subport] < 0) &&
-                (kes_busy || random_below(100) >= hold_percent);
-      3: return u_syndrome.head_valid || random_below(100) >= hold_percent;
-      default: return 1'b1;
+    @(negedge clk);
+    lost += ended_words.size();
+    foreach (ended_words[i]) begin
+      fail(KIND_LOST, $sformatf("cycle %0d: codeword %0d of sub-port %0d lost, it ended at cycle %0d%s and was never popped",
+                                cycle, ended_words[i].id, ended_words[i].subport, ended_words[i].end_cycle,
+                                ended_words[i].end_on_pop ? " in the cycle of a pop" : ""));
+    end
+    foreach (solving[i]) begin
+      fail(KIND_FINAL, $sformatf("cycle %0d: codeword %0d was popped but gave no result", cycle, solving[i].id));
+    end
+    ended_words.delete();
+    solving.delete();
+    start_enabled = 1'b1;
+  endtask
+
+  // only rst is driven, which every unit here shares. an rx reset alone reaches the deskew as a lane reset that
+  // stops the sub-port's group, so the unit sees the codeword in progress completed with zero beats and aborted,
+  // then a gap until new markers. a fabric reset is folded into the core reset and arrives as rst.
+  task automatic pulse_reset(int length);
+    if (results == results_at_reset && cycle > reset_cycle + 2000) begin
+      fail(KIND_RESET, $sformatf("cycle %0d: no result since the reset at cycle %0d", cycle, reset_cycle));
+    end
+    rst <= 1'b1;
+    repeat (length) @(negedge clk);
+    rst <= 1'b0;
+    results_at_reset = results;
+    reset_cycle = cycle;
+  endtask
+
+  task automatic reset_in_traffic(int kind);
+    bit found;
+    found = 1'b0;
+    run(300 + random_below(700));
+
+    // the stand-in raises rst itself with a last beat
+    if (kind == 3) begin
+      reset_on_end_fired = 1'b0;
+      reset_on_end = 1'b1;
+    end
+    for (int i = 0; i < 5000 && !found; i++) begin
+      @(negedge clk);
+      case (kind)
+        0: found = queue_valid && !queue_pop;
+        1: found = queue_valid && queue_pop;
+        2: found = (position[0] > 0 && position[0] < BEATS - 1) || (position[1] > 0 && position[1] < BEATS - 1);
+        default: found = reset_on_end_fired;
+      endcase
+    end
+    reset_on_end = 1'b0;
+    if (found) begin
+      pulse_reset(1 + random_below(4));
+      resets[kind]++;
+    end
+  endtask
+
+  task automatic switch_mode(logic mode);
+    drain();
+    two_lane <= mode;
+    pulse_reset(3);
+    mode_resets++;
+  endtask
+
+  // both sub-ports at full error load with their last beats one cycle apart. variant 2 sends a third codeword
+  // alone on sub-port 0 right after the pair, which is the tightest case for the entry.
+  task automatic full_load_burst();
+    int variant;
+    int limit;
+    variant = random_below(3);
+    drain();
+    full_load = 1'b1;
+    paired = 1'b1;
+    case (variant)
+      0: quota = '{1, 1};
+      1: quota = '{2 + random_below(2), 2 + random_below(2)};
+      default: quota = '{2, 1};
     endcase
-  endfunction
-
-  always @(negedge clk) begin : deskew
-    bit can [2];
-    int pick;
-    can[0] = may_send(0, beat_valid && beat_first);
-    can[1] = may_send(1, beat_valid && beat_first);
-    beat_valid <= 1'b0;
-    beat_first <= 1'b0;
-    beat_last <= 1'b0;
-    beat_abort <= 1'b0;
-    pick = -1;
-    if (!rst && random_below(100) >= gap_percent) begin
-      if (can[0] && can[1]) begin
-        pick = random_below(2);
-      end else if (can[0]) begin
-        pick = 0;
-      end else if (can[1]) begin
-        pick = 1;
-      end
-    end
-    if (pick >= 0) begin
-      beat_valid <= 1'b1;
-      beat_subport <= pick[0];
-      beat_data <= {random_next(), random_next(), random_next(), random_next()};
-      if (position[pick] < 0) begin
-        beat_first <= 1'b1;
-        position[pick] = 0;
-        started++;
-      end
-      if (position[pick] == BEATS - 1) begin
-        beat_last <= 1'b1;
-        beat_abort <= random_below(8) == 0;
-        position[pick] = -1;
-      end else begin
-        position[pick]++;
+    limit = 0;
+    while (quota[0] != 0 || quota[1] != 0 || position[0] >= 0 || position[1] >= 0) begin
+      @(negedge clk);
+      if (++limit > 5000) begin
+        fail(KIND_STALL, $sformatf("cycle %0d: a full-load burst did not finish in 5000 cycles", cycle));
+        report();
+        $finish;
       end
     end
-  end
+    drain();
+    full_load = 1'b0;
+    paired = 1'b0;
+    quota = '{-1, -1};
+    bursts++;
+  endtask
+
+  function automatic void report();
+    $display("%0d cycles, %0d codewords started, %0d ended, %0d popped by the solver, %0d taken by the search, %0d results (%0d in 2x50G, %0d in 1x100G)",
+             cycle, started, ended, popped, taken, results, results_by_mode[1], results_by_mode[0]);
+    $display("%0d ended codewords dropped by a reset before the pop and %0d after it, %0d lost", dropped_queued,
+             dropped_solving, lost);
+    $display("%0d codewords ended in the cycle of a pop (%0d aborted), %0d of them came out of the decoder, %0d were dropped by a reset",
+             end_on_pop, end_on_pop_aborted, end_on_pop_delivered, end_on_pop_dropped);
+    $display("overflow at the queue ports in %0d cycles; at most %0d codewords between their last beat and the search; smallest e(j+2) - d(j) %0d cycles",
+             overflows, waiting_peak, smallest_margin);
+    $display("%0d full-load bursts, %0d codewords sent with %0d errors, %0d corrected", bursts, full_load_sent, T,
+             full_load_corrected);
+    $display("%0d aborted codewords sent, %0d popped with queue_abort checked", aborts_sent, aborts_popped);
+    $display("%0d resets with the entry full, %0d in the cycle of a pop, %0d mid-codeword, %0d with a last beat, %0d for a mode change",
+             resets[0], resets[1], resets[2], resets[3], mode_resets);
+    $display("decoder_ready followed the admission rule in all but %0d cycles; the limit of three codewords alone held it low in %0d",
+             ready_mismatches, limit_cycles);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL %0d errors", errors);
+    end
+  endfunction
 
-  initial begin
+  initial begin : control
     int seed;
     if ($value$plusargs("seed=%d", seed)) begin
       random_state = random_state ^ seed;
     end
+    build_pool();
     repeat (4) @(negedge clk);
-    rst = 1'b0;
-    for (int phase = 0; phase < PHASES; phase++) begin
-      strategy = random_below(4);
-      gap_percent = random_below(3) == 0 ? 0 : random_below(40);
-      hold_percent = random_below(100);
-      repeat (2000 + random_below(3000)) @(negedge clk);
+    rst <= 1'b0;
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      set_traffic();
+      run(1500 + random_below(2500));
+      set_traffic();
+      reset_in_traffic(round % 4);
+      run(1000 + random_below(1500));
+
+      // aborts, many of them held for a pop
+      strategy = 1;
+      hold_percent = 50 + random_below(50);
+      abort_percent = 40 + random_below(61);
+      gap_percent = random_below(20);
+      run(1000 + random_below(1000));
+
+      repeat (3) full_load_burst();
+
+      if (round % 4 == 3) begin
+        switch_mode(1'b0);
+        set_traffic();
+        strategy = 0;
+        gap_percent = 0;
+        run(3000);
+
+        // rate B, 0.6 beats a cycle in 1x100G and 0.3 a sub-port in 2x50G
+        rate = '{600, 600};
+        run(2000);
+        switch_mode(1'b1);
+        rate = '{300, 300};
+        run(3000);
+      end
     end
+    drain();
 
-    $display("%0d cycles, %0d codewords started, %0d ended, %0d taken by the search, %0d results", cycle, started,
-             ended, taken, results);
-    $display("at most %0d codewords between their last beat and the search, second queue entry in use %0d cycles",
-             waiting_peak, second_entry_cycles);
-    $display("decoder_ready followed the admission rule in all but %0d cycles; the limit of three codewords alone held it low in %0d",
-             ready_mismatches, limit_cycles);
-    if (ready_mismatches > 10) begin
-      errors++;
-      $error("decoder_ready broke the admission rule in %0d cycles", ready_mismatches);
+    if (end_on_pop == 0 || end_on_pop_aborted == 0) begin
+      fail(KIND_FINAL, $sformatf("%0d codewords ended in the cycle of a pop, %0d of them aborted, so the case went untested",
+                                 end_on_pop, end_on_pop_aborted));
+    end
+    if (end_on_pop != end_on_pop_delivered + end_on_pop_dropped) begin
+      fail(KIND_FINAL, $sformatf("%0d codewords ended in the cycle of a pop, but only %0d came out and %0d were dropped by a reset",
+                                 end_on_pop, end_on_pop_delivered, end_on_pop_dropped));
+    end
+    if (overflows > 0) begin
+      fail(KIND_FINAL, $sformatf("overflow at the queue ports in %0d cycles", overflows));
+    end
+    if (ended != popped + dropped_queued || popped != results + dropped_solving) begin
+      fail(KIND_FINAL, $sformatf("%0d codewords ended, %0d popped, %0d results, %0d and %0d dropped by resets",
+                                 ended, popped, results, dropped_queued, dropped_solving));
+    end
+    if (ready_mismatches > 0) begin
+      fail(KIND_FINAL, $sformatf("decoder_ready broke the admission rule in %0d cycles", ready_mismatches));
     end
     if (limit_cycles == 0) begin
-      errors++;
-      $error("no cycle had a free segment with three codewords admitted, so the admission limit went untested");
+      fail(KIND_FINAL, "no cycle had a free segment with three codewords admitted, so the admission limit went untested");
     end
     if (waiting_peak > 2) begin
-      errors++;
-      $error("%0d codewords waited for the search at once", waiting_peak);
+      fail(KIND_FINAL, $sformatf("%0d codewords waited for the search at once", waiting_peak));
     end
-    if (results < PHASES * 20) begin
-      errors++;
-      $error("only %0d results", results);
+    if (bursts == 0 || full_load_corrected != full_load_sent) begin
+      fail(KIND_FINAL, $sformatf("%0d of %0d codewords at full load corrected", full_load_corrected, full_load_sent));
     end
-    if (errors == 0) begin
-      $display("BENCH PASS");
-    end else begin
-      $display("BENCH FAIL %0d errors", errors);
+    if (resets[0] == 0 || resets[1] == 0 || resets[2] == 0 || resets[3] == 0) begin
+      fail(KIND_FINAL, "a kind of reset never found its moment");
+    end
+    if (results_by_mode[0] < 500 || results_by_mode[1] < 5000) begin
+      fail(KIND_FINAL, $sformatf("only %0d results in 2x50G and %0d in 1x100G", results_by_mode[1], results_by_mode[0]));
     end
+    report();
     $finish;
   end
 
   initial begin
-    #20000000;
-    $error("watchdog");
-    $display("BENCH FAIL watchdog");
+    #3000000;
+    fail(KIND_STALL, "watchdog");
+    report();
     $finish;
   end
 
diff -ruN a/tests/cases/syndrome_queue_abort_dropped.expect b/tests/cases/syndrome_queue_abort_dropped.expect
--- a/tests/cases/syndrome_queue_abort_dropped.expect
+++ b/tests/cases/syndrome_queue_abort_dropped.expect
@@ -0,0 +1 @@
+queue_abort is 0 for codeword [0-9]*, which was sent with abort 1
diff -ruN a/tests/cases/syndrome_queue_abort_dropped.sed b/tests/cases/syndrome_queue_abort_dropped.sed
--- a/tests/cases/syndrome_queue_abort_dropped.sed
+++ b/tests/cases/syndrome_queue_abort_dropped.sed
@@ -0,0 +1 @@
+s/entry_new\.aborted = beat_abort;/entry_new.aborted = 1'b0;/
diff -ruN a/tests/cases/syndrome_queue_end_on_pop.expect b/tests/cases/syndrome_queue_end_on_pop.expect
--- a/tests/cases/syndrome_queue_end_on_pop.expect
+++ b/tests/cases/syndrome_queue_end_on_pop.expect
@@ -1 +1 @@
-the second entry of the syndrome queue is in use
+lost, it ended at cycle [0-9]* in the cycle of a pop
diff -ruN a/tests/cases/syndrome_queue_end_on_pop.sed b/tests/cases/syndrome_queue_end_on_pop.sed
--- a/tests/cases/syndrome_queue_end_on_pop.sed
+++ b/tests/cases/syndrome_queue_end_on_pop.sed
@@ -1 +1 @@
-s/(codeword_end \& head_valid \& (tail_valid | ~pop))/(codeword_end \& head_valid)/
+s/head_valid <= codeword_end | (head_valid \& ~pop);/head_valid <= (codeword_end \& ~pop) | (head_valid \& ~pop);/
diff -ruN a/tests/cases/syndrome_queue_head_enable.expect b/tests/cases/syndrome_queue_head_enable.expect
--- a/tests/cases/syndrome_queue_head_enable.expect
+++ b/tests/cases/syndrome_queue_head_enable.expect
@@ -0,0 +1 @@
+differs from it: syndromes differ
diff -ruN a/tests/cases/syndrome_queue_head_enable.sed b/tests/cases/syndrome_queue_head_enable.sed
--- a/tests/cases/syndrome_queue_head_enable.sed
+++ b/tests/cases/syndrome_queue_head_enable.sed
@@ -0,0 +1 @@
+s/\.enable      (codeword_end),/.enable      (codeword_end \& ~head_valid),/
diff -ruN a/tests/cases/syndrome_queue_overflow.expect b/tests/cases/syndrome_queue_overflow.expect
--- a/tests/cases/syndrome_queue_overflow.expect
+++ b/tests/cases/syndrome_queue_overflow.expect
@@ -0,0 +1 @@
+overflow at the queue ports, a codeword of sub-port
diff -ruN a/tests/cases/syndrome_queue_overflow.sed b/tests/cases/syndrome_queue_overflow.sed
--- a/tests/cases/syndrome_queue_overflow.sed
+++ b/tests/cases/syndrome_queue_overflow.sed
@@ -0,0 +1 @@
+s/head_valid <= codeword_end | (head_valid \& ~pop);/head_valid <= codeword_end | head_valid;/
diff -ruN a/tests/cases/syndrome_queue_reserved_low_bit.expect b/tests/cases/syndrome_queue_reserved_low_bit.expect
--- a/tests/cases/syndrome_queue_reserved_low_bit.expect
+++ b/tests/cases/syndrome_queue_reserved_low_bit.expect
@@ -0,0 +1 @@
+decoder_ready is .*, the admission rule gives 1
diff -ruN a/tests/cases/syndrome_queue_reserved_low_bit.sed b/tests/cases/syndrome_queue_reserved_low_bit.sed
--- a/tests/cases/syndrome_queue_reserved_low_bit.sed
+++ b/tests/cases/syndrome_queue_reserved_low_bit.sed
@@ -0,0 +1 @@
+s/      reserved <= reserved_next;/      reserved <= {reserved_next[1], 1'b0};/
diff -ruN a/tests/cases/syndrome_queue_reset_on_end.expect b/tests/cases/syndrome_queue_reset_on_end.expect
--- a/tests/cases/syndrome_queue_reset_on_end.expect
+++ b/tests/cases/syndrome_queue_reset_on_end.expect
@@ -0,0 +1 @@
+after the reset edge queue_valid is 1
diff -ruN a/tests/cases/syndrome_queue_reset_on_end.sed b/tests/cases/syndrome_queue_reset_on_end.sed
--- a/tests/cases/syndrome_queue_reset_on_end.sed
+++ b/tests/cases/syndrome_queue_reset_on_end.sed
@@ -0,0 +1 @@
+s/head_valid <= 1'b0;/head_valid <= codeword_end;/
