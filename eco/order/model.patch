--- a/model/pse_model.py
+++ b/model/pse_model.py
@@ -196,6 +196,11 @@
         self.closed_sets = []
         self.output = []
 
+        # Sets that each partition has closed, and the partitions that each marker went to
+        self.partition_done = [False] * GROUPS
+        self.partition_sets = [0] * GROUPS
+        self.markers = []
+
     # Parser
     def beat(self, value):
         if value >> 143:
@@ -246,6 +251,14 @@
         angle = field(value, 140, 137)
         index = field(value, 136, 128)
 
+        # Close a broken set
+        # A set start that breaks a set is kept and starts the next set.
+        if self.in_set and (index, angle, group) != self.expected:
+            self.error = True
+            self.close_set()
+            if (index, angle, group) != (0, 0, 0):
+                return
+
         # Start a set
         if not self.in_set:
             if (index, angle, group) != (0, 0, 0):
@@ -258,14 +271,13 @@
                 return
             self.in_set = True
 
-        # Check order
-        elif (index, angle, group) != self.expected:
-            self.error = True
-            self.close_set()
-            return
-
         self.accumulate(group, angle, index, value)
 
+        # Close the set in the partition on its own last beat
+        if index == INDICES - 1 and angle == self.angle_count - 1:
+            self.partition_done[group] = True
+            self.partition_sets[group] += 1
+
         # Advance the expected beat
         group += 1
         if group == GROUPS:
@@ -307,6 +319,14 @@
             self.words[channel][depth] = add_word(self.words[channel][depth], rotated_i, rotated_q)
 
     def close_set(self):
+        # Send the marker only to partitions that have not closed the set
+        marked = [p for p in range(GROUPS) if not self.partition_done[p]]
+        if marked:
+            self.markers.append(marked)
+        for p in marked:
+            self.partition_sets[p] += 1
+        self.partition_done = [False] * GROUPS
+
         words = self.words
         for depth in range(DEPTHS):
             for k in range(BEATS_PER_DEPTH):
@@ -450,7 +470,7 @@
     setup += [set_angles_beat(1), select_preset_beat(0)]
     sample = [(1000, 0)] * LOCAL_CHANNELS
     first = [data_beat(g, 0, s, sample) for s in range(10) for g in range(GROUPS)]
-    broken = [data_beat(0, 0, 10, sample), data_beat(0, 0, 0, sample)]
+    broken = [data_beat(0, 0, 10, sample), data_beat(0, 0, 5, sample)]
     second = [data_beat(g, 0, s, sample) for s in range(INDICES) for g in range(GROUPS)]
     model = PseModel()
     model.run(setup + first + broken + second)
@@ -483,6 +503,42 @@
     results.append(check("sets after it whole",
                          model.closed_sets[2] == model.closed_sets[3] == model.closed_sets[0], True))
 
+    # Break a set on the last beat of group 1, 2 and 3
+    # Group 1 by a missing beat, group 2 by a repeated one, group 3 by the next set's first beat.
+    whole = PseModel()
+    whole.run(setup + second)
+    tail = {1: second[:2045] + second[2046:],
+            2: second[:2046] + second[2045:2046] + second[2046:],
+            3: second[:2047]}
+    for group, beats in tail.items():
+        print(f"order error on the last beat of group {group}")
+        model = PseModel()
+        model.run(setup + beats + second)
+        results.append(check("markers", model.markers, [list(range(group, GROUPS))]))
+        results.append(check("sets closed in each partition", model.partition_sets, [2] * GROUPS))
+        results.append(check("out_last of the broken and the next set",
+                             flagged(model.output, 2), [4095, 8191]))
+        cut = model.closed_sets[0]
+        results.append(check("broken set at depth 511, partitions 0 to 3",
+                             tuple(cut[4 * p][511] for p in range(GROUPS)),
+                             tuple([one] * group + [0] * (GROUPS - group))))
+        results.append(check("next set whole", model.closed_sets[1] == whole.closed_sets[0], True))
+        results.append(check("in_error", model.error, True))
+
+    # Start a set in mid-set
+    print("set start in mid-set")
+    model = PseModel()
+    model.run(setup + first + second)
+    results.append(check("sets", len(model.closed_sets), 2))
+    results.append(check("markers", model.markers, [[0, 1, 2, 3]]))
+    results.append(check("sets closed in each partition", model.partition_sets, [2] * GROUPS))
+    results.append(check("out_first of the broken and the next set",
+                         flagged(model.output, 1), [0, 4096]))
+    results.append(check("broken set at indices 9 and 10",
+                         (model.closed_sets[0][15][9], model.closed_sets[0][0][10]), (one, 0)))
+    results.append(check("next set whole", model.closed_sets[1] == whole.closed_sets[0], True))
+    results.append(check("in_error", model.error, True))
+
     failed = results.count(False)
     print(f"self-test: {len(results) - failed} passed, {failed} failed")
     return failed == 0
