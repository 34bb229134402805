Release 2.1: a new aperture, or an entry written into the selected preset, arms a reload of
that preset at the next set start.

An accepted preset entry is compared with the selected preset in the cycle in which it is
written into the preset memory, two cycles after the parser takes it, and arms the reload
there. A set start is held while an accepted entry of any preset is on its way to the memory
(those two cycles), so that the set start right after the packet already reloads. An entry
arms nothing while a reload is armed or running, because that load copies it.

--- a/rtl/pse_parser.sv
+++ b/rtl/pse_parser.sv
@@ -24,6 +24,8 @@ module pse_parser
   input  logic [7:0]   preset_valid,
   input  logic         presets_busy,
   input  logic         preset_write_pending,
+  input  logic         preset_write_in_flight,
+  input  logic         preset_write_hit,
   output logic         preset_write,
   output logic [10:0]  preset_base,
   output logic [1:0]   preset_step,
@@ -69,6 +71,7 @@ module pse_parser
   logic [1:0] write_step;
   logic       last_step;
   logic       entry_ok;
+  logic       reload_armed;
 
   // Decisions
   logic send_data;
@@ -180,7 +183,7 @@ module pse_parser
       end else if (!loaded) begin
         head_take = 1'b1;
         raise_error = 1'b1;
-      end else if (!broken || credits_home) begin
+      end else if ((!broken || credits_home) && !preset_write_in_flight) begin
         send_data = send_ready[group];
         head_take = send_ready[group];
       end
@@ -257,6 +260,11 @@ module pse_parser
     end
   end
 
+  // Arm a reload of the selected preset
+  // An entry arms only while no reload is armed or running. A load that has started copies
+  // the entry, since the copy begins at least eight cycles later.
+  assign reload_armed = aperture_write | (preset_write_hit & !pending & !presets_busy);
+
   // Hold configuration until the next set start
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -274,7 +282,7 @@ module pse_parser
         next_preset <= select_field;
         selected <= 1'b1;
       end
-      if (set_angles || select_preset) begin
+      if (set_angles || select_preset || reload_armed) begin
         pending <= 1'b1;
       end else if (load_start) begin
         pending <= 1'b0;
--- a/rtl/pse_presets.sv
+++ b/rtl/pse_presets.sv
@@ -18,6 +18,8 @@ module pse_presets
   input  logic [2:0]   load_preset,
   output logic         busy,
   output logic         write_pending,
+  output logic         write_in_flight,
+  output logic         write_hit,
 
   // Hub state
   input  logic         hub_empty,
@@ -153,6 +155,12 @@ module pse_presets
     memory_write_data <= write_entry;
   end
 
+  // Follow an entry into the memory
+  // A set start waits while an entry is on its way, so that an entry of the selected
+  // preset has armed the reload first.
+  assign write_in_flight = write_request | memory_write;
+  assign write_hit = memory_write & (memory_address[10:8] == load_preset);
+
   pse_sram_2048x39 u_presets (
     .clk        (clk),
     .enable     (memory_enable),
--- a/rtl/pse_top.sv
+++ b/rtl/pse_top.sv
@@ -55,6 +55,8 @@ module pse_top
   logic [7:0]   preset_valid;
   logic         presets_busy;
   logic         preset_write_pending;
+  logic         preset_write_in_flight;
+  logic         preset_write_hit;
   logic         preset_write;
   logic [10:0]  preset_base;
   logic [1:0]   preset_step;
@@ -196,6 +198,8 @@ module pse_top
     .preset_valid         (preset_valid),
     .presets_busy         (presets_busy),
     .preset_write_pending (preset_write_pending),
+    .preset_write_in_flight (preset_write_in_flight),
+    .preset_write_hit     (preset_write_hit),
     .preset_write         (preset_write),
     .preset_base          (preset_base),
     .preset_step          (preset_step),
@@ -222,6 +226,8 @@ module pse_top
     .load_preset     (load_preset),
     .busy            (presets_busy),
     .write_pending   (preset_write_pending),
+    .write_in_flight (preset_write_in_flight),
+    .write_hit       (preset_write_hit),
     .hub_empty       (hub_empty),
     .partitions_idle (partitions_idle),
     .law_valid       (law_valid),
