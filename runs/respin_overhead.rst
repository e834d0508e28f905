Respin: guard-band overhead and revision
========================================

The first change of the respin sets the guard-band overhead from 0 to 20 bytes
and the revision from 0x01 to 0x02. Both values come from ECO constants, so the
change moves tie connections and uses no spare gate. The figures below are from
run ``signoff_release``: ``make signoff`` on a clean clone of commit
``eda8c32``, in which ``flow/respin_overhead.tcl`` ran on that run's routed
base (4 threads).

Cause and fix
-------------

Bits 2 and 4 of the kept register ``u_queue.overhead_q`` move from the
constant's tie-low to a tie-high. The constant's own ``sg13g2_tiehi``
(``u_queue.u_overhead.u_high``) has no load in the base, so placement left it
at the die's south edge, about 870 um from the flops. The script takes the
tie-high of the nearest spare group instead.

In the read multiplexer, bit 0 of the revision is the AND of the read select
and the revision's tie-high (gate ``_042940_``). Bits 1 to 7 share one AND
gate of the select and the revision's tie-low (``_042945_``). Bit 1 is taken
off that shared gate and onto the select's buffered copy, which is what the
AND gives with a high tie. Bit 0 moves from the tie-high to the nearest spare
tie-low, since the revision's own tie-low lies 75 um from the gate.

::

  respin: u_queue.overhead_q\[2\]$_DFF_PP0_/D from _026091_ to spare_24_tie_high (overhead bit 2 to 1)
  respin: u_queue.overhead_q\[4\]$_DFF_PP0_/D from _026091_ to spare_24_tie_high (overhead bit 4 to 1)
  respin: _042940_/A2 from _004777_ to spare_242_tie_low (revision bit 0 to 0)
  respin: _042946_/B1 from _004784_ to net21877 (revision bit 1 to 1, the shared gate's other input)
  respin: 6 nets to route again: _004777_ _004784_ _026091_ net21877 spare_24_tie_high spare_242_tie_low
  respin: 96464 cells, none added, removed or moved
  respin: 0 spare gates and flops and 2 spare ties used

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Use
   * - ``spare_24_high``
     - 1834.56, 451.71
     - tie-high of bits 2 and 4 (flops at 1826.88, 510.30 and 1827.84, 506.52)
   * - ``spare_242_low``
     - 1311.84, 1472.31
     - tie-low of revision bit 0 (gate ``_042940_`` at 1334.88, 1477.98)

The six nets were routed again by the incremental global route and the
detailed router. Their wires lie on Metal1 to Metal5 (read from the respin's
DEF), and ``_004777_``, which lost its last load, has none. The route went
from 2 violations to 0 and ended with 0 antenna violations.

Results
-------

Slow corner, extracted wires of each final report (``make respin-timing``). The
respin column is the finished respin, after both changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - Worst setup slack, whole design
     - +0.590 ns
     - +0.590 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack at the slow corner
     - +0.211 ns
     - +0.211 ns
   * - Setup slack through ``overhead_q[2]`` / ``overhead_q[4]``
     - +5.718 / +6.172 ns
     - +5.747 / +6.185 ns
   * - Setup slack through the gate of revision bit 0 / bit 1
     - +8.747 / +7.579 ns
     - +8.744 / +7.557 ns
   * - Spare gates and flops used
     -
     - 0 (two spare ties)
   * - Layers below Metal1 that differ (``make respin-xor``)
     -
     - 0 of 237
   * - Route violations after the change
     - 0
     - 0

The sign-off lines of the whole respin, after both changes, are in
``runs/respin_refusal_flag.rst``.

Earlier forms
-------------

The same script ran on the routed bases of commit ``9b7b661`` and of a
scratch build of the split read multiplexer. It took other spare ties there
(groups 68, 242 and 33), by the same distance rule.

What was not checked
--------------------

The fast corner was not timed by ``make respin-timing``. The sign-off's slack
check times every corner of both modes on the finished respin.
