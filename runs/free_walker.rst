Free walker and finished-copy queues
====================================

The free walker's queue held 8 frames and its fill counted to 15. It was fed
by dropped frames and by every reference count that reached zero, and only
the parser bus was paused when it filled. The copies that the egress
finished kept coming, so the queue overflowed whenever the walker spent long
on one chain while short copies finished behind it. Holding the decrements
alone would have moved the overflow into the four-entry queue of finished
copies, whose writer, the egress, had no hold either.

Cause and fix
-------------

The walker frees a chain of n cells in 2n - 1 cycles, plus one cycle for each
link read of the pick, while a one-cell copy can finish every four cycles. A
dropped 2,100-byte frame (32 cells) therefore keeps the walker about 63
cycles, in which 16 short copies finish. Every queue now has a registered
hold that reaches its writer and a depth that covers what can still arrive
after the hold:

=====================  ========  ==========================  ================================
Queue                  Depth     Hold                        Pushes after the hold, at most
=====================  ========  ==========================  ================================
free walker            16        above 8: the decrements     8 (4 counts already read, 4
                                 stop and the parser bus     drops of beats already taken)
                                 pauses
finished copies        8         above 5: the pick grants    3 (the cell being read and the
                                 nothing                     grants of the two cycles before
                                                             the hold reaches the pick)
=====================  ========  ==========================  ================================

Each bound, and that of every other queue of the block (plan, "Queue
bounds"), is an immediate assertion at every push. Both new assertions
failed in the simulator on a copy of the RTL with the holds taken out and the
old depths as the bounds.

Runs
----

The runs used a directed testbench in the build folder, which is not kept,
and the sign-off's bench (run ``walker_fix``).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Case
     - Before
     - After
   * - failing input of the defect (32 long frames, 16 short frames behind a stopped egress, one 2,100-byte drop)
     - walker queue at 13 of 8, wrong bytes on port 6, ``FREE_CELLS`` 889 at the end
     - walker queue at most 9, finished copies at most 5, every byte correct, ``FREE_CELLS`` 1024
   * - 8 long frames finishing together with 96 short frames queued behind
     - overflow, run never finished
     - every hold engaged (grants held 392 cycles), walker queue at most 12, finished copies 7
   * - random mixes of long and 64-byte frames, 30% oversize frames, multicast, seeds 1 and 2
     - seed 1: overflow, 19 byte errors
     - pass, the walker's hold engaged for 7 cycles on seed 2
   * - sign-off bench, 12 runs
     - line rate 100%, latency 7
     - 16 of 16 items, line rate 100%, latency 7, no hold engaged in the workload (walker queue at most 3)
   * - ``FREE_CELLS`` settling, 244 cells held
     - no bound stated
     - 481 cycles against the bound of 2 x 244 + 24 = 512

The project's traffic bench (``make traffic``, ``runs/traffic_bench.rst``)
fails ``free_cells`` before the fix and passes all three cases after it.

Not checked
-----------

The directed testbench's own model of the buffer predicted some frames as
admitted that the block refused for want of a cell, with about 8,000 bytes
queued on every port, and reported that some frames left before others that
were accepted earlier. In the directed runs whose logs were kept, such
reports stand only in the runs of the RTL before the fix and of a copy of the
fixed RTL with its holds taken out, beside the overflow; the eight kept runs
of the fixed RTL (bursts, drops, multicast, the overflow cases, random mixes
with seeds 1 and 2, the workload) passed with every admitted frame sent and
none out of order. Whether earlier runs, whose logs were not kept, showed
them on the fixed RTL is not known, and the reports were not traced to the
block or to the model. The traffic bench checks that each port sends its frames in the
order they were accepted, and its random case passed with 1,500 frames a
part on the fixed RTL (run ``traffic_frames``). Timing of the new paths
(``copy_hold`` into the pick, ``walk_hold`` into the decrements) is judged by
the layout of this RTL, not here.
