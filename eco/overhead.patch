diff --git a/rtl/queue_engine.sv b/rtl/queue_engine.sv
index ef67ddf..7b92518 100644
--- a/rtl/queue_engine.sv
+++ b/rtl/queue_engine.sv
@@ -96,7 +96,7 @@ module queue_engine #(
 
   eco_const #(
     .WIDTH (5),
-    .VALUE (5'd0)
+    .VALUE (5'd20)
   ) u_overhead (
     .value (overhead_value)
   );
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 831f53b..8bec315 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -275,7 +275,7 @@ module register_file #(
   // Build the revision from an ECO constant
   eco_const #(
     .WIDTH (8),
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .value (revision)
   );
