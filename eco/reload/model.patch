--- a/model/pse_model.py
+++ b/model/pse_model.py
@@ -27,6 +27,14 @@
 OP_SELECT_PRESET = 4
 OP_CLEAR_ERROR = 5
 
+# Set start timing, with in_valid held high: cycles from the first beat taken to the third
+LOAD_IDLE_CYCLES = 270
+RELOAD_AFTER_IDLE = 261
+
+# An accepted entry reaches the preset memory this many cycles after the parser takes it, and a
+# set start waits for it
+ENTRY_WRITE_CYCLES = 2
+
 MASK16 = (1 << 16) - 1
 MASK32 = (1 << 32) - 1
 
@@ -96,6 +104,16 @@
     return (high << 32) | low
 
 
+def load_wait(hold=0, drain=0):
+    """Cycles from a loading set start's first beat to its third, with in_valid held high.
+
+    Into idle partitions the load takes LOAD_IDLE_CYCLES, plus the cycles that the set start was
+    held behind preset entries. During a run, drain counts the cycles from the first beat until
+    the hub has seen every partition idle, and the copies follow.
+    """
+    return max(LOAD_IDLE_CYCLES + hold, drain + RELOAD_AFTER_IDLE)
+
+
 # Input beats
 def config_beat(opcode, payload=0):
     return (1 << 143) | (opcode << 140) | payload
@@ -167,8 +185,11 @@
 class PseModel:
     """Beat-level model of pse_top.
 
-    Timing is not modelled. A set leaves as 4096 output beats when it closes,
-    each as (data, out_first, out_last).
+    Timing is not modelled beyond what set_starts records: for each set start,
+    whether it loads a preset and how many cycles it is held behind preset
+    entries, with the input kept full (load_wait gives the load's cycles). A set
+    leaves as 4096 output beats when it closes, each as (data, out_first,
+    out_last).
     Beats lost to a reset in mid-traffic depend on timing, so reset() only
     gives the state after reset with nothing in flight.
     """
@@ -187,6 +208,7 @@
         self.selected = None
         self.pending_select = None
         self.pending_angles = None
+        self.reload = False
         self.loaded = False
         self.laws = [[0] * ANGLES for _ in range(CHANNELS)]
 
@@ -196,6 +218,14 @@
         self.closed_sets = []
         self.output = []
 
+        # Set starts as (loads, hold), and the parser's cycle with the input kept full
+        # An entry of the selected preset arms its reload from armed_from on, and a set start
+        # waits until written_by has passed.
+        self.set_starts = []
+        self.cycle = 0
+        self.armed_from = None
+        self.written_by = -1
+
         # Sets that each partition has closed, and the partitions that each marker went to
         self.partition_done = [False] * GROUPS
         self.partition_sets = [0] * GROUPS
@@ -207,6 +237,16 @@
             self.config(value)
         else:
             self.data(value)
+        self.cycle += 1
+
+    def selection(self):
+        """Preset of the last accepted select, pending or active"""
+        return self.pending_select if self.pending_select is not None else self.selected
+
+    def load_due(self, cycle=None):
+        entry = self.armed_from is not None and (cycle is None or self.armed_from <= cycle)
+        due = self.pending_select is not None or self.pending_angles is not None or self.reload or entry
+        return due and self.selection() is not None
 
     def run(self, beats):
         for value in beats:
@@ -216,9 +256,11 @@
     def config(self, value):
         opcode = field(value, 142, 140)
 
+        # Take one entry a cycle
         if opcode == OP_WRITE_PRESET:
             address = field(value, 138, 128)
-            for k in range(field(value, 121, 120)):
+            count = field(value, 121, 120)
+            for k in range(count):
                 entry = field(value, ENTRY_BITS * k + 38, ENTRY_BITS * k)
                 if entry & ((1 << SLOPE_BITS) - 1) < SLOPE_ONE:
                     self.error = True
@@ -226,14 +268,23 @@
                 target = (address + k) % PRESET_WORDS
                 self.presets[target] = entry
                 self.preset_valid[target >> 8] = True
+                taken = self.cycle + k
+                self.written_by = taken + ENTRY_WRITE_CYCLES
+                # Arm a reload with an entry of the selected preset, once it is in the memory
+                if target >> 8 == self.selection() and self.armed_from is None:
+                    self.armed_from = taken + ENTRY_WRITE_CYCLES + 1
+            self.cycle += max(count, 1) - 1
 
         elif opcode == OP_WRITE_APERTURE:
             self.apertures = [field(value, 7 * c + 6, 7 * c) for c in range(CHANNELS)]
+            self.reload = True
 
         elif opcode == OP_SET_ANGLES:
             self.pending_angles = field(value, 3, 0) + 1
 
         elif opcode == OP_SELECT_PRESET:
+            # Wait out an entry still on its way to the memory
+            self.cycle = max(self.cycle, self.written_by)
             preset = field(value, 2, 0)
             if self.preset_valid[preset]:
                 self.pending_select = preset
@@ -264,11 +315,18 @@
             if (index, angle, group) != (0, 0, 0):
                 self.error = True
                 return
-            if self.pending_select is not None or self.pending_angles is not None:
+            # A load that is already due starts at once and copies the entries on their way too
+            hold = 0
+            if self.loaded and not self.load_due(self.cycle):
+                hold = max(0, self.written_by + 1 - self.cycle)
+            loads = self.load_due()
+            if loads:
                 self.load()
             if not self.loaded:
                 self.error = True
                 return
