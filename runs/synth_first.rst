First synthesis of the complete RTL
===================================

The complete RTL (commit ``5154925``, all nineteen sources of ``design.json``)
was synthesized with ``make synth`` at the slow corner, with the functional
constraints and every register kept under its source name. It meets the
11.111 ns clock by the synthesis estimate, with 0.20 ns to spare, but it is
more than twice the planned size.

==============================  ==============  ==========
Figure                          Plan            Measured
==============================  ==============  ==========
Cells (macros aside)            about 31,000    65,432
Registers                                       16,501
Cell area                       0.65-0.75 mm2   1.272 mm2
Macro area                      2.96 mm2        2.959 mm2
==============================  ==============  ==========

Registers make up a quarter of the cells. By instance name they sit in the
queue engine (8,788), gate control (3,491), register file (1,120), egress read
(909), egress pick (767), ingress (624), stream filter (486), BIST access (176)
and register port (136). The 426 clock gates that the RTL instantiates are kept.

Queues per port
---------------

``make synth-sizes`` synthesizes the same RTL at each accepted queue count.

================  ========  =========  ===========  ==================
QUEUES_PER_PORT   Cells     Registers  Area (mm2)   Estimated slack
================  ========  =========  ===========  ==================
4                 51,697    14,064     1.048        0.03 ns
5                 54,403    14,581     1.096        0.33 ns
6                 57,609    15,221     1.149        0.20 ns
7                 61,248    15,861     1.209        0.27 ns
8                 65,432    16,501     1.272        0.20 ns
================  ========  =========  ===========  ==================

Each step of QUEUES_PER_PORT adds one queue to each of the eight ports and about
3,400 cells, some 430 a queue. No accepted value comes near 31,000 cells:
4 queues per port is the nearest, at 51,697. The outline below follows from
the count at 8 and is derived again when the value is chosen.

Outline
-------

With 1.272 mm2 of cells the 53% rule gives a core of 2,678.40 x 2,060.10 um
(5.518 mm2), against the 2.40 x 1.85 mm estimated from the planned size. The
bank block, the north row and the east column fit with about 200 um of height
to spare above the upper banks.

What was not checked
--------------------

The slack figures are the synthesis estimate, not a timing of a layout. The
sizes are those of one draw of the synthesis; small changes of the RTL move
them by a few hundred cells.
