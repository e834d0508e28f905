Third stepping: window-end resend on the respin layout
======================================================

The third stepping (revision 0x03) adds ``eco/resend.patch`` in metal only on
the routed layout of the respin. Each port's mode bit 0 records a late step,
and the step after it sends every class that is open until a window end once
more, so a window end that a skipping scan cut short is replaced by the later
one. Revision bit 0 goes back from the tie-low to the tie-high. The logic and
its spare count are derived in ``runs/rev3_spares.rst``.

``flow/rev3_resend.tcl`` (``make rev3``) runs on
``build/flow/results/vqm/respin/6_final.odb``, the respin with its metal fill
as ``flow/respin.mk`` builds it. The content stamps of every base and respin
stage in that build match the sources of this branch, so neither was built
again. The figures below come from the run of commit ``11efd4e`` with 4
threads, in which the ECO, fill, final report and GDS took under a minute.
Commit ``c1416d0`` changes only an error message of the script, and its run
wrote the same DEF. ``make rev3-views`` then wrote the hand-off views in
``build/flow/views_rev3/``, which no check has read.

Mapping
-------

The script finds every net by the netlist's structure. Per port it reads the
late flop ``u_gate.late[p]`` and the mode flops ``u_gate.mode[2p]`` and
``u_gate.mode[2p+1]``, takes the step as the select at input B1 of mode bit
1's D logic, and follows the late flop's output through its gates, inverters
and buffers to the go_late copies and the eight class NAND3 gates. It stops
with an error where a flop, pin or driver is missing, or where a port has
other than eight class gates. Run a second time on its own result, it stops
on port 0 with no class gate on go_late, and on the base layout it stops
because revision bit 0 already reads 1. Neither run wrote a layout.

Each port then takes one free spare group within 140 um of the centre of the
cells that its gates join, at the least summed distance over all eight ports.
The groups are those of ``runs/rev3_spares.rst``:

====  =============  ===================================  ==========================  ====================
Port  Group          Gates                                go_late copy (XOR2 input)   Cells to centre (um)
====  =============  ===================================  ==========================  ====================
0     ``spare_137``  mux2, NAND2, XOR2                    ``_011283_``, inverted      91.7 to 102.7
1     ``spare_147``  mux2, NAND2, XOR2                    ``_011371_``, inverted      91.6 to 102.6
2     ``spare_158``  mux2, NAND2, XOR2                    ``_011451_``, inverted      50.4 to 57.8
3     ``spare_148``  mux2, NAND2, inverter, XOR2          ``_011522_``, true          35.8 to 46.9
4     ``spare_136``  mux2, NAND2, inverter, XOR2          ``_011620_``, true          38.8 to 49.8
5     ``spare_129``  mux2, NAND2, XOR2                    ``_011661_``, inverted      42.9 to 54.0
6     ``spare_130``  mux2, NAND2, inverter, XOR2, NOR2    ``_011735_``, true          23.5 to 34.6
7     ``spare_135``  mux2, NAND2, XOR2                    ``_011809_``, inverted      131.7 to 142.8
====  =============  ===================================  ==========================  ====================

The distance is Manhattan, from each cell of the group to the centre of the
port's joined cells. The reach is judged at the group's mux2, so the NAND2 of
port 7 lies 2.8 um beyond it. The places are listed in
``build/flow/reports/vqm/rev3/resend.cells``. The connections are the same on
every port:

===========  ===================================================================
Spare cell   Connection
===========  ===================================================================
mux2         S on the step, A0 on the old D net of mode bit 0, A1 on the late
             flop; X (``u_gate.resend_mode_next_p``) into the D of mode bit 0
NAND2        the step and mode bit 0, giving ``u_gate.resend_n_p``
inverter     ports 3, 4 and 6: ``u_gate.resend_p`` from the NAND2
XOR2         the NAND2 (or the inverter) and the go_late copy, giving
             ``u_gate.late_or_resend_p`` into input A of the eight class NAND3
             gates, which leave their go_late net
