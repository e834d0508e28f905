diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 831f53b..420e823 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -280,13 +280,19 @@ module register_file #(
     .value (revision)
   );
 
-  // Read the reserved refusal flag from an ECO constant
-  eco_const #(
-    .WIDTH (1),
-    .VALUE (1'b0)
-  ) u_refused_flag (
-    .value (cell_refused_flag)
-  );
+  // Keep the refusal flag until a write of one to bit 8
+  // A refusal in the cycle of the clearing write sets the flag, so that no refusal goes unseen.
+  logic refused_clear;
+
+  assign refused_clear = status_write & wdata[8];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cell_refused_flag <= 1'b0;
+    end else begin
+      cell_refused_flag <= cell_refused | (cell_refused_flag & ~refused_clear);
+    end
+  end
 
   // Keep the guard margin
   logic margin_clk;
