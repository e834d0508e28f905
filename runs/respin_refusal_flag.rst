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
layout, and rebuilds the strobe from a spare NOR2 on the same nets.

The spare group is the free group nearest, by summed distance, to the pins
that the flag joins: the read pin of bit 8, ``u_regfile.wdata[8]``, the
refusal flop ``u_ingress.cell_refused`` and the strobe's two drivers. Group
141 gave the flop and four gates; its MUX2 being taken, the second MUX2 came
from group 235, 70 um away.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Function
   * - ``spare_141_nor2``
     - 1145.28, 1801.17
     - ``u_regfile.status_write``, rebuilt
   * - ``spare_141_nand2``
     - 1143.36, 1801.17
     - ``refused_clear_n = ~(status_write & wdata[8])``
   * - ``spare_141_mux2``
     - 1150.08, 1801.17
     - ``refused_keep = refused_clear_n ? flag : 0``
   * - ``spare_235_mux2``
     - 1164.00, 1865.43
     - ``refused_next = cell_refused ? 1 : refused_keep``
   * - ``spare_141_flop``
     - 1134.00, 1801.17
     - the flag; its reset moves from the group's tie to ``net29580``, a
       leaf of the core reset tree with room for one load
   * - ``spare_141_low``, ``spare_235_high``
     - beside their groups
     - the constants of the two MUX2 arms

The read gate ``_042441_`` of bit 8 moves from the ECO constant's tie-low to
the flop's output, which also stays on its scan chain. Fifteen nets were
routed again, among them the new nets ``u_regfile.status_write``,
``u_regfile.refused_clear_n``, ``u_regfile.refused_keep`` and
``u_regfile.refused_next``. The detailed route went from 9 violations to 0 and
ended with 0 antenna violations, and no cell was added, removed or moved.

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
     - +0.198 ns
   * - Worst hold slack at the slow corner
     - +0.192 ns
     - +0.192 ns
   * - Setup slack through the flag's gates
     - unconstrained
     - +3.847 ns
   * - Setup / hold slack through the flag flop
     - +9.976 / +0.410 ns
     - +4.512 / +1.251 ns
   * - Setup slack through the read gate of bit 8
     - +3.062 ns
     - +3.035 ns
   * - Spare gates and flops used (``make respin-spares``)
     - 
     - 5, with 0 from the first change; under 30
   * - Layers below Metal1 that differ (``make respin-xor``)
     - 
     - 0 of 237 (10 drawn)
   * - Sign-off ``frozen`` (``build/so-respin-frozen``)
     - 
     - PASS: 0 cells added, removed, resized or moved; base layers,
       placement, clock tree, ports, pins, TopMetal1, TopVia1 and TopMetal2
       unchanged; 327 nets with changed wires

The router moved the wires of 312 nets beyond the 15 that it was given, to
make way; those are metal-only changes that ``frozen`` counts and allows.

What failed or went unchecked
-----------------------------

The fast corner was not timed here. A whole sign-off of the respin was not
run; only ``frozen`` is recorded above. The refusal
event crosses from the ingress at (1209, 1504) um to the group at
(1164, 1865) um; its wire was not measured on its own.
