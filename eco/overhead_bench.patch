diff --git a/tb/vqm_model.sv b/tb/vqm_model.sv
index 3deb37c..fe8e3f4 100644
--- a/tb/vqm_model.sv
+++ b/tb/vqm_model.sv
@@ -204,8 +204,8 @@ package vqm_model_pkg;
       copies_sent = 0;
       queues_per_port = 8;
       ring = 16;
-      overhead = 0;
-      revision = 1;
+      overhead = 20;
+      revision = 2;
       for (int s = 0; s < 256; s++) streams[s] = new();
       for (int i = 0; i < 256; i++) gate_list_known[i] = 0;
       reset();
diff --git a/tb/vqm_tb.sv b/tb/vqm_tb.sv
index 3639a06..fdb75c8 100644
--- a/tb/vqm_tb.sv
+++ b/tb/vqm_tb.sv
@@ -1618,8 +1618,8 @@ module vqm_tb;
         idle_first = 8'(1 << ((3 * ((k + 5) % 8) + p) % 8));
         idle_second = 8'(1 << ((3 * ((k + 6) % 8) + p) % 8));
         length = (speed[p] == 1) ? random_range(90, 180) : random_range(900, 1518);
-        width_a = margin + length * int'(byte_ns[p]) + shortfall[random_range(0, 7)];
-        width_b = margin + length * int'(byte_ns[p]) + random_range(700, 1000);
+        width_a = margin + (length + model.overhead) * int'(byte_ns[p]) + shortfall[random_range(0, 7)];
+        width_b = margin + (length + model.overhead) * int'(byte_ns[p]) + random_range(700, 1000);
         split = random_range(4000, width_b - 4000);
         lengths[p][k] = length;
         lengths[p][k + 8] = length + random_range(0, 2);
@@ -1692,11 +1692,11 @@ module vqm_tb;
           end else if (!copy_sent(frames[p][n], p)) begin
             fail($sformatf("port %0d: frame %0d (%0d bytes, class %0d) fits its window from %0.0f to %0.0f ns with %0.0f ns to spare but was held",
                            p, frames[p][n].id, frames[p][n].length, frames[p][n].traffic_class, open_b[p][n], close_b[p][n],
-                           close_b[p][n] - open_b[p][n] - margin - frames[p][n].length * byte_ns[p]));
+                           close_b[p][n] - open_b[p][n] - margin - (frames[p][n].length + model.overhead) * byte_ns[p]));
           end else if (c.sop_time >= open_a[p][n] && c.sop_time < close_a[p][n] + 100.0) begin
             fail($sformatf("port %0d: frame %0d (%0d bytes, class %0d) started at %0.0f ns in a window that ends at %0.0f ns, %0.0f ns too short for it",
                            p, frames[p][n].id, frames[p][n].length, frames[p][n].traffic_class, c.sop_time, close_a[p][n],
-                           margin + frames[p][n].length * byte_ns[p] - (close_a[p][n] - open_a[p][n])));
+                           margin + (frames[p][n].length + model.overhead) * byte_ns[p] - (close_a[p][n] - open_a[p][n])));
           end else if (c.sop_time < open_b[p][n] || c.sop_time > close_b[p][n]) begin
             fail($sformatf("port %0d: frame %0d started at %0.0f ns, outside its window from %0.0f to %0.0f ns",
                            p, frames[p][n].id, c.sop_time, open_b[p][n], close_b[p][n]));
