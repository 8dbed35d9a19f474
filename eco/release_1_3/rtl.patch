--- a/rtl/decoder_sink.sv
+++ b/rtl/decoder_sink.sv
@@ -58,13 +58,19 @@
     word_last <= dec_last;
   end
 
+  // TAG TABLE
+  logic [15:0]      entry_valid;
+  logic [15:0][4:0] entry_seq;
+
   // BANK MATCH
   sink_state_t state;
   logic [7:0]  word_index;
   logic        target;         // bank of the window in progress
   logic [3:0]  window_tag;
+  logic [4:0]  target_seq;
   logic [1:0]  captured;
-  logic [1:0]  tag_match;
+  logic [1:0]  target_match;
+  logic [1:0]  entry_match;
   logic        first_word;
   logic        match_found;
   logic        match_bank;
@@ -72,16 +78,19 @@
 
   assign first_word = word_valid & (state == IDLE);
 
+  // A window's target holds its tag and its sequence number, the table entry of the tag. A
+  // bank left CAPTURED with a reused tag holds an earlier number, and the sequence drop frees it.
   for (genvar bank = 0; bank < 2; bank++) begin : g_match
-    assign captured[bank]  = (bank_state[bank] == CAPTURED);
-    assign tag_match[bank] = captured[bank] & (bank_tag[bank] == word_tag);
+    assign captured[bank]     = (bank_state[bank] == CAPTURED);
+    assign entry_match[bank]  = entry_valid[bank_tag[bank]] & (entry_seq[bank_tag[bank]] == bank_seq[bank]);
+    assign target_match[bank] = captured[bank] & (bank_tag[bank] == word_tag) & entry_match[bank];
   end
 
-  assign match_found = |tag_match;
-  assign match_bank = ~tag_match[0];
+  assign match_found = |target_match;
+  assign match_bank = ~target_match[0];
 
   // A timeout may free the target while its window is still arriving
-  assign target_alive = captured[target] & (bank_tag[target] == window_tag);
+  assign target_alive = captured[target] & (bank_tag[target] == window_tag) & (bank_seq[target] == target_seq);
 
   // WINDOW CONTROL
   logic       last_index;
@@ -177,13 +186,10 @@
     if (first_word) begin
       target     <= match_bank;
       window_tag <= word_tag;
+      target_seq <= bank_seq[match_bank];
     end
   end
 
-  // TAG TABLE
-  logic [15:0]      entry_valid;
-  logic [15:0][4:0] entry_seq;
-
   // A new grant may reuse the tag of the window that ends in the same cycle, so
   // the write takes precedence over the clear.
   always_ff @(posedge clk) begin
@@ -213,8 +219,8 @@
     if (!rst_n)
       drop_candidate <= '0;
     else begin
-      drop_candidate[0] <= first_word & entry_valid[word_tag] & ~tag_match[0];
-      drop_candidate[1] <= first_word & entry_valid[word_tag] & ~(tag_match[1] & match_bank);
+      drop_candidate[0] <= first_word & entry_valid[word_tag] & ~target_match[0];
+      drop_candidate[1] <= first_word & entry_valid[word_tag] & ~(target_match[1] & match_bank);
     end
   end
 
--- a/rtl/lms_engine.sv
+++ b/rtl/lms_engine.sv
@@ -250,6 +250,21 @@
 
   assign first_issue = stage_valid[ISSUE] && stage_symbol[ISSUE] == '0;
 
+  // WINDOW SETTINGS
+  // AMPLITUDE and both LMS_CONFIG fields are taken in the cycle in which the window's first
+  // symbol enters the filter, also for a window accepted one ahead. The filter loads the
+  // amplitude a stage later and the update the step at the end of block 0, so the previous
+  // window keeps its own values for its last symbols and tap updates.
+  logic [15:0] window_amplitude;
+  logic [3:0]  window_step;
+
+  always_ff @(posedge gated_clk[0]) begin
+    if (first_issue) begin
+      window_amplitude <= amplitude;
+      window_step      <= step;
+    end
+  end
+
   // REPLAY QUEUES
   logic [13:0]          append_symbol;
   logic [4:0]           append_row_gap;
