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
