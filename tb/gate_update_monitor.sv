// Gate update bus monitor
module gate_update_monitor
  import vqm_model_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic [PORTS-1:0][CLASSES-1:0] pending,
  input logic [PORTS-1:0][CLASSES-1:0] pending_next,
  input logic [PORTS-1:0][CLASSES-1:0] update_taken,
  input logic                          gate_upd_valid,
  input logic [2:0]                    gate_upd_port
);

  int bound;
  longint cycle = 0;
  longint queued_cycle[PORTS];
  bit waiting[PORTS];
  int longest = 0;
  int longest_port = 0;
  int most_waiting = 0;

  initial begin
    bound = UPDATE_CYCLES;
    if ($value$plusargs("update_cycles=%d", bound)) $display("update bus: bound set to %0d cycles", bound);
  end

  // Time each port's updates from the last cycle that queued one of them
  // A class queued again while its update waits adds no bus cycle, so only a class that was not
  // waiting restarts the count. From that cycle the port has at most one update per class left,
  // and the round robin takes one of them in every eight cycles.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) waiting[p] = 0;
    end else begin
      int count;
      cycle++;

      // Judge the last update of a port when it is on the bus
      if (gate_upd_valid && waiting[gate_upd_port] && pending[gate_upd_port] == '0) begin
        int took;
        took = int'(cycle - queued_cycle[gate_upd_port]);
        waiting[gate_upd_port] = 0;
        if (took > longest) begin
          longest = took;
          longest_port = gate_upd_port;
        end
        if (took > bound)
          $error("update bus: the last update of port %0d was on the bus %0d cycles after the cycle that queued it, bound %0d cycles",
                 gate_upd_port, took, bound);
      end

      // Start the count of each port with a newly queued class
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        if ((pending_next[p] & ~(pending[p] & ~update_taken[p])) != '0) begin
          queued_cycle[p] = cycle;
          waiting[p] = 1;
        end
        count += $countones(pending_next[p]);
      end
      if (count > most_waiting) most_waiting = count;
    end
  end

  // Report the longest wait of the run
  final begin
    $display("update bus: at most %0d updates waited at once, and a port's last update was on the bus at most %0d cycles after the cycle that queued it (port %0d), bound %0d cycles",
             most_waiting, longest, longest_port, bound);
    $display("FIGURE update_bus_cycles %0d", longest);
  end

endmodule

// Watch the bus in every gate_control of an RTL bench
// The sign-off's benches do not reach inside the design, and its netlist runs have no such names,
// so this file is listed for the RTL benches of make alone.
bind gate_control gate_update_monitor u_update_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .pending        (pending),
  .pending_next   (pending_next),
  .update_taken   (update_taken),
  .gate_upd_valid (gate_upd_valid),
  .gate_upd_port  (gate_upd_port)
);
