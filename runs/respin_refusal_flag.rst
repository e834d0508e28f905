Respin: sticky refusal flag
===========================

The second change adds the sticky flag of status bit 8, set when a cell is
refused because the free-cell FIFO is empty and cleared by a write of one to
that bit. It follows ``eco/refusal_flag.patch``:

::

  cell_refused_flag <= cell_refused | (cell_refused_flag & ~(status_write & wdata[8]))

with the flag reset by the core reset. This record is of the layout of
release 1.1. On the present base the script builds the status write strobe
from a spare mux2 and a spare inverter instead of a NAND2 and an inverter
(``runs/relayout_v17.rst``, "Respin"). The figures below are from run
``signoff_v11``: ``make signoff`` on a clean clone of commit ``750472c``, in
which ``flow/respin_refusal_flag.tcl`` ran on the layout of the first change
(``runs/respin_overhead.rst``) with 4 threads. On the new base, with buffers
at the output pins, the change takes the same spare groups and places as in
release 1.0 (run ``signoff_release``); only the buffered nets that it taps
have other names.

Cause and fix
-------------

The base keeps ``u_regfile.status_write`` through synthesis, but the layout
tool removes its gate at the floorplan, since the net has no load. The script
reads that gate from the base's synthesized netlist (``sg13g2_and2_1
_077230_`` on the nets ``_005853_`` and ``_002143_``, which keep their names
and drivers in the layout) and builds the strobe again from a spare NAND2 and
inverter on the same nets.

The flag takes the free group nearest, by summed distance, to the pins that it
joins: the read gate of bit 8, the buffered copy of ``u_regfile.wdata[8]``,
the refusal flop ``u_ingress.cell_refused`` and the strobe's drivers. Group 184
gave the flop and the four gates of the plan. Its NAND2 being taken, the
strobe came from group 127.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Function
   * - ``spare_127_nand2``
     - 1143.36, 1619.73
     - ``status_write_n``, the strobe built again, inverted
   * - ``spare_127_inv``
     - 1146.96, 1619.73
     - ``u_regfile.status_write``
   * - ``spare_184_nand2``
     - 1208.16, 1521.45
     - ``refused_clear_n = ~(status_write & wdata[8])``, ``wdata[8]`` from
       its buffered copy ``net22107``
   * - ``spare_184_mux2``
     - 1214.88, 1521.45
     - ``refused_keep = flag ? refused_clear_n : 0`` (0 from
       ``spare_184_low``)
   * - ``spare_184_nor2``
     - 1210.08, 1521.45
     - ``refused_next_n = ~(cell_refused | refused_keep)``
   * - ``spare_184_inv``
     - 1211.76, 1521.45
     - ``refused_next``, into the flop
   * - ``spare_184_flop``
     - 1198.80, 1521.45
     - the flag; its reset moves from the group's tie-high to ``net29825``,
       a leaf of the core reset tree with room for one load

The read gate ``_042990_`` of bit 8 moves from the ECO constant's tie-low to
the flop's output, which also stays on its scan chain. Sixteen nets were
routed again, among them the new nets ``u_regfile.status_write``,
``status_write_n``, ``refused_clear_n``, ``refused_keep``,
``refused_next_n`` and ``refused_next``. Their wires lie on Metal1 to Metal5
(read from the respin's DEF). The detailed route went from 20 violations to
0 and ended with 0 antenna violations. No cell was added, removed or moved,
and 7 spare gates and flops were used.

Results
-------

Slow corner, extracted wires of each final report (``make respin-timing``).
A spare gate has no timed path in the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - Worst setup slack, whole design
     - +0.597 ns
     - +0.597 ns
   * - Worst hold slack at the slow corner
     - +0.216 ns
     - +0.216 ns
   * - Setup slack through the strobe's gates
     - unconstrained
     - +2.120 ns (release 1.0: +2.867 ns)
   * - Setup slack through the flag's gates
     - unconstrained
     - +2.120 ns (release 1.0: +2.650 ns)
   * - Setup / hold slack through the flag flop
     - +10.091 / +0.486 ns
     - +9.170 / +0.591 ns
   * - Setup slack through the read gate of bit 8
     - +7.763 ns
     - +7.763 ns
   * - Spare gates and flops used (``make respin-spares``)
     -
     - 7, with 0 from the first change; under 30
   * - Layers below Metal1 that differ (``make respin-xor``)
     -
     - 0 of 237 (10 drawn)

The final report's own slow-corner figure (+0.597 ns) reads better than the
sign-off's (+0.314 ns), which scales the capacitance by 1.12 at the slow
corner. The strobe and flag gates lie on one path, from ``u_regfile.addr``
(bit 5) through the strobe into the flag flop, which is why they share one slack.

Sign-off of the respin
----------------------

``signoff run signoff/vqm_respin.toml`` in the same run::

    SIGNOFF PASS vqm_respin: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``rtl``, ``equiv``
     - PASS: the respin netlist proved equal to the patched RTL and to its
       synthesized netlist, with ``scan_en`` at 0 and the scan outputs left
       out
   * - ``frozen``
     - PASS: 0 cells added, removed, resized or moved; base layers,
       placement, clock tree, ports, pins, pin order, outline, TopMetal1,
       TopVia1 and TopMetal2 unchanged; 40 nets with changed wires, where 23
       were given to the two changes
   * - ``routing``, ``antenna``
     - PASS: 0 violations, opens or shorts; no antenna violation
   * - ``slack``
     - PASS: setup +0.314 ns, hold +0.009 ns (func and shift, fast)
   * - ``electrical``
     - PASS: 0 slew, capacitance or fanout misses at any corner
   * - ``drc``, ``lvs``
     - PASS: 0 DRC markers; LVS clean
   * - ``ir``, ``power``
     - PASS: 0.090% on VSS; 59.74 mW on the workload
   * - ``record``
     - PASS: every main figure within its bar of the rows of
       ``runs/signoff.csv``

Earlier forms
-------------

On the base of commit ``9b7b661`` the flag took group 141 and the strobe a
NOR2 of group 235. A first form there took ``wdata[8]`` from the flop's own
net, whose far end lay about 1,000 um away, and sign-off found that flop's
output at 309.8 fF against its limit of 300 fF. Each input of the flag's gates
now comes from the buffered copy of its net whose driver lies nearest the
gate.

What was not checked
--------------------

The fast corner was not timed by ``make respin-timing``. The sign-off's slack
check times every corner of both modes on the finished respin.
