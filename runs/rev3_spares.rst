Third stepping: spare count of the window-end resend
====================================================

The third stepping (``REVISION[7:0]`` = 0x03) fixes review entry D3. A port
that steps late, after a scan that skipped entries, can be given a window end
that the scan cut short at the end of the last entry read. The next scan finds
the later end, but a class that stays open until a window end was not sent
again, so the queue engine kept the short end. With ``eco/resend.patch`` the
step after a late step queues every class that was open until a window end
once more, and the update carries the later end.

This record counts the spare cells that the change needs on the respin's
routed layout and the free spare groups near each port's logic. It was made
from the respin layout of run ``signoff_v11`` (read only) with ``make
rev3-spare-reach`` (``flow/rev3_spare_reach.tcl``), and from a synthesis of
the patched RTL with ``make rev3-synth``. No ECO script was written and no
layout was changed.

Logic and mapping
-----------------

The patch adds no register. ``mode`` of each port had one unused code, since
gate control only tells an idle port from an active one, so bit 0 of the mode
now records that the last step was late (``MODE_RESEND``). While the port
waits for its base time the same bit is set, but every class is then closed,
so the first step sends nothing more.

::

  mode[0] at a step    <= late
  resend               = step & mode[0]
  changed[c]           |= (go_late | resend) & (announced[c] == OPEN_UNTIL)

In the respin netlist every port's go_late reaches eight NAND3 gates, one per
class, that form ``go_late & (announced[c] == OPEN_UNTIL)``. The change
therefore stays per port:

=============  ===================================================================
Spare cell     Connection
=============  ===================================================================
mux2           select on step (the net that sets mode bit 1), 0 to the old D of
               mode bit 0, 1 to ``late``; drives the D of mode bit 0
NAND2          step and mode bit 0
XOR2           the NAND2 and the inverted go_late; drives input A of the eight
               class NAND3 gates, which leave go_late
inverter       only where the layout holds no inverted go_late (ports 3, 4 and 6):
               turns the NAND2 around, and the XOR2 takes go_late itself
=============  ===================================================================

go_late and step never meet, because one needs ``ready`` low and the other
high, so the XOR2 gives ``go_late | (step & mode[0])``. The late flop's own D
logic keeps go_late. The revision bit 0 returns from the tie-low to the
tie-high of ``u_regfile.u_revision`` (pin A2 of ``_042940_``, which the
respin moved the other way), a tie rewiring without a gate.

Count
-----

The reach is 140 um, Manhattan, from the centre of the cells that a port's new
gates join (the step driver, the late and mode flops, the old D logic of mode
bit 0, the go_late copy and the eight class NAND3 gates). The lattice puts a
group within 70 um of every point, and twice that gives each port a choice of
four or five groups. Each port takes one whole group, chosen so that the
summed distance from the groups to their ports' cells is least over all eight
ports.

====  ============================  ==============  ======  ================  =========  ===============
Port  Gates                         Groups in       Spread  Group used        To centre  To joined cells
                                    reach (free)    (um)                      (um)       (um)
====  ============================  ==============  ======  ================  =========  ===============
0     mux2, NAND2, XOR2             4               88.2    ``spare_137``     98.4       29.1 to 174.7
1     mux2, NAND2, XOR2             4               130.4   ``spare_147``     95.9       13.6 to 226.3
2     mux2, NAND2, XOR2             4               100.0   ``spare_158``     53.5       74.3 to 143.7
3     mux2, NAND2, inverter, XOR2   4               67.4    ``spare_148``     42.6       28.4 to 109.9
4     mux2, NAND2, inverter, XOR2   4               59.1    ``spare_136``     43.1       16.0 to 93.3
5     mux2, NAND2, XOR2             4               115.4   ``spare_129``     47.2       6.4 to 147.5
6     mux2, NAND2, inverter, XOR2   4               54.1    ``spare_130``     30.2       13.1 to 66.8
7     mux2, NAND2, XOR2             5               87.7    ``spare_135``     136.1      63.5 to 207.8
====  ============================  ==============  ======  ================  =========  ===============

The ports share their groups: 11 groups lie in reach of one port or more
(129, 130, 131, 135, 136, 137, 147, 148, 158, 159 and 229), all of them free.

=========  ======  ===============================
Kind       Needed  Free on the respin layout
=========  ======  ===============================
scan flop  0       287 of 288
NAND2      8       286
NOR2       0       287
inverter   3       286
mux2       8       287
XOR2       8       288
total      27      in 8 groups
=========  ======  ===============================

The change fits: every port has a free group in reach. Each group's mux2,
NAND2 and XOR2 are used, so the groups are close to full.

This count did not look at the loads of the nets that the gates join. On the
layout, every copy of port 6's step already drives the fanout limit of 8, and
port 6 takes its group's NOR2 as well, 28 gates in all
(``runs/rev3_resend.rst``).

A form with two mux2 per port, the second giving ``step ? mode[0] : go_late``,
takes 16 gates. It needs 16 groups, and only 11 lie within the reach of the
ports, so some of its gates would sit 180 to 350 um from the cells that they
join. The 27-gate form was kept.

Together with the second stepping's 7 spare cells, the third stepping's
layout would use 34, above the limit of 30 that ``make respin-checks`` holds
for the second stepping. The third stepping needs its own limit.

Checks
------

The mapping was evaluated on the logic cones of the respin's routed netlist,
port by port, with every input of a cone taken through all its values: the D
of 119 announced-state flops stays the same, and the D of all 64 pending
flops gains exactly ``step & mode[0] & (announced[c] == OPEN_UNTIL)``. A wrong
mapping (go_late or mode bit 0, without step) fails that evaluation. The D of
the eight ``gate_pending`` flops has 48 cone inputs and was not evaluated.
This is not an equivalence proof of an edited layout, which does not exist
yet.

The synthesis of the patched RTL against the respin's, both by ``tools/synth.tcl``
on 3 and 4 threads:

========================  ===========  ===========
Figure                    Respin       Third
========================  ===========  ===========
cells besides the macros  52,877       52,958
cell area (um2)           1,072,623    1,073,891
registers                 14,374       14,374
========================  ===========  ===========

The registers are the same, as the patch adds none. The 81 cells come mostly
from synthesis choosing other forms across the design (buffers +87, inverters
+164, NAND4 -86), so they do not measure the change. The spare count above
is the one that the layout needs.

Bench
-----

The bench was built from the patched copy with the respin's bench patches
(``make rev3-bench``), whose model is still of revision 0x02. Every run of
``BENCH_TESTS`` and ``past_base`` ends in BENCH FAIL, and the only errors are
the revision reads::

  18 REVISION reads revision 3, the model is of revision 2
   1 REVISION reads 56510003

No other error was printed. ``past_base`` now sends the class 7 frame in time::

  past_base: port 5 frame 1 (class 7) started 126 ns after its window opened, bound 4767 ns
  past base: the class 7 frame started 126 ns after the window end that the scan cut short

The review records 15,172 ns for that frame on the respin RTL (entry D3). The
workload run gives ``line_rate_pct`` 100.0 and the latency run
``latency_cycles`` 7. The runs will pass once the bench carries the model of
revision 0x03.
