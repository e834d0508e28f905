diff --git a/rtl/gate_control.sv b/rtl/gate_control.sv
index b428bac..1f9537a 100644
--- a/rtl/gate_control.sv
+++ b/rtl/gate_control.sv
@@ -42,6 +42,7 @@ module gate_control (
   localparam logic [1:0] MODE_OFF = 2'd0;
   localparam logic [1:0] MODE_WAIT = 2'd1;
   localparam logic [1:0] MODE_RUN = 2'd2;
+  localparam logic [1:0] MODE_RESEND = 2'd3;
 
   localparam logic [1:0] CLOSED = 2'd0;
   localparam logic [1:0] OPEN_UNTIL = 2'd1;
@@ -68,6 +69,7 @@ module gate_control (
   logic [PORTS-1:0]                     stop;
   logic [PORTS-1:0]                     step;
   logic [PORTS-1:0]                     go_late;
+  logic [PORTS-1:0]                     resend;
   logic [PORTS-1:0]                     at_last;
   logic [PORTS-1:0]                     need_scan;
   logic [PORTS-1:0][31:0]               step_time;
@@ -180,6 +182,7 @@ module gate_control (
       stop[p] = (mode[p] != MODE_OFF) & ~gate_enable[p];
       step[p] = active[p] & due[p] & ~fresh[p] & ready[p];
       go_late[p] = active[p] & due[p] & ~fresh[p] & ~ready[p] & ~late[p];
+      resend[p] = step[p] & mode[p][0];
       at_last[p] = target[p] == gate_last[5*p +: 5];
       need_scan[p] = active[p] & ~ready[p];
       step_time[p] = start[p] ? gate_base[32*p +: 32] : next_end[p];
@@ -290,12 +293,15 @@ module gate_control (
     end
 
     // Queue an update for every class whose announced state changes
+    // The step after a late step also queues every class that was open until a window end. The late
+    // step's scan may have skipped entries and cut that end short, and the scan after it finds the
+    // later end, which a class that stays open until a window end would not carry otherwise.
     always_comb begin
       for (int c = 0; c < CLASSES; c++) begin
         changed[c] = stop[p]
                    | start[p]
                    | (step[p] & (next_state[p][c] != announced[p][c]))
-                   | (go_late[p] & (announced[p][c] == OPEN_UNTIL));
+                   | ((go_late[p] | resend[p]) & (announced[p][c] == OPEN_UNTIL));
       end
     end
 
@@ -325,8 +331,10 @@ module gate_control (
           late[p] <= 1'b0;
           announced[p] <= {CLASSES{CLOSED}};
         // Enter the next entry with the states that the scan found
+        // Bit 0 of the mode marks a late step for the next step. It is also set while the port
+        // waits, when no class is open until a window end, so the first step sends nothing more.
         end else if (step[p]) begin
-          mode[p] <= MODE_RUN;
+          mode[p] <= late[p] ? MODE_RESEND : MODE_RUN;
           target[p] <= at_last[p] ? 5'd0 : target[p] + 5'd1;
           ready[p] <= 1'b0;
           late[p] <= 1'b0;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index e8acfd0..cf31836 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -275,7 +275,7 @@ module register_file #(
   // Build the revision from an ECO constant
   eco_const #(
     .WIDTH (8),
-    .VALUE (8'h02)
+    .VALUE (8'h03)
   ) u_revision (
     .value (revision)
   );
