Respin: guard-band overhead and revision
========================================

The first change of the respin sets the guard-band overhead from 0 to 20 bytes
and the revision from 0x01 to 0x02. Both values come from ECO constants, so the
change moves tie connections and uses no spare gate. ``flow/respin_overhead.tcl``
ran on the base routed layout of commit ``9b7b661`` (``make respin``, 4 threads).

Cause and fix
-------------

Bits 2 and 4 of the kept register ``u_queue.overhead_q`` move from the
constant's tie-low to a tie-high. The constant's own ``sg13g2_tiehi``
(``u_queue.u_overhead.u_high``) has no load in the base, so placement left it
at the die's south-west corner, about 1,700 um from the flops. The script
therefore took the tie-high of the nearest spare group, ``spare_68_high``,
whose flop already follows ``overhead_q[4]`` on its scan chain.

The revision's tie-low feeds one AND gate with the read select
``u_regfile.global_select[0]``, and that gate feeds bits 1 to 7 of the read
multiplexer. Bit 1 is taken off the shared gate and onto the select itself,
which is what the gate gives with a high tie. Bit 0 moves from the tie-high
to the tie-low of the same constant.

::

  respin: u_queue.overhead_q\[2\]$_DFF_PP0_/D from _025729_ to spare_68_tie_high (overhead bit 2 to 1)
  respin: u_queue.overhead_q\[4\]$_DFF_PP0_/D from _025729_ to spare_68_tie_high (overhead bit 4 to 1)
  respin: _041808_/A2 from _004429_ to _004637_ (revision bit 0 to 0)
  respin: _042016_/B1 from _004638_ to u_regfile.global_select\[0\] (revision bit 1 to 1, the shared gate's other input)
  respin: 94013 cells, none added, removed or moved

Six nets were routed again with the incremental global route and the detailed
router, on Metal2 to Metal5. The route ended with 0 violations and 0 antenna
violations.

Results
-------

Slow corner, extracted wires of each final report (``make respin-timing``).
The respin column is the finished respin, after both changes, since the first
change alone gets no final report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - Worst setup slack, whole design
     - +0.198 ns
     - +0.097 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack at the slow corner
     - +0.192 ns
     - +0.233 ns
   * - Setup slack through ``overhead_q[2]`` / ``overhead_q[4]``
     - +5.373 / +5.786 ns
     - +5.370 / +5.772 ns
   * - Setup slack through the bit 0 / bit 1 entry gate
     - +3.105 / +3.080 ns
     - +3.367 / +3.011 ns
   * - Spare gates and flops used
     - 
     - 0 (one spare tie-high)
   * - Layers below Metal1 that differ (``make respin-xor``)
     - 
     - 0 of 237
   * - Route violations after the change
     - 0
     - 0

The whole-design loss of 0.101 ns is on ``u_regfile.access_rdata[0]``, the
register read path that the base already misses at sign-off. The detailed
router moved wires of nets that it was not given to make way for the second
change's nets beside the register file (``runs/respin_refusal_flag.rst``).

The same script ran on the routed layout of the split read multiplexer (RTL
of ``ae48f3b``, a scratch build of the main line with the count-macro strip).
There the constant's own tie-low lay more than 70 um from bit 0's pin, so
that bit took the tie-low of spare group 242, and bit 1 took the buffered
read select ``net21909``. The overhead took the tie-high of group 33.

What was not checked
--------------------

The fast corner was not timed here. The equivalence with the patched RTL and
the rest of the sign-off are judged on the whole respin, after the second
change (``runs/respin_refusal_flag.rst``).
