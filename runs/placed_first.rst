First placements of the complete RTL
====================================

The complete RTL (commit ``5154925``, ``QUEUES_PER_PORT`` = 8) was placed with
``make place``: outline from the 53% rule, the ten macros by name, scan swap,
grid, timing-driven global placement at the slow and fast corners, spare
groups, nine scan chains and detailed placement. Timing is the slow corner
with the functional constraints, 5% derates, 3% setup uncertainty, scan flops
and clock gates, with ideal clocks and wires estimated from the placement
(``make placed-timing``). Overflow is that of a global route of the placed
design (``make placed-congestion``).

===================  =========  =========  =========  ==========  =========
Run                  WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Cells (mm2)
===================  =========  =========  =========  ==========  =========
placed_first         -0.613     -0.794     -0.622     2,311       1.662
placed_list_north    +0.438     0.000      -0.624     1,994       1.663
placed_west_pins     -1.651     -72.465    -0.600     1,769       1.663
===================  =========  =========  =========  ==========  =========

Hold is not repaired before the clock tree, so the hold figures only show
what the repair after it must mend.

Gate list facing down
---------------------

In the first placement the gate list stood on top of the stream table, both
with their pins facing down, as the specification draws the north row. The
gate list's pins then faced the table's top edge across its 40 um halo, and
its registers sat 200 um or more away at the sides of the stack. The macro's
address pins broke their 0.6 ns slew limit and its read data its 0.06 pF load
limit:

::

  u_gate.u_list.u_macro/A_ADDR[6]         0.60    0.87   -0.27 (VIOLATED)
  u_gate.u_list.u_macro/A_DOUT[19]        0.06    0.13   -0.06 (VIOLATED)

The worst path ran from the gate control's read-ahead port pointer
(``u_gate.scan_port``) through the decode of the window-end updates to the
enable of a per-class clock gate (``u_gate.g_port[4].g_class[1].u_end_gate``),
over nets of up to 0.23 pF, and missed by 0.613 ns.

The gate list is now turned MX on top of the table, with its pins facing the
room under the north edge. The gate list's slew and load limits were met and the
worst slack rose to +0.438 ns (``placed_list_north``).

Parser pins
-----------

The parser pins had spread along the whole west edge, up beside the link
macro, far from the input stage. They are now held to the west edge south of
the north row. Overflow fell from 1,994 to 1,769, and the tightest area is
still the west edge at the corner of the link macro (142% of what detailed
routing can fill, 6% of the die above 100%). The worst slack fell to
-1.651 ns, on other paths than before, which shows how far one placement
of these paths moves from the next.

Worst paths
-----------

The worst paths of ``placed_west_pins``:

=========================================  =======  ===================================================
Endpoint                                   Slack    Cause in the RTL
=========================================  =======  ===================================================
``u_regfile.access_rdata[4]``              -1.651   register file read: the address register drives the
                                                    multiplexer over the whole register map, whose
                                                    registers are spread over the die
``u_queue.unit_class[2]``                  -1.401   verdict into the enqueue unit: from
                                                    ``u_filter.adm_class`` through a chain of some 60
                                                    cells (alternating AOI and OAI, a ripple)
``u_queue.pick_rd_cell[9]``                -0.863   same-cycle grant: from the pick's port choice
                                                    (``u_pick.recent_first``) through some 65 cells to
                                                    the link read of the queue engine
``u_read.read_word[5]``                    -0.831   the same grant into the bank address of the egress
                                                    read
``u_queue.ready[54]``                      -0.658   guard-band result of one queue from the frame length
=========================================  =======  ===================================================

The chains of 60 and more cells exceed the specification's 25 gate levels for
one cycle; the register file read is one cycle only because the constraints
give it one, while the register port holds its address for several. These
are matters of the RTL, for pipelining or a multicycle constraint with its
reason, ahead of the clock tree.

Behind the clock tree
---------------------

The tree step of the stock flow (``make cts``) was run once on
``placed_west_pins`` to see whether these misses survive it. With the
functional constraints read again behind the tree and setup and hold
repaired, the slow corner reads a worst slack of +0.700 ns, no negative
slack, and +0.118 ns of hold, at 1.723 mm2 of cells (1,057 hold buffers). The
tree of ``clk`` has 16,690 sinks, latencies of 1.51 to 2.35 ns and 846 ps of
skew, which the tree step has yet to bound for the port registers.

Density
-------

The 53% rule counts the synthesized cells (1.272 mm2) against the core less
macros and keep-out. After the scan swap, the tie cells of the flops without
a reset, the port and repair buffers and the spares, the placed cells cover
1.663 mm2, 69% by that measure, and the 40 um halos on the pin edges take a
further 0.3 mm2 of rows. The rows that are left are 84% full
(``Minimum Feasible Density 0.82`` at global placement).

Spares and scan
---------------

299 spare groups (2.4% of the cell area) lie on a hexagonal lattice of
112.6 um pitch, with the strips beside the macros covered by extra groups; no
point of the rows is farther than 68.3 um from a group. The lattice alone,
at 2%, would leave the 60 um, 50 um and 40 um strips along the west edge, the
bank channel and the north edge out of reach. The 16,501 flops, all scan
flops, form eight chains of 2,081 to 2,083 flops on ``clk`` and one of 138 on
``reg_clk``.

What was not checked
--------------------

Routing, DRC and extracted parasitics are later stages, and the clock tree
was run once only, without a bound on its skew; the DRC column stays empty.
The fast corner was not timed. The overflow is that of a global route of
the placed design before the clock tree. Timing rests on ideal clocks and
placement-estimated wires.