NOR2         port 6: ``u_gate.resend_step_p``, the step for the mux2 and the
             NAND2, from the inverted step ``_004151_`` and the group's tie-low
===========  ===================================================================

Fanout of the step
------------------

The first run of the script took each input from the copy of its net whose
driver lay nearest, as the respin's scripts do. The sign-off's electrical
check then failed on fanout in every mode and corner::

  fail fanout/func/slow_1p08V_125C: 7 pins over; worst _049902_/Y 10 (at most 8), rebuffer23229/X 10 (at most 8)

The seven pins drive copies of the step, which already had 7 or 8 loads and
took the mux2 and the NAND2 of their port. Setup, hold, slew and capacitance
passed. The spare count of ``runs/rev3_spares.rst`` did not look at the loads
of the step.

The script now takes each input from the nearest copy of its net, through
buffers and inverters from the root of the net's buffer tree, that has room
for one more load under the limit of 8, and stops when none has. Ports 2, 4
and 7 then take their step from other copies. On port 6 the step
``_011742_`` and its two copies drive 8 loads each, while the inverted step
``_004151_`` drives 6. The group's NOR2, with one input on its tie-low,
inverts ``_004151_`` into a local step for the mux2 and the NAND2. The change
takes 28 spare gates in place of 27, and no net of the layout drives more
than 8 loads besides the spare groups' tie-low nets, as in the respin.

Revision
--------

The revision's read gate of bit 0 moves back to the ECO constant's own
tie-high, which lies within the 70 um reach of the respin's tie rule::

  rev3: revision to 0x03
  respin: _042940_/A2 from _004783_ to _004777_ (revision bit 0 to 1)

Route
-----

Ninety-one nets were routed again, 28 of them new. The others are the nets
that the spares' inputs left (the groups' tie-low nets) or joined (step, late,
mode bit 0, the old D of mode bit 0 and the go_late copies), the go_late nets
that the class gates left, and both revision ties. The detailed route went
from 10 violations after its first pass to 0, and the antenna check found no
violation. No cell was added, removed or moved: 94,398 cells keep their
master, place and orientation. Seven go_late copies that fed only class
gates, such as the inverter output ``_011285_`` of port 0, are left without
a load.

The respin's 577,594 fill shapes were taken out before the route, and
``flow/metal_fill.tcl`` filled the layout again after it. The cover of each
layer lies within 0.01% of the die of the respin's (Metal1 4.43%, Metal5
29.28%, TopMetal1 28.34%).

Results
-------

Slow corner, extracted wires of each final report (``make rev3-timing``).
Each row gives the worst slack through the listed cells. A spare cell has no
timed path on the respin.

.. list-table::
   :header-rows: 1

   * - Cells
     - Setup, respin
     - Setup, third stepping
     - Hold, respin
     - Hold, third stepping
   * - Whole design
     - +0.571 ns
     - +0.571 ns
     - +0.229 ns
     - +0.230 ns
   * - Spare gates of the eight ports (28)
     - unconstrained
     - +2.784 ns (port 2)
     - unconstrained
     - +0.747 ns
   * - Class NAND3 gates (64)
     - +4.040 ns (port 5)
     - +2.784 ns (port 2)
     - +0.725 ns
     - +0.721 ns
   * - Mode bit 0 flops (8)
     - +2.578 ns
     - +2.505 ns
     - +0.392 ns
     - +0.463 ns
   * - Revision read gate ``_042940_``
     - +8.500 ns
     - +8.500 ns
     - +0.768 ns
     - +0.760 ns

The class gates of each port lose 0.9 to 2.3 ns of setup slack, because
go_late now passes the XOR2 and the wire to the spare group and back. Port 2
loses most (+5.042 to +2.784 ns). The whole design's worst paths do not pass
the change.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layers below Metal1 that differ from the base (``make rev3-xor``)
     - 0 of 237 (11 drawn, 226 empty in both)
   * - Spare gates and flops of the change alone (``make rev3-spares``)
     - 28, limit under 30
   * - Spare gates and flops of all three changes (``make rev3-spares``)
     - 35, limit under 36
   * - Spare count with a gate missing from the change's list
       (``make rev3-spares-probe``)
     - FAIL, as it must
   * - Route violations, antenna violations
     - 0, 0

