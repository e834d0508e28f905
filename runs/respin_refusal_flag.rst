Respin: sticky refusal flag
===========================

The second change adds the sticky flag of status bit 8, set when a cell is
refused because the free-cell FIFO is empty and cleared by a write of one to
that bit. It follows ``eco/refusal_flag.patch``:

::

  cell_refused_flag <= cell_refused | (cell_refused_flag & ~(status_write & wdata[8]))

with the flag reset by the core reset. ``flow/respin_refusal_flag.tcl`` ran on
the layout of the first change (``runs/respin_overhead.rst``), base commit
``9b7b661``, with ``make respin`` at 4 threads.

Cause and fix
-------------

The base keeps ``u_regfile.status_write`` through synthesis, but the layout
tool removed its NOR2 at the floorplan, since the net had no load
(``Removed 1 unused instances and 1 unused nets``). The script reads that
gate from the base's synthesized netlist, ``sg13g2_nor2_1 _075629_`` on the
nets ``_002709_`` and ``_002688_``, which keep their names and drivers in the
layout, and builds the strobe again from a spare NOR2 on the same nets.

The flag takes the free group nearest, by summed distance, to the pins that
it joins: the read pin of bit 8, ``u_regfile.wdata[8]``, the refusal flop
``u_ingress.cell_refused`` and the strobe's two drivers. Group 141 gave the
flop and the four gates of the plan. Its NOR2 being taken, the strobe's NOR2
came from group 235, 70 um away.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Function
   * - ``spare_235_nor2``
     - 1159.20, 1865.43
     - ``u_regfile.status_write``, built again
   * - ``spare_141_nand2``
     - 1143.36, 1801.17
     - ``refused_clear_n = ~(status_write & wdata[8])``, ``wdata[8]`` from its
       buffered copy ``net21975``
   * - ``spare_141_mux2``
     - 1150.08, 1801.17
     - ``refused_keep = flag ? refused_clear_n : 0`` (0 from ``spare_141_low``)
   * - ``spare_141_nor2``
     - 1145.28, 1801.17
     - ``refused_next_n = ~(cell_refused | refused_keep)``
   * - ``spare_141_inv``
     - 1146.96, 1801.17
     - ``refused_next``, into the flop
   * - ``spare_141_flop``
     - 1134.00, 1801.17
     - the flag; its reset moves from the group's tie to ``net29580``, a
       leaf of the core reset tree with room for one load

The read gate ``_042441_`` of bit 8 moves from the ECO constant's tie-low to
the flop's output, which also stays on its scan chain. Fifteen nets were
routed again, among them the new nets ``u_regfile.status_write``,
``refused_clear_n``, ``refused_keep``, ``refused_next_n`` and
``refused_next``. The detailed route went from 63 violations to 0 and ended
with 0 antenna violations, and no cell was added, removed or moved.

A first form took ``wdata[8]`` from the flop's own net, whose far end lies
about 1,000 um from group 141; sign-off then found that flop's output at
309.8 fF against its limit of 300 fF. Each input of the flag's gates now comes
from the buffered copy of its net whose driver lies nearest the gate, and the
capacitance misses fell back to the 12 of the count macro and its
neighbours.

Results
-------

Slow corner, extracted wires, ``make respin-timing``; a spare gate has no
timed path in the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - Worst setup slack, whole design
     - +0.198 ns
     - +0.097 ns
   * - Worst hold slack at the slow corner
     - +0.192 ns
     - +0.233 ns
   * - Setup slack through the flag's gates
     - unconstrained
     - +3.732 ns
   * - Setup / hold slack through the flag flop
     - +9.976 / +0.410 ns
     - +4.559 / +1.206 ns
   * - Setup slack through the read gate of bit 8
     - +3.062 ns
     - +2.989 ns
   * - Spare gates and flops used (``make respin-spares``)
     - 
     - 6, with 0 from the first change; under 30
   * - Layers below Metal1 that differ (``make respin-xor``)
     - 
     - 0 of 237 (10 drawn)

The whole-design loss is on ``u_regfile.access_rdata[0]``: the router moved
wires of nets that it was not given beside the register file, and the frozen
check counts 234 nets with changed wires where 21 were given to the two
changes. An earlier form of the flag (two mux2 cells, from the same groups)
left the slack at +0.198 ns, so the figure moves with the router's choices
and not with the logic.

Sign-off parts of ``signoff/vqm_respin.toml`` on this respin:

.. list-table::
   :header-rows: 1

   * - Group
     - Result (``build/so-respin-run4``, 4 threads)
   * - ``equiv``, ``rtl``, ``structure``, ``crossings``
     - PASS: the respin netlist equals the synthesized patched RTL and the
       patched RTL itself
   * - ``frozen``
     - PASS: 0 cells added, removed, resized or moved; base layers,
       placement, clock tree, ports, pins, pin order, outline, TopMetal1,
       TopVia1 and TopMetal2 unchanged; 234 nets with changed wires
   * - ``routing``, ``antenna``
     - PASS: no router marker, open or short; no antenna violation
   * - ``slack``
     - FAIL: setup -0.438 ns at ``u_regfile.access_rdata[0]`` from
       ``u_regfile.global_select[6]``, 2 of 30,533 endpoints, the base's
       read path (-0.428 ns at ``021af61``); hold +0.029 ns
   * - ``electrical``
     - FAIL: 14 slew and 12 capacitance misses at slow, worst
       ``u_queue.u_count.u_macro/B_BM[14]`` 1.889 ns and ``B_DOUT[12]``
       87.69 fF, the count-macro misses of the base layout of ``9b7b661``.
       The first form of the respin (``build/so-respin-layout``) had the same
       12 capacitance and 12 of the slew misses. The 2 new slew misses are
       ``_042967_/Y`` and ``rebuffer23764/A`` on net ``_005591_``, 2.712 and
       2.716 ns against 2.507, a net that the router moved and that the
       changes do not use

On the routed layout of the split read multiplexer (RTL of ``ae48f3b``, a
scratch build of the main line), the base synthesized the strobe as
``sg13g2_and2_1``, so the script built it from a spare NAND2 and inverter of
group 127. The flag took group 183, 7 spare gates and flops in all, the route
ended with 0 violations, and ``equiv``, ``rtl``, ``frozen`` and ``structure``
passed there too (``build/so-nb3``). There ``slack`` passed at +0.445 ns
(hold +0.084 ns), and ``electrical`` failed on 10 slew and 7 capacitance
misses at slow, worst ``load_slew30357/A`` 2.916 ns and ``rebuffer21308/X``
630.1 fF, none on a net of the changes; that base's own electrical run was
not repeated here. The XOR found no difference below Metal1 on that respin
either.

What failed or went unchecked
-----------------------------

The fast corner was not timed by ``make respin-timing``. A whole sign-off of
the respin was not run. The bench, coverage, mutants, gate-level simulation,
power, IR drop, DRC and LVS of the respin were not run here.
