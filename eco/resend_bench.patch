diff --git a/tb/vqm_model.sv b/tb/vqm_model.sv
--- a/tb/vqm_model.sv
+++ b/tb/vqm_model.sv
@@ -393,6 +393,7 @@
     real close;
     real need;
     real due;
+    real earliest;
     bit sent;
     bit judged;
     bit held;
@@ -405,6 +406,7 @@
       this.close = close;
       this.need = need;
       due = NEVER;
+      earliest = open;
       sent = 0;
       judged = 0;
       held = 0;
@@ -429,7 +431,7 @@
         return $sformatf("port %0d: frame %0d (%0d bytes, class %0d) was not started by %0.0f ns, %0.0f ns after its window from %0.0f to %0.0f ns opened%s",
                          port, frame.id, frame.length, frame.traffic_class, due, due - open, open, close,
                          (c.observed == SENT) ? $sformatf(" (it started at %0.0f ns)", c.sop_time) : "");
-      if (c.sop_time < open) return $sformatf("port %0d: frame %0d started at %0.0f ns, before its window opened at %0.0f ns", port, frame.id, c.sop_time, open);
+      if (c.sop_time < earliest) return $sformatf("port %0d: frame %0d started at %0.0f ns, before its window opened at %0.0f ns", port, frame.id, c.sop_time, earliest);
       return "";
     endfunction
   endclass
@@ -481,7 +483,7 @@
       queues_per_port = 8;
       ring = 16;
       overhead = 20;
-      revision = 2;
+      revision = 3;
       for (int s = 0; s < 256; s++) streams[s] = new();
       for (int i = 0; i < 256; i++) gate_list_known[i] = 0;
       reset();
diff --git a/tb/vqm_tb.sv b/tb/vqm_tb.sv
--- a/tb/vqm_tb.sv
+++ b/tb/vqm_tb.sv
@@ -2581,7 +2581,7 @@
           if (text != "") fail(text);
           else if (probe.due < NEVER) $display("%s: port %0d frame %0d (class %0d) started %0.0f ns after its window opened, bound %0.0f ns",
                                               test_name, probe.port, probe.frame.id, probe.frame.traffic_class,
-                                              probe.frame.copies[probe.port].sop_time - probe.open, probe.due - probe.open);
+                                              probe.frame.copies[probe.port].sop_time - probe.earliest, probe.due - probe.earliest);
         end
       end
     end while (busy);
@@ -2842,6 +2842,9 @@
           $display("gate wrap: port 5 enabled %0.0f ns into its cycle", model.schedules[p].from - base[p]);
           probe = add_probe(p, 7, 600, 0.0, cut, cut + 12000.0);
           probe.due = cut + (LAG_CYCLES + UPDATE_CYCLES + PICK_CYCLES) * period_ns;
+
+          // Let the frame start from the enable, since the next scan sends the later end
+          probe.earliest = model.schedules[p].from;
           cut_probe = probe;
           probe.sent = 1;
           probe.sent_tod = upcoming_tod();
@@ -3005,6 +3008,9 @@
     cut = base + 3 * cycle_ns;
     probe = add_probe(port, 7, 600, 0.0, cut, cut + 12000.0);
     probe.due = cut + (LAG_CYCLES + UPDATE_CYCLES + PICK_CYCLES) * period_ns;
+
+    // Let the frame start from the step, since the next scan sends the later end
+    probe.earliest = stepped;
     cut_probe = probe;
     probe.sent = 1;
     probe.sent_tod = upcoming_tod();
@@ -3426,6 +3432,14 @@
         test_gate_wrap(8'hff, 0);
         test_tod_step();
         test_gate_rewrite();
+
+        // Add the cases that revisions 0x01 and 0x02 fail, so that the sign-off runs judge the resend
+        test_gate_wrap(8'h20, 1);
+        test_tod_step_inside();
+        test_resend_twice();
+        test_resend_step_back();
+        test_resend_port_off();
+        test_resend_all_ports();
       end
       default: fail($sformatf("unknown test %s", name));
     endcase