The change alone is held to the requirement's bar of under 30 for a
stepping, and leaves out the 7 spares of the respin's lists. All three
changes together are held to the respin's 7 and the change's 28, so that a
gate beyond them fails. The three together fail the requirement's limit of
30, which applies to the second stepping's two changes only::

  check respin spares: PASS, 28 spare gates and flops, under 30
  check respin spares: PASS, 35 spare gates and flops, under 36
  check respin spares: FAIL, 35 spare gates and flops, the limit is under 30

The count that leaves out the earlier changes also fails when a spare of their
lists is not in use, as it did when the third stepping's list was given as
an earlier change on the respin layout.

Equivalence
-----------

``signoff run signoff/vqm_rev3.toml --only equiv`` proved the routed netlist
of the third stepping equal to the synthesized netlist of the patched RTL
(``make rev3-synth``), with ``scan_en`` at 0 and the scan outputs left out.
It passed on the first run of the script as well as on the layout above::

  PASS  equiv        6 of 6 items passed, 45 s

It proved 236 of 236 outputs, and the next state, clock and reset of 14,374 of
14,374 registers.

Sign-off of the layout
----------------------

``signoff run signoff/vqm_rev3.toml --only
frozen,routing,antenna,drc,lvs,slack,electrical`` on the layout above, with 4
jobs, took 71 minutes, most of it in ``drc``::

  SIGNOFF PARTIAL vqm_rev3 (not signed off): 6 passed; open: drc; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - PASS: 0 cells added, removed, resized or moved against the base;
       base layers, placement, clock tree, ports, pins, pin order, outline,
       TopMetal1, TopVia1 and TopMetal2 unchanged; 132 nets with changed
       wires for the three changes together
   * - ``routing``
     - PASS: 0 violations, opens or shorts among 73,617 signal nets
   * - ``antenna``
     - PASS
   * - ``slack``
     - PASS: setup +0.314 ns (func, slow, BIST data into the gate-list
       macro), hold +0.009 ns (func and shift, fast, register port scan
       hop), the respin's figures
   * - ``electrical``
     - PASS: 19 of 19 slew, capacitance and fanout items
   * - ``lvs``
     - PASS: 14 of 14 items, the macros as the kit's black boxes
   * - ``drc``
     - OPEN: 8 markers of six density rules (AFil.g, M2.j, M2Fil.h,
       M3Fil.h, M4Fil.h, TM2.c), each listed in ``signoff/pending`` for every
       revision with its figure and cause; no marker of any other rule of
       the 862 that ran

The first run of the script had the same results in ``antenna`` and
``slack``, and failed ``electrical`` on fanout, as described above. It was
stopped before ``routing``, ``drc`` and ``lvs`` finished.

What failed or went unchecked
-----------------------------

- The first layout failed the sign-off's fanout check on seven copies of
  the step, which the script now avoids (Fanout of the step).
- ``drc`` is open on the six density rules of ``signoff/pending``, as for
  the base and the respin.
- ``make rev3-timing`` timed the slow corner only, on the flow's own
  extraction. The sign-off's ``slack`` check timed every corner of both
  modes on the finished layout.
- In these runs the ``rtl`` check and the whole sign-off of the third
  stepping were not run, nor the scan shift and four-state simulations.
  Later runs made them: run ``signoff_v13_rev3_record`` ran the whole
  sign-off (SIGNOFF OPEN with only the density rules open, ``rtl``, gate-level
  simulation, crossings, the grid, IR drop and power passing), and ``make
  rev3-checks`` passed the scan shift of the routed netlist and the four-state
  simulation of the RTL (``runs/signoff_v13.rst``).
