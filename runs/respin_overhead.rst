Respin: guard-band overhead and revision
========================================

The first change of the respin sets the guard-band overhead from 0 to 20 bytes
and the revision from 0x01 to 0x02. Both values come from ECO constants, so the
change moves tie connections and uses no spare gate. The figures below are from
run ``signoff_v11``: ``make signoff`` on a clean clone of commit ``750472c``,
in which ``flow/respin_overhead.tcl`` ran on that run's routed base, the
layout with buffers at the output pins (4 threads). Release 1.0's figures, on
the base of run ``signoff_release``, are given beside them.

Cause and fix
-------------

Bits 2 and 4 of the kept register ``u_queue.overhead_q`` move from the
constant's tie-low to a tie-high. The constant's own ``sg13g2_tiehi``
(``u_queue.u_overhead.u_high``) has no load in the base, so placement left it
at the die's south edge, far from the flops. The script takes the tie-high of
the nearest spare group for each bit instead, which on the new base is group
24 for bit 2 and group 33 for bit 4 (group 24 for both in release 1.0).

In the read multiplexer, bit 0 of the revision is the AND of the read select
and the revision's tie-high (gate ``_042940_``). Bits 1 to 7 share one AND
gate of the select and the revision's tie-low (``_042945_``). Bit 1 is taken
off that shared gate and onto the select's buffered copy, which is what the
AND gives with a high tie. Bit 0 moves from the tie-high to the nearest
tie-low. On the new base that is the revision's own tie-low, 46 um from the
gate. In release 1.0 it lay 75 um away, and the tie-low of spare group 242
was taken.

::

  respin: u_queue.overhead_q\[2\]$_DFF_PP0_/D from _026091_ to spare_24_tie_high (overhead bit 2 to 1)
  respin: u_queue.overhead_q\[4\]$_DFF_PP0_/D from _026091_ to spare_33_tie_high (overhead bit 4 to 1)
  respin: _042940_/A2 from _004777_ to _004783_ (revision bit 0 to 0)
  respin: _042946_/B1 from _004784_ to net21878 (revision bit 1 to 1, the shared gate's other input)
  respin: 7 nets to route again: _004777_ _004783_ _004784_ _026091_ net21878 spare_24_tie_high spare_33_tie_high
  respin: 94398 cells, none added, removed or moved
  respin: 0 spare gates and flops and 2 spare ties used

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Use
   * - ``spare_24_high``
     - 1834.56, 451.71
     - tie-high of bit 2 (flop at 1834.08, 510.30)
   * - ``spare_33_high``
     - 1886.88, 538.65
     - tie-high of bit 4 (flop at 1840.32, 506.52)
   * - ``u_regfile.u_revision.u_low``
     - 1225.92, 1485.54
     - tie-low of revision bit 0 (gate ``_042940_`` at 1272.00, 1489.32)

The seven nets were routed again by the incremental global route and the
detailed router, on Metal1 to Metal5. ``_004777_``, which lost its last
load, has no wire. The route ended with 0 violations and 0 antenna
violations.

Results
-------

Slow corner, extracted wires of each final report (``make respin-timing``). The
respin column is the finished respin, after both changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
     - Release 1.0 base / respin
   * - Worst setup slack, whole design
     - +0.597 ns
     - +0.597 ns
     - +0.590 / +0.590 ns
   * - Total negative slack
     - 0
     - 0
     - 0 / 0
   * - Worst hold slack at the slow corner
     - +0.216 ns
     - +0.216 ns
     - +0.211 / +0.211 ns
   * - Setup slack through ``overhead_q[2]`` / ``overhead_q[4]``
     - +5.872 / +6.237 ns
     - +5.876 / +6.241 ns
     - +5.747 / +6.185 ns (respin)
   * - Setup slack through the gate of revision bit 0 / bit 1
     - +8.508 / +7.418 ns
     - +8.508 / +7.399 ns
     - +8.744 / +7.557 ns (respin)
   * - Spare gates and flops used
     -
     - 0 (two spare ties)
     - 0 (two spare ties)
   * - Layers below Metal1 that differ (``make respin-xor``)
     -
     - 0 of 237
     - 0 of 237
   * - Route violations after the change
     - 0
     - 0
     - 0

These slacks are read on the final report's own extraction at nominal
capacitance, so they stand above the sign-off's figures, which scale the
capacitance by 1.12 at the slow corner (+0.314 ns for the whole design).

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
