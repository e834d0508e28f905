diff --git a/tb/refusal_flag_tb.sv b/tb/refusal_flag_tb.sv
new file mode 100644
index 0000000..852d643
--- /dev/null
+++ b/tb/refusal_flag_tb.sv
@@ -0,0 +1,210 @@
+// Refusal flag testbench of the register file
+module refusal_flag_tb;
+
+  logic clk = 0;
+  logic rst_n = 0;
+  logic access_request = 0;
+  logic access_write = 0;
+  logic [15:0] access_addr = 0;
+  logic [31:0] access_wdata = 0;
+  logic access_done;
+  logic [31:0] access_rdata;
+  logic cell_refused = 0;
+  logic stbl_req;
+  logic gtbl_req;
+  int errors = 0;
+  longint cycle = 0;
+
+  register_file #(
+    .QUEUES_PER_PORT (4)
+  ) dut (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_mode        (1'b0),
+    .access_request   (access_request),
+    .access_write     (access_write),
+    .access_addr      (access_addr),
+    .access_wdata     (access_wdata),
+    .access_done      (access_done),
+    .access_rdata     (access_rdata),
+    .gate_enable      (),
+    .gate_base        (),
+    .gate_cycle       (),
+    .gate_last        (),
+    .port_speed       (),
+    .cell_limit       (),
+    .class_map        (),
+    .guard_margin     (),
+    .free_count       (11'd1024),
+    .port_cells       ('0),
+    .sweep_busy       (1'b0),
+    .count_size       (1'b0),
+    .count_meter      (1'b0),
+    .cell_refused     (cell_refused),
+    .count_queue_full (4'd0),
+    .count_port_limit (4'd0),
+    .stbl_req         (stbl_req),
+    .stbl_ack         (stbl_req),
+    .stbl_write       (),
+    .stbl_addr        (),
+    .stbl_wdata       (),
+    .stbl_rdata       (32'd0),
+    .gtbl_req         (gtbl_req),
+    .gtbl_ack         (gtbl_req),
+    .gtbl_write       (),
+    .gtbl_addr        (),
+    .gtbl_wdata       (),
+    .gtbl_rdata       (32'd0)
+  );
+
+  // Core clock
+  always #5.5555 clk = ~clk;
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  function void fail(string text);
+    $display("ERROR %0.1f ns: %s", $realtime, text);
+    errors++;
+  endfunction
+
+  // Drive one access, four-phase, from the core clock
+  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
+    int waited;
+    @(negedge clk);
+    access_write = write;
+    access_addr = address;
+    access_wdata = data;
+    access_request = 1;
+    waited = 0;
+    while (access_done !== 1'b1 && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 200) fail($sformatf("access to %04x was never done", address));
+    read_data = access_rdata;
+    access_request = 0;
+    waited = 0;
+    while (access_done !== 1'b0 && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+  endtask
+
+  task automatic flag_expect(input bit expected, input string label);
+    bit [31:0] value;
+    access(0, 16'h0001, 0, value);
+    if (value[8] !== expected) fail($sformatf("%s: STATUS bit 8 reads %0d, expected %0d", label, value[8], expected));
+  endtask
+
+  // Pulse cell_refused for one clock
+  task automatic refuse();
+    cell_refused = 1;
+    @(negedge clk);
+    cell_refused = 0;
+  endtask
+
+  // Clearing write with a refusal offset clocks from its strobe; negative is earlier
+  task automatic clear_with_refusal(input bit start_set, input int offset, input int strobe_delay, output longint refusal_cycle,
+                                    output longint strobe_cycle);
+    bit [31:0] ignored;
+    if (start_set) refuse();
+    else access(1, 16'h0001, 32'h100, ignored);
+    refusal_cycle = -1;
+    strobe_cycle = -1;
+    fork
+      access(1, 16'h0001, 32'h100, ignored);
+      begin
+        @(posedge access_request);
+        repeat (strobe_delay + offset) @(negedge clk);
+        refusal_cycle = cycle;
+        refuse();
+      end
+      begin
+        while (strobe_cycle < 0) begin
+          @(negedge clk);
+          if (dut.status_write === 1'b1) strobe_cycle = cycle;
+        end
+      end
+    join
+  endtask
+
+  initial begin
+    bit [31:0] value;
+    int strobe_delay;
+    longint request_cycle;
+    longint refusal_cycle;
+    longint strobe_cycle;
+
+    #30.0;
+    @(negedge clk);
+    rst_n = 1;
+    repeat (4) @(negedge clk);
+
+    // Set, keep, clear
+    $display("CASE set, kept, cleared by a write of one");
+    flag_expect(0, "after reset");
+    refuse();
+    flag_expect(1, "after a refusal");
+    repeat (50) @(negedge clk);
+    flag_expect(1, "50 clocks later");
+    access(1, 16'h0001, 32'h0, value);
+    flag_expect(1, "after a write of zero");
+    access(1, 16'h0001, 32'hffff_feff, value);
+    flag_expect(1, "after a write of ones beside bit 8");
+    access(1, 16'h0000, 32'h100, value);
+    flag_expect(1, "after a write of one to REVISION");
+    access(1, 16'h0001, 32'h100, value);
+    flag_expect(0, "after a write of one");
+
+    // Clocks from the request to the strobe
+    fork
+      begin
+        @(negedge clk);
+        request_cycle = cycle + 1;
+        access(1, 16'h0001, 32'h100, value);
+      end
+      begin
+        strobe_cycle = -1;
+        while (strobe_cycle < 0) begin
+          @(negedge clk);
+          if (dut.status_write === 1'b1) strobe_cycle = cycle;
+        end
+      end
+    join
+    strobe_delay = int'(strobe_cycle - request_cycle);
+    $display("strobe %0d clocks after the request", strobe_delay);
+
+    // Refusal from three clocks before to three after the clearing write
+    $display("CASE refusal and clearing write from three clocks apart to the same clock");
+    for (int start_set = 0; start_set < 2; start_set++) begin
+      for (int offset = -3; offset <= 3; offset++) begin
+        clear_with_refusal(start_set, offset, strobe_delay, refusal_cycle, strobe_cycle);
+        if (refusal_cycle - strobe_cycle != offset) fail($sformatf("refusal fell %0d clocks from the strobe, meant %0d", refusal_cycle - strobe_cycle, offset));
+        flag_expect(offset >= 0, $sformatf("flag %0s before, refusal %0d clocks from the clearing write", start_set ? "set" : "clear", offset));
+        $display("flag %0s before, refusal at %0d: STATUS bit 8 %0d", start_set ? "set" : "clear", offset, offset >= 0);
+      end
+    end
+
+    // Clear in reset
+    $display("CASE core reset clears the flag");
+    refuse();
+    rst_n = 0;
+    repeat (4) @(negedge clk);
+    rst_n = 1;
+    repeat (4) @(negedge clk);
+    flag_expect(0, "after the core reset");
+
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #200000.0;
+    $display("ERROR watchdog");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
