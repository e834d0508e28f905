Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input, to see it
fail, before it joined continuous integration. The bad inputs were made in
scratch copies and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Outcome
   * - ``make check-placed`` (constraints and supplies of the placement)
     - spare cells with open supply pins (a real fault of the first spare
       script); an output delay removed from the SDC; a query on a port that
       does not exist; a macro moved off the grid onto another
     - failed on each: open supplies, 138 unconstrained endpoints, a
       constraint that matches nothing, and the illegal macro (reported
       three ways)
   * - ``make check-floorplan`` (floorplan and scan targets)
     - a cell moved into the PLL keep-out; spare groups leaving a 73 um hole;
       the placement of ``fdcc67d`` (74.7 um)
     - failed on each, naming the cell or the farthest row point
   * - ``make equivalence`` (placed netlist against the RTL)
     - one NAND2 swapped for a NOR2 in the placed netlist; a netlist at 4
       queues per port proved against a reference at 8
     - not equivalent on both (the second was a real fault of the first
       script)
   * - Bench (``tb/vqm_tb.sv``), MAC model's gate check
     - ``GUARD_MARGIN`` of 0 at 100 Mb/s
     - the model reported frames whose last bit left after their gate closed
   * - Bench, forwarding and skid checks
     - meter forwarding disabled; the egress skid room limit raised to 4
       (unit bench of the ingress and egress units)
     - failed on both
   * - ``make scan-shift`` (shift through the nine chains of the placed
       netlist)
     - a copy of the placed netlist with the scan inputs of two flops in
       chains 6 and 7 swapped
     - failed: chains 6 and 7 gave 139 and 137 mismatches in 256 bits, the
       other seven passed
   * - ``make fourstate`` (no control output unknown after both resets)
     - a copy of ``egress_read`` without the reset of the skid buffer's read
       pointer; a copy of ``register_port`` without the reset of ``reg_ack``
     - failed on both: ``out_valid`` unknown in reset and in every cycle
       after it (757 failures), and ``reg_ack`` unknown in reset and for
       three ``reg_clk`` cycles after it

Simulation checks
-----------------

The first version of the scan shift bench passed on the placed netlist
although it proved nothing. Its sequence generator wrote its state through an
``inout`` function argument, which the simulator did not copy back into the
array element, so every chain was fed a constant bit. It came to light when
a netlist with two swapped scan inputs failed on only one of its two broken
chains, and a stand-in netlist of nine plain shift registers confirmed it.
The bench now steps the sequence in place, and it fails a chain whose
compared bits are all equal.

The scan shift check runs in a two-state simulator from a random start, so
its test for unknown outputs cannot fire there. It takes the chain lengths
from the stitching report of the placement and checks that the chains hold
every scan flop of the netlist. Capture, the clock tree and timing are not
simulated, since the netlist is the placed one without delays. On the
placement of ``8186c05`` it passed in 53 s, most of it spent building the
simulation.

The four-state check treats ``in_ready``, ``out_valid``, ``out_sop``,
``out_eop``, ``out_port``, ``out_bytes``, ``reg_ack`` and ``scan_out`` as
control outputs and checks them in every cycle, because a neighbour reads
the handshakes in every cycle and the egress framing comes from registers
with a reset. ``reg_rdata`` is read data, checked only while ``reg_ack`` is
high. ``out_data`` and ``bist_rdata`` carry macro data and are not checked.
The resets are applied together, once, at their 160 ns minimum. Each reset
alone, resets in mid-traffic and a random two-state start are left to the
main testbench. On the RTL of ``8186c05`` the check passed in under a second.