@@ -312,7 +327,7 @@
     .product_valid  (stage_valid[PRODUCT]),
     .product_symbol (stage_symbol[PRODUCT]),
     .amplitude_load (stage_valid[PRODUCT] && stage_symbol[PRODUCT] == '0),
-    .amplitude      (amplitude),
+    .amplitude      (window_amplitude),
     .error_symbol   (stage_symbol[ERROR]),
     .error_step     (error_step),
     .gradient_sample(gradient_sample)
@@ -393,7 +408,7 @@
     .gradient_sum  (gradient_sum),
     .gradient_carry(gradient_carry),
     .step_load     (block_end && first_block),
-    .step          (step),
+    .step          (window_step),
     .shift         (update_count != '0 && update_count <= 5'(UPDATE_STEPS)),
     .load          (load_start),
     .start_taps    (start_entry[159:0]),
--- a/tb/merseburg_eqt_tb.sv
+++ b/tb/merseburg_eqt_tb.sv
@@ -1653,6 +1653,9 @@
     logic [159:0] expect_256;
     bit           commit_may_win;
     logic [191:0] commit_entry;
+    bit           config_either;     // the old or the new LMS_CONFIG, both fields from one
+    int           step_new;
+    int           delay_new;
     string        label;
   } training_t;
 
@@ -1688,6 +1691,9 @@
     item.expect_256 = '0;
     item.commit_may_win = 1'b0;
     item.commit_entry = '0;
+    item.config_either = 1'b0;
+    item.step_new = 0;
+    item.delay_new = 0;
     item.label = label;
     return item;
   endfunction
