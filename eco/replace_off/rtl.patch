diff --git rtl/sk_config.sv rtl/sk_config.sv
index daa821a..6ae0fae 100644
--- rtl/sk_config.sv
+++ rtl/sk_config.sv
@@ -1,7 +1,8 @@
 // Configuration registers, readback and status counters.
 // Header packets of a running stream write shadow settings and read registers. The shadow
 // set is staged at the end of frame 2 of every span and put in force at the end of frame 3,
-// together with the span's output shift, which is kept for two spans by span parity.
+// together with the span's output shift and replacement-off bit, which are kept for two
+// spans by span parity.
 module sk_config #(
   parameter int NUM_SCALES = 5
 ) (
@@ -25,6 +26,8 @@ module sk_config #(
   output logic [1:0]        shift,
   output logic [1:0]        shift_even,
   output logic [1:0]        shift_odd,
+  output logic              replace_even,
+  output logic              replace_odd,
   output logic [4:0][11:0]  threshold_low,
   output logic [4:0][11:0]  threshold_high,
 
@@ -109,10 +112,12 @@ module sk_config #(
   logic              force_clk;
   logic [4:0]        shadow_enable;
   logic [1:0]        shadow_shift;
+  logic              shadow_replace_off;
   logic [4:0][11:0]  shadow_low;
   logic [4:0][11:0]  shadow_high;
   logic [4:0]        staged_enable;
   logic [1:0]        staged_shift;
+  logic              staged_replace_off;
   logic [4:0][11:0]  staged_low;
   logic [4:0][11:0]  staged_high;
 
@@ -144,12 +149,14 @@ module sk_config #(
     if (!rst_n) begin
       shadow_enable <= BUILT;
       shadow_shift <= '0;
+      shadow_replace_off <= 1'b0;
       shadow_low <= {5{RESET_LOW}};
       shadow_high <= {5{RESET_HIGH}};
     end else begin
       if (address == ADDRESS_CONTROL) begin
         shadow_enable <= header[4:0] & BUILT;
         shadow_shift <= (header[9:8] == 2'd3) ? 2'd2 : header[9:8];
+        shadow_replace_off <= header[10];
       end
       if (threshold_built && !address[0]) begin
         shadow_low[threshold_scale] <= header[11:0];
@@ -164,11 +171,13 @@ module sk_config #(
     if (!rst_n) begin
       staged_enable <= BUILT;
       staged_shift <= '0;
+      staged_replace_off <= 1'b0;
       staged_low <= {5{RESET_LOW}};
       staged_high <= {5{RESET_HIGH}};
     end else begin
       staged_enable <= shadow_enable;
       staged_shift <= shadow_shift;
+      staged_replace_off <= shadow_replace_off;
       staged_low <= shadow_low;
       staged_high <= shadow_high;
     end
@@ -180,6 +189,8 @@ module sk_config #(
       shift <= '0;
       shift_even <= '0;
       shift_odd <= '0;
+      replace_even <= 1'b0;
+      replace_odd <= 1'b0;
       threshold_low <= {5{RESET_LOW}};
       threshold_high <= {5{RESET_HIGH}};
     end else begin
@@ -189,8 +200,10 @@ module sk_config #(
       threshold_high <= staged_high;
       if (force_parity) begin
         shift_odd <= staged_shift;
+        replace_odd <= staged_replace_off;
       end else begin
         shift_even <= staged_shift;
+        replace_even <= staged_replace_off;
       end
     end
   end
@@ -203,7 +216,7 @@ module sk_config #(
     if (address == ADDRESS_ID) begin
       read_value = IDENTITY;
     end else if (address == ADDRESS_CONTROL) begin
-      read_value = {6'd0, shadow_shift, 3'd0, shadow_enable};
+      read_value = {5'd0, shadow_replace_off, shadow_shift, 3'd0, shadow_enable};
     end else if (address == ADDRESS_FRAMING_ERRORS) begin
       read_value = framing_errors;
     end else if (address == ADDRESS_DROPPED_READS) begin
diff --git rtl/sk_egress.sv rtl/sk_egress.sv
index 910c212..da39ca4 100644
--- rtl/sk_egress.sv
+++ rtl/sk_egress.sv
@@ -23,6 +23,8 @@ module sk_egress #(
   // output shift of the last two spans
   input  logic [1:0]       shift_even,
   input  logic [1:0]       shift_odd,
+  input  logic             replace_even,
+  input  logic             replace_odd,
 
   // status
   input  logic [4:0][15:0] flag_count,
@@ -41,6 +43,7 @@ module sk_egress #(
   output logic [3:0]       read_position,
   output logic [2:0]       flag_bit,
   output logic [1:0]       integral_shift,
+  output logic             integral_replace_off,
   input  logic             mask_flag,
   input  logic [15:0]      mask_value,
 
@@ -130,6 +133,7 @@ module sk_egress #(
       read_position <= '0;
       flag_bit <= '0;
       integral_shift <= '0;
+      integral_replace_off <= 1'b0;
       number <= '0;
     end else if (output_start) begin
       integrals <= output_integrals;
@@ -137,9 +141,11 @@ module sk_egress #(
       flag_bit <= {!span_parity, frame[5:4]};
       if (output_integrals) begin
         integral_shift <= span_parity ? shift_even : shift_odd;
+        integral_replace_off <= span_parity ? replace_even : replace_odd;
         number <= (spans == 2'd1 && frame == 6'd3) ? 32'd0 : number + 32'd1;
       end else begin
         integral_shift <= '0;
+        integral_replace_off <= 1'b0;
       end
     end
   end
@@ -218,7 +224,7 @@ module sk_egress #(
   end
 
   assign timestamp = integrals ? timestamp_history[HISTORY-1] : 64'd0;
-  assign final_word = {9'd0, 3'(NUM_SCALES), running_sample, integral_shift, integrals};
+  assign final_word = {8'd0, integral_replace_off, 3'(NUM_SCALES), running_sample, integral_shift, integrals};
 
   always_ff @(posedge output_clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git rtl/sk_flagger.sv rtl/sk_flagger.sv
index e226590..ec71532 100644
--- rtl/sk_flagger.sv
+++ rtl/sk_flagger.sv
@@ -119,6 +119,8 @@ module sk_flagger #(
   logic [1:0]        shift;
   logic [1:0]        shift_even;
   logic [1:0]        shift_odd;
+  logic              replace_even;
+  logic              replace_odd;
   logic [4:0][11:0]  threshold_low;
   logic [4:0][11:0]  threshold_high;
   logic [15:0]       framing_errors;
@@ -144,6 +146,8 @@ module sk_flagger #(
     .shift          (shift),
     .shift_even     (shift_even),
     .shift_odd      (shift_odd),
+    .replace_even   (replace_even),
+    .replace_odd    (replace_odd),
     .threshold_low  (threshold_low),
     .threshold_high (threshold_high),
     .framing_errors (framing_errors),
@@ -227,6 +231,7 @@ module sk_flagger #(
   logic [3:0]       read_position;
   logic [2:0]       flag_bit;
   logic [1:0]       integral_shift;
+  logic             integral_replace_off;
   logic             mask_flag;
   logic [15:0]      mask_value;
   logic [15:0]      delay_value;
@@ -269,7 +274,8 @@ module sk_flagger #(
     .read_enable    (read_enable),
     .read_channel   (read_channel),
     .flag_bit       (flag_bit),
-    .integral_shift (integral_shift),
+    .integral_shift       (integral_shift),
+    .integral_replace_off (integral_replace_off),
     .integral_value (delay_value),
     .out_flag       (mask_flag),
     .out_value      (mask_value),
@@ -292,6 +298,8 @@ module sk_flagger #(
     .output_integrals (output_integrals),
     .shift_even       (shift_even),
     .shift_odd        (shift_odd),
+    .replace_even     (replace_even),
+    .replace_odd      (replace_odd),
     .flag_count       (flag_count),
     .framing_errors   (framing_errors),
     .dropped_reads    (dropped_reads),
@@ -306,6 +314,7 @@ module sk_flagger #(
     .read_position    (read_position),
     .flag_bit         (flag_bit),
     .integral_shift   (integral_shift),
+    .integral_replace_off (integral_replace_off),
     .mask_flag        (mask_flag),
     .mask_value       (mask_value),
     .east_valid       (east_valid),
diff --git rtl/sk_mask.sv rtl/sk_mask.sv
index 161f796..53b480f 100644
--- rtl/sk_mask.sv
+++ rtl/sk_mask.sv
@@ -2,7 +2,8 @@
 // Evaluator results land in small flag buffers indexed by channel, and a write cursor that
 // trails the frame by MASK_WRITE_SLOT slots merges the flags of each channel into its one
 // port B write. Output frames read flags and last clean means on port A, replace flagged
-// integrals, and write the new last clean means back at the same slot offset.
+// integrals unless replacement is off for them, and write the new last clean means back at
+// the same slot offset.
 module sk_mask
   import sk_pkg::*;
 #(
@@ -34,6 +35,7 @@ module sk_mask
   input  logic [8:0]       read_channel,
   input  logic [2:0]       flag_bit,
   input  logic [1:0]       integral_shift,
+  input  logic             integral_replace_off,
   input  logic [15:0]      integral_value,
   output logic             out_flag,
   output logic [15:0]      out_value,
@@ -274,7 +276,7 @@ module sk_mask
     end else begin
       out_valid <= read_valid_6;
       out_flag <= read_valid_6 && flag_6;
-      out_value <= flag_6 ? rescaled : integral_value;
+      out_value <= (flag_6 && !integral_replace_off) ? rescaled : integral_value;
     end
   end
 
