The bench of release 1.3: RESULTS is expected to stop at 0xFFFF, and the
limits run takes it past 0xFFFF by real transfers. Applied by make to a
copy of the sources.

diff --git a/tb/kde_tb.sv b/tb/kde_tb.sv
index ab98722..eb09588 100644
--- a/tb/kde_tb.sv
+++ b/tb/kde_tb.sv
@@ -185,6 +185,14 @@ module kde_tb;
   longint    figure_start_cycle  = -1;
   longint    figure_end_cycle    = -1;
 
+  // Empty tracks made by the bench, numbered from 0 modulo 256
+  bit        empty_mode        = 1'b0;
+  longint    empty_end         = 0;
+  longint    empty_next_word   = 0;
+  longint    empty_taken       = 0;
+  longint    empty_first_cycle = -1;
+  int        empty_streak      = 0;
+
   // ==========================================================================
   // Stimulus state
   // ==========================================================================
@@ -384,6 +392,23 @@ module kde_tb;
     track_cycle[index] = core_cycles;
   endfunction
 
+  // A track with no hits reports ranks 0 to 3 and sums of 0
+  function automatic void take_empty_result(input logic [63:0] result);
+    logic [63:0] expected;
+    expected = {8'(empty_taken), 1'b0, 2'd0, 2'd1, 2'd2, 2'd3, 47'd0};
+    results_total++;
+    results_since_reset++;
+    if (empty_taken < empty_end && result !== expected)
+      fail($sformatf("empty track %0d: expected %h, got %h", empty_taken, expected, result));
+    else if (empty_taken >= empty_end)
+      fail($sformatf("result %h with no empty track outstanding", result));
+    if (empty_first_cycle < 0)
+      empty_first_cycle = core_cycles;
+    empty_streak = (core_cycles == last_result_cycle + 1) ? empty_streak + 1 : 1;
+    last_result_cycle = core_cycles;
+    empty_taken++;
+  endfunction
+
   function automatic int pending_tracks();
     int count;
     count = 0;
@@ -428,7 +453,10 @@ module kde_tb;
           fail($sformatf("result %h appeared where none may", res_data));
         if (res_valid === 1'b1 && res_ready === 1'b1) begin
           figure_end_cycle = core_cycles;
-          take_result(res_data);
+          if (empty_mode)
+            take_empty_result(res_data);
+          else
+            take_result(res_data);
         end
       end
     end
@@ -858,6 +886,16 @@ module kde_tb;
     return 1'b0;
   endfunction
 
+  // Empty tracks go out at most EMPTY_WINDOW ahead of their results, which
+  // keeps their 48 words well inside the hit FIFO.
+  localparam int EMPTY_WINDOW = 16;
+
+  function automatic logic [31:0] empty_word(input longint index);
+    if (index % 3 == 0)
+      return {2'b10, 6'd0, 8'(index / 3), 16'd0};
+    return {2'b11, 30'd0};
+  endfunction
+
   initial begin : feeder
     phy_entry_t entry;
     forever begin
@@ -868,6 +906,17 @@ module kde_tb;
         feed_hold--;
         continue;
       end
+      if (empty_mode) begin
+        if (empty_next_word < 3 * empty_end && empty_next_word / 3 - empty_taken < EMPTY_WINDOW) begin
+          entry.valid = 1'b1;
+          entry.error = 1'b0;
+          entry.data  = empty_word(empty_next_word);
+          entry.tag   = -1;
+          phy_queue.push_back(entry);
+          empty_next_word++;
+        end
+        continue;
+      end
       if (feed_next >= feed_end)
         continue;
       if (feed_gap_percent > 0 && random_below(100) < feed_gap_percent) begin
@@ -1118,7 +1167,7 @@ module kde_tb;
   task automatic check_counters(input bit expect_no_drops);
     logic [31:0] value;
     cfg_read(ADDR_RESULTS, value, 1'b0);
-    if (value !== 32'(results_since_reset % 65536))
+    if (value !== 32'(results_since_reset > 65535 ? 65535 : results_since_reset))
       fail($sformatf("RESULTS reads %0d, the link took %0d", value, results_since_reset));
     cfg_read(ADDR_LOST, value, 1'b0);
     if (value !== 32'(flagged_since_reset > 65535 ? 65535 : flagged_since_reset))
@@ -2106,6 +2155,81 @@ module kde_tb;
     return hit_cost(angle, words_mem[track_first[k + 1] + 4]) == 1;
   endfunction
 
+  // RESULTS past 0xFFFF
+  // Empty tracks cost about five core cycles a result, the round trip of
+  // the four result credits, so the climb takes some 340,000 cycles.
+  task automatic push_empty(input longint count);
+    empty_end += count;
+  endtask
+
+  task automatic wait_empty(input int limit);
+    int waited;
+    waited = 0;
+    while (empty_taken < empty_end || core_cycles - last_result_cycle < QUIET_CYCLES) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("%0d of %0d empty tracks came out", empty_taken, empty_end));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_results(input logic [15:0] value, input string where);
+    logic [31:0] data;
+    cfg_read(ADDR_RESULTS, data, 1'b0);
+    if (data !== 32'(value))
+      fail($sformatf("%s: RESULTS reads %h, expected %h after %0d results since reset",
+                     where, data, value, results_since_reset));
+  endtask
+
+  task automatic climb_results();
+    longint streamed;
+    int     waited;
+    empty_mode        = 1'b1;
+    empty_end         = 0;
+    empty_next_word   = 0;
+    empty_taken       = 0;
+    empty_first_cycle = -1;
+    ready_mode        = READY_HIGH;
+
+    // Streamed to 0xFFFE
+    streamed = 65534 - results_since_reset;
+    push_empty(streamed);
+    wait_empty(1200000);
+    note($sformatf("%0d empty tracks in %0d core cycles, %0.2f a result", streamed,
+                   last_result_cycle - empty_first_cycle + 1,
+                   real'(last_result_cycle - empty_first_cycle + 1) / streamed));
+    expect_results(16'hFFFE, "streamed to 0xFFFE");
+
+    // Four results held behind a stalled link
+    ready_mode = READY_LOW;
+    wait_cycles(2);
+    push_empty(4);
+    waited = 0;
+    while (empty_next_word < 3 * empty_end && waited < 1000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    wait_cycles(200);
+    if (res_valid !== 1'b1 || empty_next_word < 3 * empty_end)
+      fail("four empty tracks are not held behind the stalled link");
+    expect_results(16'hFFFE, "four results held");
+
+    // Taken back to back: 0xFFFE to 0xFFFF, then three at 0xFFFF
+    ready_mode = READY_HIGH;
+    wait_empty(10000);
+    if (empty_streak != 4)
+      fail($sformatf("the last %0d results were taken back to back, expected the four held", empty_streak));
+    expect_results(16'hFFFF, "four results taken back to back from 0xFFFE");
+
+    // More at the top
+    push_empty(300);
+    wait_empty(20000);
+    expect_results(16'hFFFF, "300 more results");
+    empty_mode = 1'b0;
+  endtask
+
   task automatic test_limits();
     int  peaks;
     int  pairs;
@@ -2134,6 +2258,13 @@ module kde_tb;
     if (pairs == 0)
       fail("limits case has no track ending on a re-read hit before a track of one hit");
     note($sformatf("%0d tracks at the largest sum, %0d track ends behind a re-read", peaks, pairs));
+
+    climb_results();
+    final_checks(1'b1, case_flagged == 0);
+
+    // A core reset clears the count from its top
+    apply_reset(1'b1, 1'b0, 1'b0, RESET_NS);
+    check_counters(1'b1);
   endtask
 
   // ==========================================================================
@@ -2161,6 +2292,9 @@ module kde_tb;
     // reset_sc and reset_all go to 50 ns once loaded.
     case_name = test_name;
     phy_period_ns = PHY_NS;
+    // limits counts RESULTS past 0xFFFF in 3.2 ms
+    if (test_name == "limits")
+      watchdog_ns = 5000000;
     sc_period = SC_FAST_NS;
     case (test_name)
       "workload": phy_period_ns = PHY_NS / 1.0001;
