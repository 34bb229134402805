--- a/tb/pse_top_tb.sv
+++ b/tb/pse_top_tb.sv
@@ -31,6 +31,7 @@
   localparam int LAW_BOUNDARY = 5;
   localparam int LAW_LEVEL = 6;
   localparam int LAW_RAISED = 7;
+  localparam int LAW_TAIL = 8;
 
   // Clocks and ports
   real period_ns = 1.0;
@@ -79,6 +80,7 @@
   longint cycle = 0;
   longint out_cycle = 0;
   longint last_progress = 0;
+  longint last_input = 0;
   int     failures = 0;
   bit     checking = 1'b0;
 
@@ -410,6 +412,18 @@
       resync = 1'b0;
     end
 
+    // Close a broken set
+    // A set start that breaks a set is kept and starts the next set.
+    if (in_set && (index != expect_index || angle != expect_angle || group != expect_group)) begin
+      raise_error($sformatf("beat (%0d, %0d, %0d) where (%0d, %0d, %0d) was due", index, angle, group,
+                            expect_index, expect_angle, expect_group));
+      close_set(1'b1);
+      if (!first) begin
+        resync = 1'b1;
+        return;
+      end
+    end
+
     // Start a set
     if (!in_set) begin
       if (!first) begin
@@ -436,15 +450,6 @@
       expect_group = 0;
     end
 
-    // Check the order
-    if (index != expect_index || angle != expect_angle || group != expect_group) begin
-      raise_error($sformatf("beat (%0d, %0d, %0d) where (%0d, %0d, %0d) was due", index, angle, group,
-                            expect_index, expect_angle, expect_group));
-      close_set(1'b1);
-      resync = 1'b1;
-      return;
-    end
-
     // Add the four samples
     for (int k = 0; k < 4; k++) begin
       channel = 4 * group + k;
@@ -540,8 +545,9 @@
 
       if (in_valid && in_ready !== 1'b1) held_cycles++;
       if (cycle - last_progress > STALL_LIMIT) begin
-        fail($sformatf("no transfer at either port for %0d cycles: in_valid %b in_ready %b out_valid %b, %0d beats queued, %0d sets due, next beat %0d",
-                       STALL_LIMIT, in_valid, in_ready, out_valid, send_queue.size(), output_queue.size(), output_beat));
+        fail($sformatf("no transfer at either port for %0d cycles since cycle %0d, the last beat taken at cycle %0d (%0d beats taken, %0d received): in_valid %b in_ready %b out_valid %b, %0d beats queued, %0d sets due, next beat %0d",
+                       STALL_LIMIT, last_progress, last_input, accepted_beats, received_beats, in_valid, in_ready, out_valid,
+                       send_queue.size(), output_queue.size(), output_beat));
         $finish;
       end
     end
@@ -554,6 +560,7 @@
         in_taken = 1'b1;
         accepted_beats++;
         last_progress = cycle;
+        last_input = cycle;
         if (load_first_beat >= 0 && accepted_beats == load_first_beat + 2) load_hold = cycle - load_first_cycle;
         parse_beat(in_data);
       end
@@ -1009,6 +1016,22 @@
           start = 30.0;
         slope = 1.0 + 0.012 * real'(angle) + 0.004 * real'(channel);
       end
+      // The variant picks the partition whose channel 2 starts near the last depth, where the next
+      // set's first samples meet the broken set's undrained words, while channel 1 of the partition
+      // two on starts at the top. The rest start within depth 0 at a slope of 1.0, so that both
+      // index 0 and index 511 add on them.
+      LAW_TAIL: begin
+        if (channel == 4 * (variant % 4) + 2) begin
+          start = 497.3 - 0.5 * real'(angle);
+          slope = 1.0;
+        end else if (channel == 4 * ((variant + 2) % 4) + 1) begin
+          start = 0.2;
+          slope = 1.0 + real'(angle) / 65536.0;
+        end else begin
+          start = real'((channel * 7 + angle * 3) % 16) / 16.0;
+          slope = 1.0;
+        end
+      end
       LAW_STEEP: begin
         start = -120.0 + 7.0 * real'(channel) + 0.45 * real'(paired);
         slope = 2.5 + 0.09 * real'(channel) + 0.02 * real'(paired);
@@ -1756,15 +1779,258 @@
     wait_quiet();
   endtask
 
+  // Order breaks
+
+  int only_case = -1;
+  int case_number = 0;
+
+  // Count a case, and tell whether +case=N lets it run
+  function automatic bit next_case(string description);
+    case_number++;
+    if (only_case >= 0 && case_number != only_case) return 1'b0;
+    $display("bench: cycle %0d case %0d: %s", cycle, case_number, description);
+    return 1'b1;
+  endfunction
+
+  // Beat n of a set, in input order
+  function automatic logic [143:0] nth_beat(int set_number, int angles, int n);
+    return data_beat(set_number, n / (4 * angles), (n / 4) % angles, n % 4);
+  endfunction
+
+  // Queue a set broken where beat n is due, by leaving that beat out or by sending the one
+  // before it twice
+  task automatic push_broken_set(int set_number, int angles, int n, bit repeated);
+    for (int m = 0; m < 4 * DEPTHS * angles; m++) begin
+      if (m == n && repeated) push_beat(nth_beat(set_number, angles, m - 1));
+      if (m != n || repeated) push_beat(nth_beat(set_number, angles, m));
+    end
+  endtask
+
+  // Queue some beats of a set, which the next set's first beat then breaks
+  task automatic push_part(int set_number, int angles, int from, int beats);
+    for (int m = from; m < from + beats; m++) push_beat(nth_beat(set_number, angles, m));
+  endtask
+
+  function automatic string break_name(bit repeated);
+    return repeated ? "repeated" : "missing";
+  endfunction
+
+  // Check and clear the error flag at the end of a case
+  task automatic end_case();
+    settle_error();
+    push_beat(clear_beat());
+    settle_error();
+  endtask
+
+  task automatic run_order_tail();
+    // Group, angle count and kind of break (1 for a repeated beat) of each case
+    int groups [8] = '{0, 1, 2, 3, 3, 2, 0, 1};
+    int counts [8] = '{1, 1, 1, 1, 1, 16, 1, 16};
+    bit kinds [8] = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
+    int angles;
+    int group;
+    bit repeated;
+
+    for (int n = 0; n < 8; n++) begin
+      group = groups[n];
+      angles = counts[n];
+      repeated = kinds[n];
+      wait_input_idle();
+      if (next_case($sformatf("%s beat at group %0d of the last index, %0d angles", break_name(repeated), group,
+                              angles))) begin
+        configure(0, LAW_TAIL, repeated ? group + 3 : group, angles, 0);
+        push_broken_set(200 + 2 * n, angles, 4 * DEPTHS * angles - 4 + group, repeated);
+
+        // Follow with a good set of one angle
+        if (angles > 1) push_beat(angles_beat(1));
+        push_set(201 + 2 * n, 1);
+        end_case();
+      end
+    end
+    wait_quiet();
+  endtask
+
+  task automatic run_random_break();
+    int angles;
+    int position;
+    int beats;
+    bit repeated;
+
+    gap_percent = 5;
+    for (int n = 0; n < 4; n++) begin
+      angles = 1 + $urandom_range(1);
+      beats = 4 * DEPTHS * angles;
+      // Break the first case where group 1, 2 or 3 of the last index is due
+      // A break where group 0 is due is left out, because release 1.0 handles it like one in
+      // mid-set, and one case must reach the marker rule whatever the draws.
+      if (n == 0) position = beats - 3 + $urandom_range(2);
+      else position = 1 + $urandom_range(beats - 2);
+      repeated = $urandom_range(1);
+      wait_input_idle();
+      if (next_case($sformatf("%s beat at index %0d, angle %0d, group %0d of %0d angles", break_name(repeated),
+                              position / (4 * angles), (position / 4) % angles, position % 4, angles))) begin
+        configure(n % 2, (n % 3 == 0) ? LAW_TAIL : LAW_DENSE, n, angles, 0);
+        push_broken_set(220 + 2 * n, angles, position, repeated);
+        push_set(221 + 2 * n, angles);
+        end_case();
+      end
+    end
+    wait_quiet();
+  endtask
+
+  task automatic run_restart();
+    int first;
+
+    // Two presets for the switch
+    write_laws(1, LAW_DENSE, 5, 1);
+    configure(0, LAW_TAIL, 1, 2, 0);
+
+    // Set start after the first beat
+    wait_input_idle();
+    if (next_case("set start after the first beat")) begin
+      push_beat(angles_beat(1));
+      push_part(240, 1, 0, 1);
+      push_set(241, 1);
+      end_case();
+    end
+
+    // Set start in mid-set
+    wait_input_idle();
+    if (next_case("set start in mid-set")) begin
+      push_beat(angles_beat(2));
+      push_part(242, 2, 0, 1500 + $urandom_range(1000));
+      push_set(243, 2);
+      end_case();
+    end
+
+    // Set start where group 0 of the last index is due, with gaps on in_valid
+    wait_input_idle();
+    if (next_case("set start where group 0 of the last index is due, with gaps on in_valid")) begin
+      gap_percent = 30;
+      push_beat(angles_beat(1));
+      push_part(244, 1, 0, 4 * DEPTHS - 4);
+      push_set(245, 1);
+      wait_input_idle();
+      gap_percent = 0;
+      end_case();
+    end
+
+    // Set start where group 1 is due, with a preset switch pending and the output held
+    wait_input_idle();
+    if (next_case("set start where group 1 of the last index is due, with SELECT_PRESET pending and out_ready low while the broken set drains")) begin
+      push_beat(angles_beat(1));
+      push_beat(select_beat(0));
+      push_part(246, 1, 0, 700);
+      push_beat(select_beat(1));
+      push_part(246, 1, 700, 4 * DEPTHS - 3 - 700);
+      push_set(247, 1);
+      push_beat(select_beat(0));
+      first = set_counter;
+      while (set_counter < first + 2) @(posedge clk);
+      output_held = 1'b1;
+      $display("bench: cycle %0d output held after the set start", cycle);
+      repeat (3000) @(posedge clk);
+      output_held = 1'b0;
+      $display("bench: cycle %0d output released", cycle);
+      end_case();
+    end
+
+    // Set start where group 2 is due, with an angle count change pending
+    wait_input_idle();
+    if (next_case("set start where group 2 of the last index is due, with SET_ANGLES pending")) begin
+      push_beat(angles_beat(1));
+      push_part(248, 1, 0, 1200);
+      push_beat(angles_beat(2));
+      push_part(248, 1, 1200, 4 * DEPTHS - 2 - 1200);
+      push_set(249, 2);
+      end_case();
+    end
+
+    // Set start where group 3 is due
+    wait_input_idle();
+    if (next_case("set start where group 3 of the last index is due")) begin
+      push_beat(angles_beat(1));
+      push_part(250, 1, 0, 4 * DEPTHS - 1);
+      push_set(251, 1);
+      end_case();
+    end
+
+    // Two set starts in a row, the second right after the first
+    wait_input_idle();
+    if (next_case("two set starts in a row")) begin
+      push_beat(angles_beat(1));
+      push_part(252, 1, 0, 600);
+      push_part(253, 1, 0, 1);
+      push_set(254, 1);
+      end_case();
+    end
+    wait_quiet();
+  endtask
+
   // Main
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": run_workload();
+      "core_reset": run_core_reset();
+      "out_reset": run_out_reset();
+      "reset_handshake": run_reset_handshake();
+      "backpressure": run_backpressure();
+      "few_angles": run_few_angles();
+      "preset_switch": run_preset_switch();
+      "config_errors": run_config_errors();
+      "dropped_beat": run_dropped_beat();
+      "far_starts": run_far_starts();
+      "mixed": run_mixed();
+      "realign": run_realign();
+      "order_tail": run_order_tail();
+      "random_break": run_random_break();
+      "restart": run_restart();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Close one test's checks and clear what it leaves, so that the next test starts clean
+  task automatic close_test();
+    wait_quiet();
+    repeat (ERROR_SETTLE + 8) @(posedge clk);
+    if (closed_sets_due() > 0) fail($sformatf("%0d closed sets never fully sent", closed_sets_due()));
+    if (realign_due) fail("no whole set from out_first to out_last after the last reset");
+    if (in_set) fail($sformatf("set %0d still open at the end of test %s", slot_label[input_slot], test_name));
+
+    // Check the error flag, then clear it
+    while (error_age < ERROR_SETTLE) @(posedge clk);
+    @(posedge clk);
+    push_beat(clear_beat());
+    wait_input_idle();
+    while (error_age < ERROR_SETTLE) @(posedge clk);
+    @(posedge clk);
+    if (in_error !== 1'b0) fail("in_error still set after the clear between tests");
+
+    // Drop the first test's input and output settings
+    gap_percent = 0;
+    ready_plan.delete();
+    output_held = 1'b0;
+    load_watch = 1'b0;
+    repeat (64) @(posedge out_clk);
+    if (out_valid !== 1'b0 || output_queue.size() > 0)
+      fail($sformatf("output not drained at the end of test %s: out_valid %b, %0d sets due", test_name, out_valid,
+                     output_queue.size()));
+  endtask
+
   initial begin
+    string then_name;
+    bit chained;
+
     build_quarter_wave();
     pse_bank_log::enabled = 1'b0;
     void'($value$plusargs("test=%s", test_name));
+    chained = $value$plusargs("then=%s", then_name);
+    void'($value$plusargs("case=%d", only_case));
     reset_reference();
     #0.1;
-    $display("bench: test %s, clk %.3f ns, out_clk %.3f ns", test_name, period_ns, out_period_ns);
+    $display("bench: test %s%s, clk %.3f ns, out_clk %.3f ns", test_name,
+             chained ? {" then ", then_name} : string'(""), period_ns, out_period_ns);
 
     // Power-on reset of both domains
     repeat (4) @(posedge clk);
@@ -1776,21 +2042,16 @@
     drive_core_reset(1'b1);
     last_progress = cycle;
 
-    case (test_name)
-      "workload": run_workload();
-      "core_reset": run_core_reset();
-      "out_reset": run_out_reset();
-      "reset_handshake": run_reset_handshake();
-      "backpressure": run_backpressure();
-      "few_angles": run_few_angles();
-      "preset_switch": run_preset_switch();
-      "config_errors": run_config_errors();
-      "dropped_beat": run_dropped_beat();
-      "far_starts": run_far_starts();
-      "mixed": run_mixed();
-      "realign": run_realign();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // Run the chained test
+    if (chained) begin
+      close_test();
+      $display("bench: cycle %0d test %s done with %0d failures, test %s starts", cycle, test_name, failures,
+               then_name);
+      test_name = then_name;
+      run_test(test_name);
+    end
 
     // Close the run
     repeat (ERROR_SETTLE + 8) @(posedge clk);
