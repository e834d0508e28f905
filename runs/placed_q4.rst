Placement at 4 queues per port
==============================

Four queues per port is the accepted value nearest the planned 31,000 cells,
so the flow was run at it (``make QUEUES_PER_PORT=4 place``) on the RTL of
commit ``d3b13f7`` with the working copy's edits to the pick and the queue
engine. Synthesis gave 51,601 cells of 1.049 mm2, and the 53% rule a core of
2,575.20 x 1,980.72 um. The checks of the placed design, of the floorplan and
scan targets, and the equivalence with the RTL at 4 queues per port passed.

=====================  =========  =========  =========  ==========  ===========
Run                    WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Cells (mm2)
=====================  =========  =========  =========  ==========  ===========
placed_q4              +0.276     0.000      -0.630     8,342       1.389
placed_q4_channel      -0.831     -16.757    -0.601     8,491       1.384
=====================  =========  =========  =========  ==========  ===========

The global route of ``placed_q4`` found its tightest area at the upper banks'
pin edge in the bank channel (185% of what detailed routing can fill, 11.7% of
the die above 100%). The core leaves 107 um of height beyond the planned bands,
which the floorplan gives to the strip under the north row. Given to the
channel instead (237 um, ``placed_q4_channel``), the overflow stayed the same,
the tightest area moved to the east column under the stream table (200%, 8% of
the die above 100%), and the worst slack fell by 1.1 ns, within the spread of
one placement to the next. The channel stays at 130 um.

The first equivalence run of this netlist failed: the reference had been
written at the RTL's default of 8 queues per port. The job now writes the
reference at the synthesized queue count, and the netlist was then proved
equal to the RTL.

What was not checked
--------------------

Timing rests on ideal clocks and placement-estimated wires, with hold not yet
repaired; overflow is that of a global route before the clock tree.
