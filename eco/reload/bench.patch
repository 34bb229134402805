--- a/tb/pse_top_tb.sv
+++ b/tb/pse_top_tb.sv
@@ -29,6 +29,14 @@
   // With the input kept full, the second beat fills the buffer and the third is taken this many
   // cycles after the first.
   localparam int LOAD_HOLD_CYCLES = 270;
+  // During a run the copies start once every partition has drained the previous set, and the
+  // third beat is taken this many cycles after that. The bench sees only the ports, where the
+  // previous set's last beat leaves after the partitions' last words and at most this long
+  // before the third beat.
+  localparam int RELOAD_AFTER_IDLE = 261;
+  // Behind a packet of three entries the set start's first beat is taken into the input buffer a
+  // cycle earlier, so its third beat comes this much later than behind a packet of one.
+  localparam int PACKET_WAIT = 1;
   // An order break's error flag is checked and cleared behind this beat of the next set
   localparam int CLEAR_AFTER = 8;
   // The restarts after idle wait until the output has passed this depth of the open set, and
@@ -170,6 +178,7 @@
   int          pending_angles = 1;
   bit          preset_selected = 1'b0;
   bit          preset_loaded = 1'b0;
+  bit          reload_pending = 1'b0;
   int          active_preset = 0;
   int          active_angles = 1;
   logic [38:0] active_law [16][16];
@@ -220,6 +229,10 @@
   longint       load_first_beat = -1;
   longint       load_first_cycle = -1;
   longint       load_hold = -1;
+  longint       last_out_cycle = -1;
+  longint       load_last_out = -1;
+  bit           log_taken = 1'b0;
+  longint       taken_cycle [longint];
 
   logic [127:0] workload_capture [2 * SET_BEATS];
 
@@ -265,6 +278,7 @@
     angles_pending = 1'b0;
     preset_selected = 1'b0;
     preset_loaded = 1'b0;
+    reload_pending = 1'b0;
     active_angles = 1;
     resync = 1'b0;
     expect_index = 0;
@@ -357,6 +371,7 @@
     if (angles_pending) active_angles = pending_angles;
     select_pending = 1'b0;
     angles_pending = 1'b0;
+    reload_pending = 1'b0;
     for (int c = 0; c < 16; c++) begin
       for (int a = 0; a < 16; a++) active_law[c][a] = preset_memory[active_preset * 256 + c * 16 + a];
       active_aperture[c] = aperture_register[c];
@@ -365,6 +380,13 @@
     loads++;
   endfunction
 
+  // Preset of the last accepted select, pending or active, or -1 before the first
+  function automatic int selected_preset();
+    if (select_pending) return pending_preset;
+    if (preset_selected) return active_preset;
+    return -1;
+  endfunction
+
   function automatic void parse_config(logic [143:0] beat);
     int address;
     int count;
@@ -382,10 +404,14 @@
           end else begin
             preset_memory[target] = entry;
             preset_valid[target >> 8] = 1'b1;
+            if (target >> 8 == selected_preset()) reload_pending = 1'b1;
           end
         end
       end
-      3'd2: for (int c = 0; c < 16; c++) aperture_register[c] = beat[7 * c +: 7];
+      3'd2: begin
+        for (int c = 0; c < 16; c++) aperture_register[c] = beat[7 * c +: 7];
+        reload_pending = 1'b1;
+      end
       3'd3: begin
         angles_pending = 1'b1;
         pending_angles = int'(beat[3:0]) + 1;
@@ -444,9 +470,9 @@
         resync = 1'b1;
         return;
       end
-      if (select_pending || angles_pending) begin
+      if (select_pending || angles_pending || reload_pending) begin
         load_preset();
-        if (load_watch) begin
+        if (load_watch && preset_loaded) begin
           load_first_beat = accepted_beats;
           load_first_cycle = cycle;
           load_watch = 1'b0;
@@ -572,9 +598,13 @@
       end else begin
         in_taken = 1'b1;
         accepted_beats++;
+        if (log_taken) taken_cycle[accepted_beats] = cycle;
         last_progress = cycle;
         last_input = cycle;
-        if (load_first_beat >= 0 && accepted_beats == load_first_beat + 2) load_hold = cycle - load_first_cycle;
+        if (load_first_beat >= 0 && accepted_beats == load_first_beat + 2) begin
+          load_hold = cycle - load_first_cycle;
+          load_last_out = last_out_cycle;
+        end
         parse_beat(in_data);
       end
     end
@@ -727,6 +757,7 @@
     int skip;
     last_progress = cycle;
     received_beats++;
+    if (beat[128]) last_out_cycle = cycle;
 
     // Find the first beat after an output reset
     if (loss_allowed) begin
