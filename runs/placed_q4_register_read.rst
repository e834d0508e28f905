Register read over two cycles
=============================

The register file read was the longest path of the first placements
(``placed_west_pins``, -1.651 ns at 8 queues per port). These runs place the
RTL at 4 queues per port with ``make synth place placed-timing
placed-congestion QUEUES_PER_PORT=4``. Timing is the slow corner with the
functional constraints, 5% derates, 3% setup uncertainty, scan flops and clock
gates, ideal clocks and wires estimated from the placement.

=======================  ====================  =========  =========  =========  ==========  ===========
Run                      RTL                   WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Cells (mm2)
=======================  ====================  =========  =========  =========  ==========  ===========
placed_q4_main           ``7a782f0``           +0.363     0.000      -0.636     9,581       1.392
placed_q4_read_data      working copy          -0.075     -0.075     -0.600     9,785       1.394
placed_q4_read_select    ``a6839a6``           -0.740     -27.257    -0.627     16,207      1.395
=======================  ====================  =========  =========  =========  ==========  ===========

Before
------

In ``placed_q4_main`` the read path was the second worst of the core clock.
It runs from the captured address through the decode of the access, the
multiplexer over the whole register map and the table-data multiplexer into
the read data register, 16 cells with nets of up to 0.35 pF:

::

  u_regfile.addr[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)      0.313    0.313 ^
  rebuffer20999/X (sg13g2_buf_4)                      0.301    0.614 ^
  _040036_/X (sg13g2_or2_1)                           1.405    2.019 ^
  ...
  _042754_/Y (sg13g2_nand3_1)                         1.575    9.345 v
  u_regfile.access_rdata[6]$_DFF_P_/D                          9.949 v
                                                               0.451   slack (MET)

The registers that the multiplexer reads feed the gate control, the pick and
the stream filter, so the placer spreads them over the die, and the
multiplexer spans it with them. The address itself is held for the whole
access, but the read was timed in the one cycle in which the file served it.

First attempt: register the selected value
------------------------------------------

The multiplexer output was registered at the end of the serve cycle and
handed to the read data register in a new read cycle
(``placed_q4_read_data``, not kept). The decode and the multiplexer stayed in
one cycle, and the new register only moved the endpoint: the path into it
still took 10.0 ns, of which 4.4 ns was the decode and its fanout.

::

  u_regfile.addr[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)      0.730    0.730 ^
  ...
  _043806_/Y (sg13g2_a22oi_1)                         1.236    8.539 ^
  _044064_/Y (sg13g2_inv_1)                           1.384    9.923 v
  u_regfile.read_data[5]$_DFF_P_/D                            10.013 v
                                                               0.174   slack (MET)

Fix: register the decoded selects
---------------------------------

The serve cycle now decodes the address into registered one-hot selects (nine
global offsets, eight ports, seven port words). In the new read cycle these
selects alone drive an AND-OR multiplexer into the read data register, and the
done level rises one core cycle later than before. Writes are unchanged. In
``placed_q4_read_select`` the read path starts at a select flop and takes
8.9 ns, 11 cells, mostly wire:

::

  u_regfile.global_select[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  1.067    1.067 v
  ...
  _044255_/Y (sg13g2_a21oi_1)                         1.327    3.895 ^
  ...
  u_regfile.access_rdata[10]$_DFF_P_/D                         8.898 v
                                                               1.516   slack (MET)

===============================  ==============  =====================
Path                             placed_q4_main  placed_q4_read_select
===============================  ==============  =====================
into ``u_regfile.access_rdata``  +0.451 ns       +1.516 ns
into the registered selects      (none)          +4.820 ns
===============================  ==============  =====================

The bench passed in full after the change, at a line rate of 100% and a
latency of 7 cycles, and lint with every warning raised nothing new.

Placement moved
---------------

The small change gave a different placement. In ``placed_q4_read_select``
the gate control's list scan failed by up to 0.740 ns (``u_gate.scan_time``,
``u_gate.scan_cycle_start`` and every port's ``next_end_q``), and every
negative endpoint lay there. The global route overflowed by 16,207 tracks against
9,581. The gate control had not been among the worst 20 endpoints before. It
is taken up in ``placed_q4_scan_cycle.rst``.

What was not checked
--------------------

Timing rests on ideal clocks and placement-estimated wires, with hold not
repaired before the clock tree; overflow is that of a global route before the
tree. The fast corner and the shift mode were not timed. A register access
now takes one more core cycle, about 11 ns within an access of about 12
register-clock cycles; the bench's register and reset runs passed with it,
but no run measures the access time.
