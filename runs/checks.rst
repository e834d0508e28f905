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
   * - Bench, long gate entry after short entries
     - the same case on all eight ports at once (``runs/mutants.rst``)
     - failed: all 24 class 7 frames held through the entry that they fit,
       a weakness of the RTL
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
   * - ``make respin-xor`` (respin GDS against the base, every layer below
       Metal1)
     - the respin GDS with one ``sg13g2_inv_1`` moved 0.48 um east, written
       by ``tests/cases/moved_cell.py`` (``make respin-xor-probe``)
     - failed: Activ 4, GatPoly 2, Cont 22 and pSD 1 shapes of difference,
       ``xor: FAIL, the respin differs from the base below Metal1``
   * - ``make respin-spares`` (spare gates and flops of the respin)
     - the respin layout held to a limit of 5 in place of 30
     - failed: ``FAIL, 5 spare gates and flops, the limit is under 5``

Layout checks
-------------

``make check-routed`` holds the routed database (``6_final.odb``) to the
targets that the sign-off command does not measure, and ``make
check-floorplan`` holds the placed database to the same targets, with the
floorplan's blockages, halos and layer settings besides. Both take their
checks from ``flow/layout_checks.tcl``. The routed database of ``825a6e8``,
built with ``ACCEPT_OVERFLOW=1`` (74,757 tracks of overflow), passes every
check. Each bad input below is a copy of that database with one fault put in
by a scratch script, and each check failed with the line shown. The copies
are not committed.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Check
     - Bad input
     - Failure line seen
   * - Start utilization
     - outline record with 2% more cell area
     - ``FAIL start utilization 53.87% (54.41% one row lower), not the 53% rule``
   * - Outline record
     - no outline record
     - ``FAIL no outline record none.txt``
   * - Keep-out, wires
     - a Metal3 wire and a via of one net 20 um inside the keep-out
     - ``FAIL a wire of u_queue.g_gate_entry\[9\].end_q\[9\] lies in the keep-out``
   * - Keep-out, grid
     - a VDD strap on Metal5 inside the keep-out
     - ``FAIL a special wire or via of VDD lies in the keep-out``
   * - Keep-out, pins
     - a second shape of ``out_valid`` on the east edge at y = 200 um
     - ``FAIL a pin shape of out_valid lies in the keep-out``
   * - Keep-out, fill
     - a Metal1 fill shape inside the keep-out
     - ``FAIL a fill shape on Metal1 lies in the keep-out``
   * - Keep-out, cells
     - a clock gate moved into the keep-out
     - ``FAIL instance u_pick.g_port\[0\].u_frame_gate.u_cell lies in the keep-out``
   * - Pin edges
     - ``in_valid`` moved to the east edge
     - ``FAIL pin in_valid is not on the west edge``
   * - Macro orientation
     - bank 0 turned MX
     - ``FAIL macro u_ingress.u_bank0.u_macro is MX, not R0``
   * - Signal layers
     - a TopMetal1 wire on a signal net
     - ``FAIL u_queue.g_gate_entry\[9\].end_q\[9\] has a wire on TopMetal1, above Metal5``
   * - TopMetal2
     - a VSS strap on TopMetal2
     - ``FAIL a special shape of VSS lies on TopMetal2``
   * - One clock per chain
     - a flop of chain 3 clocked from ``reg_clk``
     - ``FAIL chain 3 holds u_queue.g_gate_entry\[9\].end_q\[9\]$_DFF_P_, clocked from reg_clk``
   * - Every scan flop on one chain
     - a flop of chain 3 bridged over
     - ``FAIL 1 of 14568 scan flops are on no chain``
   * - Chain ends
     - the first stage of the done synchronizer moved to the end of chain 8;
       the first stage of the core reset synchronizer moved to the end of
       chain 7
     - ``FAIL chain 8 ends on u_regport.u_done_sync.first$_DFF_PP0_, the first
       stage of a synchronizer`` and the same for ``u_core_reset.first`` on
       chain 7
   * - Spare groups
     - the XOR2 of group 5 removed; the NAND2 of group 5 swapped for a NOR2
     - ``FAIL spare group 5 holds flop high inv low mux2 nand2 nor2`` and
       ``FAIL spare spare_5_nand2 is a sg13g2_nor2_1``
   * - Spare share
     - all cells but the flop removed from two groups in three
     - ``FAIL spares are 1.78% of the standard-cell area, under 2%``
   * - Spare reach
     - group 40 moved 400 um north
     - ``FAIL a row point may lie 103.0 um from the nearest spare group``
   * - Spare flops on a chain
     - the spare flop of group 5 bridged over
     - ``FAIL spare flop spare_5_flop is on no scan chain``
   * - Spare flops on a leaf
     - the spare flop of group 5 clocked from the ``clk`` port
     - ``FAIL spare flop spare_5_flop is not clocked from a leaf of the clk
       tree``
   * - Abstract view, TopMetal2 open to the chip
     - the routing blockages of the block's own flow left in the database
       that the abstract is written from, as the first version of the
       script did
     - ``abstract view: the abstract closes TopMetal2, which belongs to the
       chip``
   * - Overflow report of ``make grt``
     - a log whose congestion report cannot be read; an empty log
     - ``flow: cannot read the congestion report ...`` and ``flow: no
       global-route overflow found in /dev/null``

The same faults in copies of the placed database of ``825a6e8`` made ``make
check-floorplan`` fail with the same lines. The clock leaves of the spare
flops are tested only after routing, since the placed design has no tree.

The earlier floorplan check tested the keep-out against the bounding box of
each net's wire, and it followed chains through buffers only. On the routed
database of ``825a6e8`` it reported 42 nets in the keep-out, none of which has
a shape there, and it lost 8 of the 9 chains at the inverters and delay cells
that repair put into them (13,457 of 14,568 scan flops on no chain). The
shared checks test every wire, via, pin, fill and grid shape, and follow
buffers, inverters and delay cells. A copy with a delay cell and two
inverters put into chain 3 passes, with all 1,804 flops of the chain. A chain
must not end on a flop whose data comes from another clock, nor on one with
constant data behind a live reset, as in a reset synchronizer. A spare flop
has constant data and a tied reset, so it is not taken for one.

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