@@ -1517,7 +1548,7 @@
     push_beat(angles_beat(2));
     push_beat(select_beat(0));
 
-    // Rewrite the active preset and the apertures in mid-set, which must wait for a reload
+    // Rewrite the active preset and the apertures in mid-set, which take effect at the next set start
     for (int s = 0; s < DEPTHS; s++) begin
       for (int a = 0; a < 2; a++) begin
         for (int g = 0; g < 4; g++) push_beat(data_beat(60, s, a, g));
@@ -2095,6 +2126,264 @@
     wait_quiet();
   endtask
 
+  // Reloads armed by writes
+
+  // Watch the next set start that loads, for its hold
+  task automatic watch_load();
+    load_first_beat = -1;
+    load_first_cycle = -1;
+    load_hold = -1;
+    load_last_out = -1;
+    load_watch = 1'b1;
+  endtask
+
+  // Check a watched load's hold
+  // Into idle partitions the hold is exact, longer by the cycles that the set start waited behind a
+  // preset entry. During a run the third beat must come after the previous set's last beat has left, and
+  // at most one load after it.
+  task automatic check_reload(string what, int entry_hold);
+    longint drain;
+    while (load_hold < 0 && (send_queue.size() > 0 || in_valid)) @(posedge clk);
+    if (load_hold < 0) begin
+      fail($sformatf("%s: no set start loaded", what));
+      return;
+    end
+    drain = load_last_out > load_first_cycle ? load_last_out - load_first_cycle : 0;
+    if (drain == 0) begin
+      $display("bench: %s: third beat %0d cycles after the first, into idle partitions (%0d due)", what, load_hold,
+               LOAD_HOLD_CYCLES + entry_hold);
+      if (load_hold != LOAD_HOLD_CYCLES + entry_hold)
+        fail($sformatf("%s: third beat %0d cycles after the first, not %0d", what, load_hold,
+                       LOAD_HOLD_CYCLES + entry_hold));
+    end else begin
+      $display("bench: %s: third beat %0d cycles after the first, the previous set's last beat left after %0d (%0d to %0d due)",
+               what, load_hold, drain, drain, drain + RELOAD_AFTER_IDLE);
+      if (load_hold < drain || load_hold > drain + RELOAD_AFTER_IDLE)
+        fail($sformatf("%s: third beat %0d cycles after the first, outside the drain of %0d cycles plus one load",
+                       what, load_hold, drain));
+    end
+  endtask
+
+  // Start logging the cycle of every beat taken, and give the number of the next one
+  function automatic longint log_from_here();
+    taken_cycle.delete();
+    log_taken = 1'b1;
+    return accepted_beats + 1;
+  endfunction
+
+  function automatic longint taken_at(longint number);
+    if (!taken_cycle.exists(number)) begin
+      fail($sformatf("beat %0d was never taken", number));
+      return -1;
+    end
+    return taken_cycle[number];
+  endfunction
+
+  // Check how many cycles the beats behind a packet lost, with the input kept full
+  // The packet's own extra cycles and any hold of the beat behind it count, and the input buffer
+  // has caught up by the given beat.
+  task automatic check_behind(string what, longint packet, int beats, int lost_min, int lost_max);
+    longint lost;
+    wait_accepted(packet + beats);
+    lost = taken_at(packet + beats) - taken_at(packet) - beats;
+    $display("bench: %s: beat %0d behind the packet taken %0d cycles after it, %0d cycles lost", what, beats,
+             taken_at(packet + beats) - taken_at(packet), lost);
+    if (lost < lost_min || lost > lost_max)
+      fail($sformatf("%s: %0d cycles lost behind the packet, not %0d to %0d", what, lost, lost_min, lost_max));
+  endtask
+
+  // Queue a set of one angle with a packet before the beat at index s, group g
+  task automatic push_set_with(int set_number, int index, int group, logic [143:0] packet);
+    for (int s = 0; s < DEPTHS; s++) begin
+      for (int g = 0; g < 4; g++) begin
+        if (s == index && g == group) push_beat(packet);
+        push_beat(data_beat(set_number, s, 0, g));
+      end
+    end
+  endtask
+
+  // Wait until a numbered set has started
+  task automatic wait_started(int label);
+    while (set_counter <= label) @(posedge clk);
+  endtask
+
+  function automatic logic [143:0] one_entry(int address, logic [38:0] entry);
+    logic [38:0] entries [3];
+    entries[0] = entry;
+    entries[1] = '0;
+    entries[2] = '0;
+    return preset_beat(address, 1, entries);
+  endfunction
+
+  // Take over the preset that the last test left loaded, or load one behind a short set
+  // A chained case starts from the last test's preset where it fits, which saves a set. Run
+  // alone, or where the preset does not fit, the case loads its own, and the cut set behind it
+  // takes that load, so that the case's own set starts find nothing armed.
+  task automatic take_preset(int preset, int kind, int variant, bit one_angle, int set_number);
+    if (preset_loaded && !select_pending && !angles_pending && !reload_pending &&
+        (preset < 0 || active_preset == preset) && (!one_angle || active_angles == 1)) begin
+      $display("bench: cycle %0d case runs on preset %0d with %0d angles, as loaded", cycle, active_preset,
+               active_angles);
+      return;
+    end
+    if (preset < 0) preset = 1;
+    $display("bench: cycle %0d case loads preset %0d with one angle behind a cut set", cycle, preset);
+    configure(preset, kind, variant, 1, 0);
+    push_cut_set(set_number, 1, 16);
+    end_case();
+    wait_quiet();
+  endtask
+
+  task automatic run_reload_midset();
+    logic [38:0] entries [3];
+    int label;
+
+    take_preset(0, LAW_DENSE, 2, 1'b1, 349);
+    label = set_counter;
+
+    // Three entries from address 2047 in front of the set start, the second and third wrapping
+    // into preset 0
+    entries[0] = law_value(LAW_DENSE, 9, 15, 15);
+    entries[1] = law_value(LAW_SPREAD, 0, 0, 0);
+    entries[2] = law_value(LAW_SPREAD, 0, 0, 1);
+    watch_load();
+    push_beat(preset_beat(2047, 3, entries));
+
+    // New apertures in mid-set, for the next set
+    choose_apertures(3);
+    push_set_with(350, 150, 2, aperture_beat(aperture_choice));
+    check_reload("entries from address 2047 into preset 0", 2 + PACKET_WAIT);
+    wait_started(label);
+    watch_load();
+    push_set(351, 1);
+    check_reload("aperture write in mid-set", 0);
+    wait_quiet();
+  endtask
+
+  task automatic run_reload_last_beat();
+    take_preset(1, LAW_DENSE, 7, 1'b1, 360);
+
+    // Aperture write right in front of the set start, into idle partitions
+    write_apertures(5);
+    watch_load();
+    push_cut_set(361, 1, 64);
+    check_reload("aperture write in front of the set start", 0);
+    end_case();
+    wait_quiet();
+
+    // Entry of the selected preset right in front of the set start
+    // The set start waits the two cycles that the entry takes to reach the memory, and then loads.
+    watch_load();
+    push_beat(one_entry(256 + 9 * 16, law_value(LAW_SPREAD, 0, 9, 0)));
+    push_set(362, 1);
+    check_reload("preset entry in front of the set start", 2);
+    wait_quiet();
+
+    // Entry of the selected preset one beat ahead of the set start, which then waits one cycle
+    // Leave the set open, which saves its drain, so the case must end its run.
+    watch_load();
+    push_beat(one_entry(256 + 10 * 16, law_value(LAW_SPREAD, 0, 10, 0)));
+    push_beat(clear_beat());
+    push_part(363, 1, 0, 64);
+    check_reload("preset entry one beat ahead of the set start", 1);
+    wait_input_idle();
+  endtask
+
+  task automatic run_reload_crossing();
+    logic [38:0] entries [3];
+    int label;
+
+    take_preset(2, LAW_DENSE, 1, 1'b1, 370);
+
+    // Three entries from address 511 in front of the set start, the second and third in preset 2
+    entries[0] = law_value(LAW_DENSE, 9, 15, 15);
+    entries[1] = law_value(LAW_SPREAD, 0, 0, 0);
+    entries[2] = law_value(LAW_SPREAD, 0, 0, 1);
+    label = set_counter;
+    watch_load();
+    push_beat(preset_beat(2 * 256 - 1, 3, entries));
+
+    // Three entries from address 510 in mid-set, the third in preset 2, for the next set
+    entries[0] = law_value(LAW_DENSE, 9, 15, 14);
+    entries[1] = law_value(LAW_DENSE, 9, 15, 15);
+    entries[2] = law_value(LAW_FAR, 0, 0, 0);
+    push_set_with(371, 300, 1, preset_beat(2 * 256 - 2, 3, entries));
+    check_reload("entries from address 511 into preset 2", 2 + PACKET_WAIT);
+    wait_started(label);
+    watch_load();
+    push_set(372, 1);
+    check_reload("entries from address 510 into preset 2, in mid-set", 0);
+    wait_quiet();
+  endtask
+
+  task automatic run_reload_other_preset();
+    logic [38:0] entries [3];
+    longint first;
+    int angles;
+    int other;
+
+    take_preset(-1, LAW_DENSE, 4, 1'b0, 339);
+    angles = active_angles;
+    other = (active_preset + 3) % 8;
+
+    // One entry of another preset in front of the set start, which may cost the two cycles of hold
+    first = log_from_here();
+    push_beat(one_entry(other * 256 + 5 * 16, law_value(LAW_FAR, 0, 5, 0)));
+    push_part(340, angles, 0, 32);
+
+    // Three entries of that preset in mid-set, which hold the input for their own two extra cycles alone
+    // Leave the set open, which saves its drain, so the case must end its run.
+    entries[0] = law_value(LAW_SPREAD, 1, 0, 0);
+    entries[1] = law_value(LAW_SPREAD, 1, 0, 1);
+    entries[2] = law_value(LAW_SPREAD, 1, 0, 2);
+    push_beat(preset_beat(other * 256, 3, entries));
+    push_part(340, angles, 32, 16);
+    check_behind("entry of another preset in front of the set start", first, 8, 0, 2);
+    check_behind("entries of another preset in mid-set", first + 33, 8, 2, 2);
+    log_taken = 1'b0;
+    wait_input_idle();
+  endtask
+
+  task automatic run_reload_bad_slope();
+    longint first;
+
+    take_preset(-1, LAW_DENSE, 6, 1'b0, 390);
+
+    // Entry of the selected preset with a slope below 1.0 in front of the set start
+    // Nothing is written, so the set start is neither held nor reloaded.
+    // Leave the set open, which saves its drain, so the case must end its run.
+    first = log_from_here();
+    push_beat(one_entry(active_preset * 256 + 5 * 16, law_entry(12.5, 0.5)));
+    push_part(391, active_angles, 0, 32);
+    check_behind("rejected entry of the selected preset in front of the set start", first, 8, 0, 0);
+    log_taken = 1'b0;
+    wait_input_idle();
+  endtask
+
+  task automatic run_reload_before_select();
+    // Start from reset, when no preset is selected
+    wait_quiet();
+    pulse_core_reset(4);
+
+    // Entries of preset 0, the reset value of the selection, and apertures, then data
+    // Every data beat is dropped with in_error until a select loads.
+    write_laws(0, LAW_DENSE, 8, 1);
+    write_apertures(6);
+    push_beat(one_entry(5 * 16, law_value(LAW_SPREAD, 2, 5, 0)));
+    push_part(392, 1, 0, 8);
+    settle_error();
+    push_beat(clear_beat());
+    settle_error();
+
+    // The first select loads what was written
+    push_beat(angles_beat(1));
+    push_beat(select_beat(0));
+    watch_load();
+    push_set(393, 1);
+    check_reload("first select after the reset", 0);
+    wait_quiet();
+  endtask
+
   // Main
 
   task automatic run_test(string name);
@@ -2114,6 +2403,12 @@
       "order_tail": run_order_tail();
       "random_break": run_random_break();
       "restart": run_restart();
+      "reload_midset": run_reload_midset();
+      "reload_last_beat": run_reload_last_beat();
+      "reload_crossing": run_reload_crossing();
+      "reload_other_preset": run_reload_other_preset();
+      "reload_bad_slope": run_reload_bad_slope();
+      "reload_before_select": run_reload_before_select();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2147,18 +2442,30 @@
   endtask
 
   initial begin
-    string then_name;
+    string then_list;
+    string then_names [$];
     bit chained;
 
     build_quarter_wave();
     pse_bank_log::enabled = 1'b0;
     void'($value$plusargs("test=%s", test_name));
-    chained = $value$plusargs("then=%s", then_name);
+    chained = $value$plusargs("then=%s", then_list);
+    // Split a list of chained tests at its commas
+    if (chained) begin
+      int from;
+      from = 0;
+      for (int i = 0; i <= then_list.len(); i++) begin
+        if (i == then_list.len() || then_list[i] == ",") begin
+          if (i > from) then_names.push_back(then_list.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+    end
     void'($value$plusargs("case=%d", only_case));
     reset_reference();
     #0.1;
     $display("bench: test %s%s, clk %.3f ns, out_clk %.3f ns", test_name,
-             chained ? {" then ", then_name} : string'(""), period_ns, out_period_ns);
+             chained ? {" then ", then_list} : string'(""), period_ns, out_period_ns);
 
     // Power-on reset of both domains
     repeat (4) @(posedge clk);
@@ -2172,12 +2479,12 @@
 
     run_test(test_name);
 
-    // Run the chained test
-    if (chained) begin
+    // Run the chained tests in turn
+    foreach (then_names[n]) begin
       close_test();
       $display("bench: cycle %0d test %s done with %0d failures, test %s starts", cycle, test_name, failures,
-               then_name);
-      test_name = then_name;
+               then_names[n]);
+      test_name = then_names[n];
       run_test(test_name);
     end
 
