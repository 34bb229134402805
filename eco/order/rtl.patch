--- a/rtl/pse_parser.sv
+++ b/rtl/pse_parser.sv
@@ -54,6 +54,9 @@
   logic       last_group;
   logic       last_angle;
   logic       last_index;
+  logic       first_beat;
+  logic [3:0] closed_early;
+  logic [3:0] marker_ready;
 
   // Configuration state
   logic [3:0] active_last_angle;
@@ -89,6 +92,14 @@
   assign last_group = expect_group == 2'd3;
   assign last_angle = expect_angle == active_last_angle;
   assign last_index = expect_index == 9'd511;
+  assign first_beat = (group == 2'd0) & (angle == 4'd0) & (index == 9'd0);
+
+  // Partitions whose last beat of the set has passed
+  // Where the order breaks on the last beats of a set, the partitions of the groups before the
+  // due one have closed the set on their own. The marker leaves them out, so that every
+  // partition closes the broken set exactly once, and their readiness is not waited for.
+  assign closed_early = (last_index & last_angle) ? (4'd1 << expect_group) - 4'd1 : 4'd0;
+  assign marker_ready = send_ready | closed_early;
 
   // Pick the preset entry of this step
   always_comb begin
@@ -156,9 +167,10 @@
           send_data = send_ready[group];
           head_take = send_ready[group];
         end else begin
-          send_marker = &send_ready;
-          head_take = &send_ready;
-          raise_error = &send_ready;
+          // Keep a first beat at the head, where it starts the next set
+          send_marker = &marker_ready;
+          head_take = &marker_ready & !first_beat;
+          raise_error = &marker_ready;
         end
       end else if (!in_order) begin
         head_take = 1'b1;
@@ -179,7 +191,7 @@
   always_comb begin
     send_valid = 4'd0;
     if (send_marker) begin
-      send_valid = 4'hf;
+      send_valid = ~closed_early;
     end else if (send_data) begin
       send_valid[group] = 1'b1;
     end
