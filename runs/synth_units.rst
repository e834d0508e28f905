Cells by unit
=============

The requirements estimate about 31,000 cells. At 4 queues per port, the
accepted value nearest that figure, the synthesized netlist of commit
``43cd2ff`` has 52,211 cells besides the macros, 1.68 times the estimate. This
run splits the count by unit, so that the plan's size rests on measured
figures rather than on estimates.

Runs
----

Three syntheses of commit ``43cd2ff`` at the slow corner, with the functional
constraints and the project's synthesis script:

* ``make synth FLOW_THREADS=4``, the flat netlist of the flow: 52,211 cells,
  14,350 registers, 332 clock gates, 1.066 mm2.
* The same script with every module kept as a level of its own, the logic
  optimized across the borders and then grouped into the modules. It has
  53,189 cells. The 978 more are buffers at the module borders. Every other
  cell type has exactly the count of the flat netlist, so the unit counts
  below leave buffers out and take them from the flat netlist.
* The same script without keeping every register: 50,088 cells.

The second and third runs were made from the build folder, with one setting
added or removed. They are not make targets.

Registers are counted by instance name in the flat netlist's register record,
whose names are those of the RTL. The RTL declares 14,362 register bits, and
synthesis removed 12 unread bits of ``u_queue.count_prev_mask``.

Results
-------

======================  =========  ===========  ======  ======
Unit                    Registers  Clock gates  Logic   Cells
======================  =========  ===========  ======  ======
``u_queue``             6,377      168          13,994  20,539
``u_gate``              3,531      88           6,442   10,061
``u_pick``              794        16           3,249   4,059
``u_filter``            510        0            2,832   3,342
``u_regfile``           1,234      58           1,546   2,838
``u_read``              964        0            1,582   2,546
``u_ingress``           624        0            1,477   2,101
``u_bist``              176        0            559     735
``u_regport``           136        2            9       147
reset synchronizers     4          0            0       4
between the units       0          0            2,769   2,769
buffers, all units                                      3,070
total                   14,350     332          34,459  52,211
======================  =========  ===========  ======  ======

"Between the units" is logic that synthesis shares across unit borders. Of the
3,261 cells at the top level of the second run, buffers included, about 1,970
join the queue engine, the pick and the egress read, and about 610 serve the
BIST read-back. Logic includes the 17 tie cells.

Within the queue engine, 2,176 registers hold the gate state and window end of
the 64 port-class pairs, 1,120 the guard-band deadline and state of the 32
queues, 1,504 the queue state (count, occupancy, ring indexes and the head
copy), 448 the eight-entry enqueue FIFO, and 1,129 the memory interfaces, the
prefetch, the free walker and the reference counts. Gate control holds 2,048
registers of window ends, 768 of per-port entry and cycle times, and 715 of
list-scan state. The register file holds 856 registers of port settings, 160
of counters, 144 of the read path (selects, group words, read data) and 49 of
the copied access.

Register read
-------------

Commit ``43cd2ff`` splits the register read multiplexer over two core cycles.
Against the parent RTL (commit ``9b7b661``, which ``signoff_rows`` routed) it
adds 229 cells:

==============================  ===========  ===========
Figure                          ``9b7b661``  ``43cd2ff``
==============================  ===========  ===========
Cells                           51,982       52,211
Registers                       14,262       14,350
Clock gates                     331          332
Cell area (um2)                 1,059,627    1,065,752
Longest path into the read      2.14 ns      1.93 ns
data, ideal wires
Longest path into a group       (none)       1.70 ns
word, ideal wires
Worst slack, synthesis          -3.050 ns    -2.585 ns
==============================  ===========  ===========

The synthesis report lists only the 20 worst paths, all in gate control and
the pick in both runs. The read paths were timed on both netlists with the
layout tool's timer, ideal clocks and no wires. Before, the longest ran from
``u_regfile.word_select[2]`` through 11 cells into ``access_rdata[8]``. After,
no select reaches the read data, and the longest path into it comes from the
access state. These figures leave out the wire that made the routed path fail
(-0.428 ns in ``signoff_rows``). The worst synthesis slack moved with the
draw, at endpoints outside the register file.

What was not checked
--------------------

No layout of commit ``43cd2ff`` was made, so the routed slack of the read path
is not measured. How the requirements' estimate was made is not recorded, so
the split above is of the design only.
