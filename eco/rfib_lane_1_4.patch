diff --git a/rtl/lane/normalizer.sv b/rtl/lane/normalizer.sv
index 9491aeb..759149e 100644
--- a/rtl/lane/normalizer.sv
+++ b/rtl/lane/normalizer.sv
@@ -13,6 +13,8 @@ module normalizer (
   input  logic [3:0]         exponent,
   input  logic [10:0]        clip_level,
   input  logic               zero_mode,
+  input  logic               other_over,
+  output logic               over,
   output logic signed [11:0] level,
   output logic               flag
 );
@@ -173,16 +175,19 @@ module normalizer (
     zero_3 <= zero_2;
   end
 
-  // Shift, clip or zero
+  // Shift, clip or zero. In zero mode the beat is blanked in both
+  // polarizations when either sample lies beyond K, while each flag still
+  // marks its own sample.
   logic signed [32:0] z;
-  logic               over;
+  logic               blank;
 
   assign z = (product >>> 10) >>> exponent_3;
   assign over = (34'(product) >= limit_high) | (34'(product) < limit_low);
+  assign blank = over | (zero_3 & other_over);
 
   always_ff @(posedge clk) begin
     flag <= over;
-    if (!over) begin
+    if (!blank) begin
       level <= z[11:0];
     end else if (zero_3) begin
       level <= '0;
diff --git a/rtl/lane/rfib_lane.sv b/rtl/lane/rfib_lane.sv
index d529132..efdaa57 100644
--- a/rtl/lane/rfib_lane.sv
+++ b/rtl/lane/rfib_lane.sv
@@ -153,6 +153,8 @@ module rfib_lane #(
   // Normalized samples, straight from the output registers
   logic signed [11:0] level_x;
   logic signed [11:0] level_y;
+  logic               over_x;
+  logic               over_y;
 
   normalizer u_normalizer_x (
     .clk        (clk),
@@ -162,6 +164,8 @@ module rfib_lane #(
     .exponent   (state_x[55:52]),
     .clip_level (clip_3),
     .zero_mode  (zero_3),
+    .other_over (over_y),
+    .over       (over_x),
     .level      (level_x),
     .flag       (out_x_flag)
   );
@@ -174,6 +178,8 @@ module rfib_lane #(
     .exponent   (state_y[55:52]),
     .clip_level (clip_3),
     .zero_mode  (zero_3),
+    .other_over (over_x),
+    .over       (over_y),
     .level      (level_y),
     .flag       (out_y_flag)
   );