@@ -1769,6 +1775,29 @@
     if (item.has_expect_256 && item.expect_256 != taps_256)
       check(1'b0, $sformatf("%s: bench P[256] %h differs from the expect file %h", item.label, taps_256, item.expect_256));
     cache_read(item.onu, entry, valid);
+    if (item.config_either) begin
+      logic [159:0] new_256;
+      logic [159:0] new_257;
+      logic [159:0] mixed_256;
+      logic [159:0] mixed_257;
+      lms_reference(item.window, start_first, start_second, item.amplitude, item.step_new, item.delay_new,
+                    new_256, new_257);
+      lms_reference(item.window, start_first, start_second, item.amplitude, item.step_new, item.delay,
+                    mixed_256, mixed_257);
+      if (valid && entry == {16'h0, 16'(count), new_257} && entry != expected) begin
+        taps_256 = new_256;
+        taps_257 = new_257;
+        expected = {16'h0, 16'(count), new_257};
+        $display("NOTE %s: the window used the new LMS_CONFIG (STEP %0d, CURSOR_DELAY %0d)", item.label,
+                 item.step_new, item.delay_new);
+      end else if (valid && entry == expected) begin
+        $display("NOTE %s: the window used the old LMS_CONFIG (STEP %0d, CURSOR_DELAY %0d)", item.label,
+                 item.step, item.delay);
+      end else if (valid && entry == {16'h0, 16'(count), mixed_257}) begin
+        $display("NOTE %s: the write-back is the recurrence with the new STEP %0d and the old CURSOR_DELAY %0d",
+                 item.label, item.step_new, item.delay);
+      end
+    end
     last_commit_won = 1'b0;
     if (item.commit_may_win && entry == item.commit_entry) begin
       last_commit_won = 1'b1;
@@ -3735,6 +3764,10 @@
     check_counters("after the reset in mid-window");
     check_offers_settled("tap sets");
     end_group();
+
+    reg_write(ADDR_DEC_TIMEOUT, 32'h0);
+    reused_tag_round(1'b1, 70, 2, 6, 600);
+    reused_tag_round(1'b0, 73, 0, 9, 610);
   endtask
   // TAP CACHE
   bit  commit_command_started = 1'b0;
@@ -4351,6 +4384,8 @@
     wait_trainings(done, 40000.0);
     end_group();
 
+    lms_config_rounds();
+
     begin_group("LMS counters");
     check_counters("lms");
     check_offers_settled("tap sets");
@@ -4412,6 +4447,153 @@
     end_group();
   endtask
 
+  // REUSED TAGS
+  // A window belongs to the newest grant with its tag. A bank left CAPTURED with the same tag
+  // and an earlier sequence number is freed when the window of the reused tag arrives
+  // (interface specification, Decoder stream). Two ways leave such a bank: a window without
+  // dec_last, whose rest swallows the next window, and a window that comes while its bank is
+  // still CAPTURING.
+  task automatic reused_tag_round(input bit swallowed, input int onu, input int first_tag, input int tag,
+                                  input int seed);
+    int window_first;
+    int window_a;
+    int window_b;
+    int burst;
+    int grant;
+    int job;
+    int state0;
+    int state1;
+    bit locked;
+    bit valid;
+    training_t item;
+
+    window_first = make_window(seed);
+    window_a = make_window(seed + 1);
+    window_b = make_window(seed + 2);
+    if (swallowed) begin
+      begin_group("reused tag after a window without dec_last");
+      // Z: 256 words and no dec_last, so the sink reads on into the next window
+      burst = plan_burst(600, window_first, 4'hF, 400.0, 48);
+      grant_burst(burst, onu, first_tag, 1'b1, grant);
+      void'(queue_odd_window(first_tag, window_first, burst, 256, -1));
+      wait_burst_done(burst, 4000);
+      while (decoder_jobs.size() > 0 || decoder_busy)
+        core_step(20);
+      core_step(20);
+      expect_banks(BANK_FREE, BANK_FREE, "word 255 without dec_last frees the bank");
+      expected_count[BANK_DROPS]++;
+      expected_count[WINDOWS_DISCARDED]++;
+      // A: its window ends Z's, so bank 0 stays CAPTURED with A's tag and number
+      burst = plan_burst(600, window_a, 4'hF, 400.0, 48);
+      grant_burst(burst, onu + 1, tag, 1'b1, grant);
+      void'(queue_window(tag, window_a, burst));
+      wait_burst_done(burst, 4000);
+      while (decoder_jobs.size() > 0 || decoder_busy)
+        core_step(20);
+      core_step(20);
+      expect_banks(BANK_CAPTURED, BANK_FREE, "the window of A ends the window without dec_last");
+    end else begin
+      begin_group("reused tag after a window during capture");
+      // A: its window comes while bank 0 is CAPTURING, has no target and is discarded
+      burst = plan_burst(600, window_a, 4'hF, 400.0, 48);
+      grant_burst(burst, onu + 1, tag, 1'b1, grant);
+      job = queue_window(tag, window_a, -1);
+      decoder_jobs[decoder_jobs.size() - 1].not_before = burst_predicted_time(burst) + 20.0;
+      while (!(decoder_busy && decoder_job.id == job))
+        core_step(4);
+      while (decoder_busy)
+        core_step(4);
+      read_bank_states(state0, state1, locked);
+      check(state0 == BANK_CAPTURING && state1 == BANK_FREE,
+            $sformatf("bench: the window of A ends while bank 0 captures, bank states %0d/%0d", state0, state1));
+      expected_count[WINDOWS_DISCARDED]++;
+      wait_burst_done(burst, 4000);
+      expect_banks(BANK_CAPTURED, BANK_FREE, "bank 0 waits with the tag of a window that has passed");
+    end
+    // B reuses the tag, since the decoder has sent its window. B's window trains bank 1, and
+    // bank 0, with A's earlier number, is freed.
+    burst = plan_burst(600, window_b, 4'hF, 400.0, 48);
+    grant_burst(burst, onu + 2, tag, 1'b1, grant);
+    void'(queue_window(tag, window_b, burst));
+    item = new_training(onu + 2, window_b, $sformatf("window of the reused tag %0d trains ONU %0d", tag, onu + 2));
+    trainings.push_back(item);
+    banks_busy = 1;
+    expected_count[BANK_DROPS]++;
+    wait_trainings(trainings_done + 1, 40000.0);
+    wait_banks_state(BANK_FREE, BANK_FREE, 4000, "both banks free after the window of the reused tag");
+    cache_valid(onu + 1, valid);
+    check(!valid, $sformatf("the entry of ONU %0d, whose window has passed, is not written", onu + 1));
+    check_counters("reused tag");
+    check_offers_settled("tap sets");
+    end_group();
+  endtask
+
+  // LMS_CONFIG IN ONE CYCLE
+  // A window takes AMPLITUDE and both LMS_CONFIG fields in the cycle in which its first symbol
+  // enters the filter (interface specification, Retraining), so an LMS_CONFIG write that lands
+  // in the window's first block must give the recurrence with both old or both new fields. The
+  // write starts a given number of core cycles after the window's last decoder word, while the
+  // engine is idle; its transfer lands in the core about ten cycles after it starts, and the
+  // window's first symbol enters the filter about a dozen cycles after the last word.
+  task automatic lms_config_rounds();
+    int offsets [3];
+    int steps [2];
+    int delays [2];
+    int window;
+    int burst;
+    int grant;
+    int job;
+    int done;
+    int waited;
+    longint last_cycle;
+    training_t item;
+
+    offsets[0] = 8;
+    offsets[1] = 24;
+    offsets[2] = 40;
+    steps[0] = 6;
+    delays[0] = 0;
+    steps[1] = 3;
+    delays[1] = 3;
+    set_lms(4096, steps[0], delays[0]);
+    done = trainings_done;
+    for (int round = 0; round < 3; round++) begin
+      begin_group($sformatf("LMS_CONFIG written %0d cycles after the last word", offsets[round]));
+      window = make_window(700 + round);
+      burst = plan_burst(520, window, 4'hF, 400.0, 48);
+      grant_burst(burst, 80 + round, round, 1'b1, grant);
+      decoder_stop_at = 255;
+      job = queue_window(round, window, burst);
+      decoder_stop_job = job;
+      item = new_training(80 + round, window, $sformatf("LMS_CONFIG write %0d cycles after the last word",
+                                                          offsets[round]));
+      item.config_either = 1'b1;
+      item.step_new = steps[(round + 1) % 2];
+      item.delay_new = delays[(round + 1) % 2];
+      trainings.push_back(item);
+      banks_busy = 1;
+      waited = 0;
+      while (!(decoder_busy && decoder_job.id == job && decoder_word == 255) && waited < 4000) begin
+        core_step(4);
+        waited = waited + 4;
+      end
+      check(waited < 4000, "bench: the decoder reaches the last word");
+      pause_watcher();
+      last_cycle = decoder_last_cycle;
+      decoder_stop_at = -1;
+      while (decoder_last_cycle == last_cycle)
+        core_step(1);
+      core_step(offsets[round]);
+      reg_write(ADDR_LMS_CONFIG, (item.delay_new << 8) | item.step_new);
+      step_model = item.step_new;
+      delay_model = item.delay_new;
+      watch_paused = 1'b0;
+      done++;
+      wait_trainings(done, 40000.0);
+      end_group();
+    end
+  endtask
+
   // WATCHDOG AND DISPATCH
   real watchdog_ns = 150000.0;
 
@@ -4429,8 +4611,10 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     verbose = $test$plusargs("verbose");
-    if (test_name == "frame" || test_name == "lms")
+    if (test_name == "frame" || test_name == "decoder")
       watchdog_ns = 220000.0;
+    if (test_name == "lms")
+      watchdog_ns = 280000.0;
     if (test_name == "commit_race")
       watchdog_ns = 300000.0;
     fork
