Layout of the walk-list RTL
===========================

The walk list (commit ``37c158e``) changes the base netlist, so the base was
laid out again by the flow on the frozen outline, and the respin was made
again by its scripts on the new base. Synthesis gives 53,509 cells, 1.085 mm2,
54.1% of the outline (make check-floorplan), against 54,327 cells before.

Global route
------------

The first global route (run ``grt_v17``) ended at 667 tracks of overflow,
over the limit of 500, although the main route left only 173. The repair
behind the route had to mend 1.4 ns of setup after the tree, resized 1,108
cells and added 1,724 hold buffers. The worst paths were gate control's scan
of the window ends, from ``u_gate.scan_port`` and ``u_gate.scan_time`` to the
window-end registers and their clock gates. The placer had put about 750 of
gate control's cells, mostly window-end registers, in the 60 um input strip
along the west edge, down to the south edge, where the layout of the earlier
RTL had none below 1,200 um. Counted on the databases after the tree:

=========================  ============  ===========  ===================
``u_gate`` cells at x      Earlier RTL   This RTL     This RTL, strip at
under 400 um                                          half density
=========================  ============  ===========  ===================
y from 1,200 to 1,400 um   102           152          0
y under 1,200 um           0             601          1
=========================  ============  ===========  ===================

Three tries that did not address the spill were not kept:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Try
     - Main route
     - End of stage
     - Result
   * - scan chains with the flops of each clock gate together
       (``grt_v17_scan_gates``)
     - 3,306
     - 2,990
     - hold endpoints at the tree fell from 1,619 to 534, but the chains
       ran long wires along the west edge
   * - the same within 200 um of each 50 um band
       (``grt_v17_scan_segment``)
     - 204
     - 1,689
     - setup -4.59 ns at the end of the stage
   * - hold margin 0.05 ns in the global-route repair
       (``grt_v17_hold_half``)
     - 173
     - 713
     - 614 hold buffers, but the setup repair still resized 1,108 cells

A detailed route of the 667-track global route with a one-off limit of 700
(run ``route_v17_spill``) still had 4,062 violations after 11 iterations and
about 100 minutes, most of them in the input strip and under the stream
table, and was stopped.

``flow/floorplan.tcl`` now holds the input strip, below the top of the upper
banks, to half density with a partial placement blockage. The input stage
still fits, and gate control stays in the north band. The global route then
ended at 324 tracks (239 after the main route), with 583 hold buffers and
setup -1.12 ns at its end (run ``grt_v17_strip``).

Detailed route
--------------

The detailed route of that global route at 14 threads fell from 47,927
violations after the first iteration to 310 after the seventeenth, in 121
minutes, where the router stopped its first call:

::

  [WARNING DRT-9910] 310 violations are left after 17 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more room at the places above: a lower density or more padding, a larger die, or more layers. A further call goes on from these wires and may close the route.

The flow's antenna repair then added 433 jumpers and 21 diodes, and the next
call stood at 832 violations when the run was stopped, so the
layout has no routed database, views or sign-off. The first iteration of the
layout of commit ``1e67620`` had 18,209 violations at 433 tracks of
global-route overflow, so the overflow did not foretell the detailed route
here.

Of the last 832 violations, 540 lie in the 50 um strip along the north edge
above the link and free-cell macros (x from 1,800 to 2,000 um and from 2,500
to 2,600 um). The named nets there are mostly the BIST captures of the
free-cell and link macros (``u_queue.free_a_data``,
``u_queue.free_read_data``, ``u_queue.link_read_data``), the register file's
write data and counters, the BIST's macro write data and the new queue of
released frames (``u_queue.release_last``); most of the rest are nets of
buffers that the repairs added. The next layout needs more room there, as
the router says.

A try that also held the north strip over the link and free-cell macros to
half density (run ``grt_v17_north``, not kept) ended its global route at 185
tracks, but the first iteration of its detailed route left 78,696
violations, against 48,633 for the kept layout timed the same way, so less
cell area in that strip is not the room that the router asks for.