+            self.set_starts.append((loads, hold))
+            self.cycle += hold + (LOAD_IDLE_CYCLES if loads else 0)
             self.in_set = True
 
         self.accumulate(group, angle, index, value)
@@ -300,6 +358,8 @@
             self.angle_count = self.pending_angles
         self.pending_select = None
         self.pending_angles = None
+        self.reload = False
+        self.armed_from = None
         for channel in range(CHANNELS):
             for angle in range(ANGLES):
                 entry = self.presets[(preset << 8) | (channel << 4) | angle]
@@ -566,6 +626,78 @@
     results.append(check("next set whole", model.closed_sets[1] == whole.closed_sets[0], True))
     results.append(check("in_error", model.error, True))
 
+    # Reloads armed by writes
+    print("reloads armed by writes")
+    other = encode_entry(3 << 11, SLOPE_ONE)
+    rejected = encode_entry(3 << 11, SLOPE_ONE - 1)
+    short = [data_beat(g, 0, s, sample) for s in range(2) for g in range(GROUPS)]
+
+    def run_after_setup(*middle):
+        model = PseModel()
+        model.run(setup + second)
+        for beats in middle:
+            model.run(beats)
+        return model
+
+    model = run_after_setup(first + [write_aperture_beat([5] * CHANNELS)] + second[40:], short)
+    results.append(check("aperture write in mid-set: loads at the next set start", model.set_starts,
+                         [(True, 0), (False, 0), (True, 0)]))
+    results.append(check("old aperture in the set", model.closed_sets[1][7][0], one))
+    results.append(check("new aperture from the next set", model.laws[7][0] >> ENTRY_BITS, 5))
+    model = run_after_setup([write_preset_beat(7 << 4, [other])], short)
+    results.append(check("entry of the selected preset in front: loads, held two cycles",
+                         model.set_starts[-1], (True, 2)))
+    results.append(check("rewritten entry from the next set", model.laws[7][0], other))
+    model = run_after_setup([write_preset_beat(3 << 8, [other])], short)
+    results.append(check("entry of another preset in front: held two cycles only", model.set_starts[-1], (False, 2)))
+    model = run_after_setup([write_preset_beat(7 << 4, [rejected])], short)
+    results.append(check("rejected entry of the selected preset: neither",
+                         (model.set_starts[-1], model.laws[7][0], model.error), ((False, 0), unit, True)))
+    model = run_after_setup([write_preset_beat(0, [other] * 3)], short)
+    results.append(check("three entries of the selected preset in front: loads at once",
+                         model.set_starts[-1], (True, 0)))
+    model = run_after_setup([write_preset_beat(2047, [other] * 3)], short)
+    results.append(check("three entries from 2047, the last two of the selected preset: loads, held two cycles",
+                         model.set_starts[-1], (True, 2)))
+    model = run_after_setup([write_preset_beat((7 << 4) - 1, [other, rejected])], short)
+    results.append(check("entry of the selected preset, then a rejected one: loads, held one cycle",
+                         model.set_starts[-1], (True, 1)))
+    model = run_after_setup([select_preset_beat(0), write_preset_beat(7 << 4, [other])], short)
+    results.append(check("entry behind a select: one load, at once", model.set_starts[-1], (True, 0)))
+    model = run_after_setup([write_preset_beat(7 << 4, [other]), clear_error_beat()], short)
+    results.append(check("entry of the selected preset, then a clear: loads, held one cycle",
+                         model.set_starts[-1], (True, 1)))
+    model = run_after_setup([write_preset_beat(3 << 8, [other]), clear_error_beat()], short)
+    results.append(check("entry of another preset, then a clear: held one cycle only", model.set_starts[-1],
+                         (False, 1)))
+    model = run_after_setup([write_preset_beat(3 << 8, [other]), clear_error_beat(), clear_error_beat()], short)
+    results.append(check("entry of another preset, then two clears: neither", model.set_starts[-1], (False, 0)))
+
+    # Crossings into the selected preset, the wrap included
+    for preset, address, reloads in ((2, 511, True), (2, 510, True), (2, 509, False), (0, 2047, True),
+                                     (0, 2046, True)):
+        model = PseModel()
+        model.run([write_preset_beat(preset << 8, [unit]), set_angles_beat(1), select_preset_beat(preset)] + short)
+        model.run([write_preset_beat(address, [other] * 3), clear_error_beat()] + second)
+        results.append(check(f"three entries from {address} with preset {preset} selected",
+                             (model.set_starts[-1][0], model.laws[0][0] == other), (reloads, reloads)))
+
+    # Writes before the first select change nothing
+    model = PseModel()
+    model.run([write_preset_beat(0, [other] * 3), write_aperture_beat([2] * CHANNELS)] + short)
+    results.append(check("data before the first select", (model.error, model.set_starts, model.output),
+                         (True, [], [])))
+    model.run([clear_error_beat(), set_angles_beat(1), select_preset_beat(0)] + short)
+    results.append(check("first select loads what was written",
+                         (model.set_starts, model.laws[0][0] >> ENTRY_BITS, model.laws[0][0] & ((1 << ENTRY_BITS) - 1)),
+                         ([(True, 0)], 2, other)))
+
+    # Waits of a loading set start
+    results.append(check("load into idle partitions", load_wait(), 270))
+    results.append(check("load held two cycles behind an entry", load_wait(hold=2), 272))
+    results.append(check("load held one cycle behind an entry", load_wait(hold=1), 271))
+    results.append(check("load after a drain of 6163 cycles", load_wait(drain=6163), 6424))
+
     failed = results.count(False)
     print(f"self-test: {len(results) - failed} passed, {failed} failed")
     return failed == 0
