Gate-list cycle time registered
===============================

After the register read was split over two cycles
(``placed_q4_register_read.rst``), the placement at 4 queues per port failed
in the gate control's list scan. The run below is at commit ``fdcc67d`` with
``make synth place placed-timing placed-congestion QUEUES_PER_PORT=4``, timed
as before: slow corner, functional constraints, 5% derates, 3% setup
uncertainty, scan flops and clock gates, ideal clocks and wires estimated from
the placement.

=======================  ====================  =========  =========  =========  ==========  ===========
Run                      RTL                   WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Cells (mm2)
=======================  ====================  =========  =========  =========  ==========  ===========
placed_q4_read_select    ``a6839a6``           -0.740     -27.257    -0.627     16,207      1.395
placed_q4_scan_cycle     ``fdcc67d``           +0.526     0.000      -0.600     8,941       1.393
=======================  ====================  =========  =========  =========  ==========  ===========

Before
------

Every failing endpoint lay in the list scan. The worst ran from the scanned
port (``u_gate.scan_port``) through the selection of that port's
``GATE_CYCLE`` and a 32-bit carry chain of some 25 cells, mostly ``a21o``, into the scan
time:

::

  u_gate.scan_port[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)  0.676    0.676 ^
  fanout28987/X (sg13g2_buf_1)                          1.098    1.774 ^
  _041759_/X (sg13g2_or2_2)                             1.171    2.945 ^
  ...
  _064625_/X (sg13g2_a21o_1)                            0.245    4.503 v
  ...                                    (20 more cells of the chain)
  _064876_/X (sg13g2_a21o_2)                            0.242    9.180 v
  ...
  u_gate.scan_time[30]$_DFFE_PP_/D                              11.183 ^
                                                                -0.740   slack (VIOLATED)

The same sum loads ``scan_cycle_start`` (-0.735 ns) and the next entry end of
every port (``g_port[*].next_end_q``, -0.643 ns).

Cause and fix
-------------

When the scan reads the last entry of a list, the next time is the cycle start
plus ``GATE_CYCLE`` of the scanned port. The RTL picked that register out of
the eight ports' with ``scan_port`` in the same cycle as the add, so the port
multiplexer, whose inputs lie with the register file, and the carry chain
shared one cycle. The scan itself is a loop (each read adds to the last
result), so the adder stays in one cycle, but the selection does not need to.
The selected cycle time is now registered (``scan_cycle``). The first read
result of a scan arrives four cycles after ``scan_port`` is loaded, and the
host changes ``GATE_CYCLE`` only while the port's schedule is off, so the
register always holds the scanned port's value when it is used.

After
-----

=================================  =====================  ====================
Endpoint                           placed_q4_read_select  placed_q4_scan_cycle
=================================  =====================  ====================
``u_gate.scan_time``               -0.740 ns              +1.573 ns
``u_gate.scan_cycle_start``        -0.735 ns              +1.170 ns
``u_gate.g_port[*].next_end_q``    -0.643 ns              +1.663 ns
``u_regfile.access_rdata``         +1.516 ns              +2.960 ns
=================================  =====================  ====================

The slowest gate-control path now starts at a port's ``gate_on`` in the
register file and runs through the scan's abort into the load of
``scan_cycle_start``. The bench passed in full after the change (line rate
100%, latency 7 cycles), and lint with every warning raised nothing new.

Remaining worst paths
---------------------

=========================================  =======  ===================================================
Endpoint                                   Slack    Path
=========================================  =======  ===================================================
``u_queue.desc_a_data[17]``                +0.526   descriptor macro output (7.86 ns) to its capture
                                                    flop, through 0.196 pF of wire: the flop is placed
                                                    away from the macro pin
``u_queue.desc_a_data[11]``                +0.759   the same
``out_data[72]``                           +0.831   egress pair multiplexer and the wire to the east
                                                    pin, against the 5.5 ns output budget
``u_read.bank_capture[121]``               +0.952   bank output to its capture flop
``u_queue.ready[7]``                       +1.004   guard-band result
``u_read.read_word[4]``                    +1.792   same-cycle grant into the bank address
``u_queue.pick_rd_cell[3]``                +1.860   same-cycle grant into the link read
``u_queue.unit_class[2]``                  +4.269   verdict into the enqueue unit
=========================================  =======  ===================================================

The three paths that failed in the first placements at 8 queues per port, the
register read (-1.651 ns), the verdict into the enqueue unit (-1.401 ns) and
the same-cycle grant (-0.863 ns), now pass by 1.8 ns or more. The worst
paths left are captures at macro outputs and the egress output, set by where
the capture flops and the output wires are placed, not by logic. The floorplan
scripts were not changed.

Overflow was 8,941 tracks, with 11% of the die above what detailed routing can
fill and the tightest area at the west edge near (100.8, 763.2) um, at 186%.
It moves with each placement (9,581, 9,785, 16,207 and 8,941 tracks in the
four runs at 4 queues per port), so this figure is no gain of the fix. The
picture ``vqm_placed.png`` is from this run.

Checks of the placed design
---------------------------

The landing checks were run on this placement. The placed-design check, the
equivalence of the placed netlist with the RTL at 4 queues per port and the
early sign-off passed. The floorplan check failed on the spare reach: a row
point at (7.7, 1597.0) um, in the west strip beside the link macro, lies
74.7 um from the nearest spare group, against 70 um. The same check on the
placement of ``7a782f0`` gave 69.5 um. The two fixes add 57 flops and one
clock gate, about 3,000 um2, so the 53% rule gave a core of 2,580.00 x
1,984.50 um in place of 2,575.20 x 1,980.72 um, and the spare groups moved
with it. The spare placement was not changed here.

What was not checked
--------------------

Timing rests on ideal clocks and placement-estimated wires; hold is not
repaired before the clock tree, and the overflow is that of a global route
before the tree. The fast corner, the shift mode and the clock tree step were
not run. Run-to-run spread is large: the change of one register file gave a
placement 1.1 ns worse on unrelated paths, so one run at +0.526 ns does not
bound the next. The run was not repeated at 8 queues per port.
