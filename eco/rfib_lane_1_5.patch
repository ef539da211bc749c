diff --git a/rtl/lane/hist_bank.sv b/rtl/lane/hist_bank.sv
index 6bff3fc..ac3ecad 100644
--- a/rtl/lane/hist_bank.sv
+++ b/rtl/lane/hist_bank.sv
@@ -165,17 +165,28 @@ module hist_bank (
     .rdata (macro_rdata)
   );
 
+  // Checks start once the reset has been seen on two edges. Every flop
+  // powers up random, and the synchronized reset can read high on the first
+  // two edges, before it has acted.
+  logic [1:0] reset_seen = '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= {reset_seen[0], 1'b1};
+    end
+  end
+
   // A second increment before the held one is served would need the read
   // slot twice in one frame, so the four-cycle spacing per bank is checked.
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && reset_seen[1]) begin
       one_increment_held: assert (!(inc_valid && hold_valid));
     end
   end
 
   // Increment and maintenance on one word in one frame
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && reset_seen[1]) begin
       maint_read_apart: assert (!(slot_maint_read && maint_read && active_valid && maint_addr == active_addr));
       maint_write_apart: assert (!(slot_maint_write && maint_write && active_valid && maint_addr == active_addr));
     end
@@ -184,7 +195,7 @@ module hist_bank (
   // A maintenance read keeps the read register, so a write to the same bank
   // in that frame would store the word just read
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && reset_seen[1]) begin
       maint_read_write_apart: assert (!(slot_maint_write && maint_write && maint_return));
     end
   end
diff --git a/rtl/lane/hist_search.sv b/rtl/lane/hist_search.sv
index ae7ebd8..7c36a23 100644
--- a/rtl/lane/hist_search.sv
+++ b/rtl/lane/hist_search.sv
@@ -251,8 +251,19 @@ module hist_search #(
     end
   end
 
+  // Checks start once the reset has been seen on two edges. Every flop
+  // powers up random, and the synchronized reset can read high on the first
+  // two edges, before it has acted.
+  logic [1:0] reset_seen = '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= {reset_seen[0], 1'b1};
+    end
+  end
+
   always @(posedge clk) begin
-    if (rst_n && (state == ALIGN || state == WINDOW)) begin
+    if (rst_n && reset_seen[1] && (state == ALIGN || state == WINDOW)) begin
       search_found: assert (found);
     end
   end
diff --git a/rtl/lane/rfib_lane.sv b/rtl/lane/rfib_lane.sv
index efdaa57..77c3662 100644
--- a/rtl/lane/rfib_lane.sv
+++ b/rtl/lane/rfib_lane.sv
@@ -255,8 +255,19 @@ module rfib_lane #(
     .state_wdata   (state_wdata)
   );
 
+  // Checks start once the reset has been seen on two edges. Every flop
+  // powers up random, and the synchronized reset can read high on the first
+  // two edges, before it has acted.
+  logic [1:0] reset_seen = '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= {reset_seen[0], 1'b1};
+    end
+  end
+
   always @(posedge clk) begin
-    if (rst_n) begin
+    if (rst_n && reset_seen[1]) begin
       refresh_while_busy: assert (!(refresh_start && search_busy));
     end
   end
diff --git a/rtl/lane/state_store.sv b/rtl/lane/state_store.sv
index cc2128e..3b13c4b 100644
--- a/rtl/lane/state_store.sv
+++ b/rtl/lane/state_store.sv
@@ -36,6 +36,17 @@ module state_store (
   logic [3:0]  macro_read;
   logic [3:0]  macro_write;
 
+  // Checks start once the reset has been seen on two edges. Every flop
+  // powers up random, and the synchronized reset can read high on the first
+  // two edges, before it has acted.
+  logic [1:0] reset_seen = '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= {reset_seen[0], 1'b1};
+    end
+  end
+
   for (genvar m = 0; m < 4; m++) begin : g_macro
     localparam logic POL = 1'(m / 2);
     localparam logic ODD = 1'(m % 2);
@@ -54,7 +65,7 @@ module state_store (
     );
 
     always @(posedge clk) begin
-      if (rst_n) begin
+      if (rst_n && reset_seen[1]) begin
         read_write_apart: assert (!(macro_read[m] && macro_write[m] && read_channel[7:1] == waddr));
       end
     end
