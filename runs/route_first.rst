First route to GDS at 4 queues per port
=======================================

The RTL of commit ``fdcc67d`` (``QUEUES_PER_PORT`` = 4) was taken from
synthesis through placement, clock tree, global route, detailed route, fill
and the final report to a merged GDS with ``make gds``. The global route
overflowed, so the run went on with ``ACCEPT_OVERFLOW=1`` for a diagnostic
layout, with 4 threads. It is not a routable result: it was made so that the
whole sign-off could run once on a complete database and show every miss.

==================  ========  =========  =========  =========  ==========  ==========  ===========
Stage               Cells     WNS (ns)   TNS (ns)   Hold (ns)  Overflow    Violations  Area (mm2)
==================  ========  =========  =========  =========  ==========  ==========  ===========
placement           66,891    +0.526     0.000      -0.600                             1.393
clock tree          71,098    +0.833     0.000      +0.100                             1.451
global route        74,678    -0.143     -0.356     -0.579     81,809                  1.496
detailed route      74,678                                                 57,402      1.496
==================  ========  =========  =========  =========  ==========  ==========  ===========

Timing is the slow corner with placement or global-route wires and
propagated clocks after the tree. The final report did not time the layout:
extraction refused it (``RCX-0577``, 5,153 faults of the layout, the shorts
of the detailed route), so there is no SPEF from the flow. Area is that of the
standard cells without fill.

Clock tree
----------

The tree of ``clk`` has 14,336 sinks, 3,595 buffers and 8 to 15 levels, with
every net at 8 loads or fewer. Its registers are clocked from 2.277 to
2.448 ns at the slow corner, a spread of 171 ps; ``reg_clk`` has 138 sinks and
16 ps of spread. Every one of the 278 spare flops hangs on a leaf buffer of
the tree.

The first tree clocked two SRAMs after their capture flops, which ``make
check-clock`` reported:

::

  check clock: FAIL u_filter.u_table.u_macro/A_CLK is 0.020 ns later than its capture flop u_filter.stream_capture\[62\]$_DFF_P_
  check clock: FAIL u_ingress.u_bank3.u_macro/A_CLK is 0.038 ns later than its capture flop u_read.bank_capture\[232\]$_DFF_P_

Behind the tree, each SRAM clock pin that leads its earliest capture flop by
less than 0.1 ns now moves up the tree to a net with room under the fanout
limit. Three pins moved (stream table, banks 1 and 3), and every SRAM clock
now leads its capture flops by 0.103 to 0.796 ns. Setup and hold were then
repaired against the tree with the constraints read again (1,495 hold
buffers at a margin of 0.1 ns).

Global route
------------

With 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 held back,
the global route ends with an overflow of 81,809 tracks, 12% of the die above
what detailed routing can fill and the tightest area at 277%. A route with a
flat 15% on every layer still overflows by 24,972 tracks. Metal2 and Metal3
are 85% used, Metal4 57% and Metal5 35%.

The congestion map shows where the wires cannot pass. The macros cover 58%
of the core and close Metal2 to Metal4 above them, so over the bank block and
the north row only Metal5 runs, east to west. Every wire between north and
south must use the 60 um west strip, the 20 um gap between the bank columns,
the 40 um gaps in the north row or the 245 um column between bank 1 and the
descriptor macro. The strip between the upper banks and the north row, which
holds the interface registers of the link, free-cell and stream-table macros,
is open only at its ends.

================================  ===========
Area                              Overflow
================================  ===========
north strip, east to west         23%
east column, north to south       20%
west strip, north to south        14%
bank channel, east to west        8%
gaps in the north row             7%
bank column gap                   4%
elsewhere                         24%
================================  ===========

Two changes aimed at the largest causes were each placed, clocked and
globally routed again (without the repair at global route):

==================================================  ==========
Run                                                 Overflow
==================================================  ==========
as built                                            81,809
parser pins held within 220 um of the bank channel  83,215
and placement blocked in the gaps of the north row  80,557
==================================================  ==========

Neither moved the total by more than 2%: the pins moved the west strip's
wires into the channel, and the blocked gaps moved cells out of them but not
the wires through them. The rows are 84% full after placement and 90% after
repair at global route (1.496 mm2 of cells in 1.662 mm2 of rows). The 53%
rule counts the synthesized cells (1.055 mm2) against the core less macros
and keep-out (2.007 mm2), while scan, ties, spares, the tree and repair add
42% to the cells and the pin-edge halos and narrow gaps take 0.345 mm2 of
that room from the rows. A placement that leaves room for wires has none to
leave here.

To size that cause, the same netlist was placed, clocked and globally routed
again with the hooks of the later main line (without the repair at global
route), once with wider passages and twice in a larger outline, which the
53% rule does not allow and which served only as a measure:

============================================  ===========  =========  ==========
Run                                           Core (um)    Row fill   Overflow
============================================  ===========  =========  ==========
53%, as built                                 2580 x 1985  88%        81,064
53%, bank columns 60 um and north gaps 80 um  2580 x 1985             81,872
45% start utilization                         2668 x 2053  72%        62,547
35% start utilization                         2826 x 2174  55%        6,609
============================================  ===========  =========  ==========

Wider passages change nothing, and the overflow falls steeply only once the
rows have room: at 35% (a core 20% larger) 0.3% of the die remains above what
detailed routing can fill. The outline that the 53% rule gives cannot be
routed with this cell count and these reserves; the rule and the outline are
matters of the specification, for a decision there.

Detailed route
--------------

The router took 15 minutes and stopped with 57,402 violations, since one
start left that many and it would not gain more (``DRT-9976``):

=============  ======  ======  ======  ======
Violation      Metal2  Metal3  Metal4  Metal5
=============  ======  ======  ======  ======
Short          14,409  7,406   4,029   21,366
Spacing        2,752   3,201   1,621   2,207
Open           59      53      30      2
=============  ======  ======  ======  ======

The densest places are the mouth of the gap between the link and free-cell
macros (786 to 814 um, 1,555 to 1,600 um) and the top of the gap between the
bank columns (863 to 893 um, 1,347 to 1,402 um). 268 nets keep antenna
violations, since the router does not repair antennas on a route this far
from closing. The wire is 8.11 m long with 827,232 vias. No wire or via lies
in the PLL keep-out.

``vqm_routed.png`` is this layout as ``make routed-image`` draws it, with the
Metal5 wires across the macros and the hatched keep-out at the southeast
corner.

Final netlist
-------------

The first sign-off run stopped at its netlist checks: the spare groups' tie
nets carry the names of their tie cells (``spare_0_high``), and the netlist
written from the final DEF then holds a wire and an instance of one name,
which its reader refuses. The final report now renames each such net with the
suffix ``_net`` (556 nets) before the DEF and netlist are written, and the
sign-off run was started again.

Other checks
------------

``flow/check_floorplan.tcl``, run on this placement, finds one row point
74.7 um from the nearest spare group (at 7.7 um, 1,597 um), over the 70 um
reach. On the final database it also reports every chain broken and 104 nets
in the keep-out. Neither holds: the chain walk follows only buffers, while
repair put delay cells and inverter pairs on the scan paths, and a walk
through those finds all nine chains whole (14,446 flops). The keep-out test
compares each net's bounding box with the keep-out, and no wire shape lies in
it.

What was not checked
--------------------

The flow timed no routed wires, because extraction refused the layout. DRC,
LVS, IR drop and power come from the sign-off run (``signoff_first``).
