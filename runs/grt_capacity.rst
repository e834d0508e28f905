Global-route reserves at the 53% outline
========================================

The RTL of commit ``4a859f1`` (``QUEUES_PER_PORT`` = 4) was taken through
placement and the clock tree once, and its global route, with the repair at
global route, was then run three times with ``make grt ACCEPT_OVERFLOW=1`` on
8 threads. Only the layer adjustments of ``flow/global_route.tcl`` changed
between the runs. The placement keeps its own adjustment of 0.05, so all three
runs start from the same clocked database.

The question was whether the reserves, which take most of Metal2 and half of
Metal3 from the router's capacity, cause the overflow at the 53% outline.

Results
-------

The overflow by layer is the router's congestion table of the main route. The
end-of-stage figure sums the report written after the repairs and their
incremental routes. The share above the fill is the router's own estimate of
the die area where demand exceeds what detailed routing can fill. It barely
moves with the adjustments, so it measures the demand itself.
Timing is the slow corner with global-route parasitics at the end of the
stage.

==============================  ===========  ===========  ===========
Figure                          0.65, 0.5,   0.25, 0.2,   0.05 on
                                0.15         0.1          every layer
==============================  ===========  ===========  ===========
Metal2 capacity (tracks)        166,458      368,593      469,457
Metal3 capacity (tracks)        312,939      491,053      606,417
Overflow, Metal2                32,574       9,547        3,097
Overflow, Metal3                19,760       3,207        414
Overflow, Metal4                15,417       10,864       6,319
Overflow, Metal5                6,454        2,139        739
Overflow, main route            74,205       25,757       10,569
Overflow, end of stage          74,757       33,723       12,267
Die above the fill, main route  11.3%        11.1%        12.3%
Die above the fill, end         12%          17%          15%
Tracks over 115%, main route    21,552       18,759       18,709
Wire, end of stage (m)          9.51         10.33        9.98
Cells                           72,831       75,775       74,497
Setup WNS (ns)                  -0.585       -1.714       -1.160
Setup TNS (ns)                  -9.02        -92.36       -15.40
Hold WNS (ns)                   -0.707       -0.740       -0.240
==============================  ===========  ===========  ===========

The adjustments are given for Metal2, Metal3, and Metal4 with Metal5. The
first column is the setting on the main line. The runs stand in ``runs.csv``
as ``grt_reserve_main``, ``grt_reserve_low`` and ``grt_reserve_least``, with
the overflow of the main route.

Where the overflow lies
-----------------------

Each edge of the router's congestion report was placed in an area of the
floorplan by its centre. "Over macros" means edges inside a macro outline,
where Metal2 to Metal4 are closed.

====================================  ===========  ===========  ===========
Area                                  0.65, 0.5,   0.25, 0.2,   0.05
                                      0.15         0.1
====================================  ===========  ===========  ===========
East column                           19,842       5,246        1,508
Strip between banks and north row     17,789       4,595        1,003
West strip                            10,156       5,312        2,053
Over macros                           8,347        5,874        4,267
Gaps in the north row                 5,735        2,836        1,112
Gap between the bank columns          3,059        1,557        577
North edge strip                      2,063        266          31
Bank channel                          2,042        37           9
====================================  ===========  ===========  ===========

With the main line's reserves, 70% of the overflow lies on Metal2 and Metal3.
Over half of it lies in the strip between the upper banks and the north row
(east to west) and in the east column (north to south), and lower reserves
clear most of it there. What stays at 0.05 is vertical, mostly on Metal4.
Drawn as a map, it runs in narrow columns across banks 0 and 1 and the
free-cell, link and stream-table macros, where the vertical capacity is zero,
and along the west strip, the gap between the bank columns and the column
between bank 1 and the descriptor macro. The edges inside macro outlines hold
40% of it, and no adjustment can change them.

Conclusion
----------

Lower reserves lower the count, because the count is taken against a larger
capacity, but they do not lower the demand. The share of the die above what
detailed routing can fill stays at 11 to 12% at every setting, and the tracks
over 115% of that fill fall only from 21,552 to 18,709. Even with 5% reserved,
which leaves the router close to the raw tracks, 10,569 tracks remain over
capacity. Lower adjustments are therefore not a route to zero overflow at the
53% outline.

They also cost timing. The lower reserves draw more wire into Metal2 and
Metal3 across the crowded strips, and the incremental routes after repair
detour around the edges that the repair fills. That ends the stage 0.6 to
1.1 ns worse in setup than the main line's setting, and with a larger share
of the die above the fill (15 to 17% against 12%). The main line's
adjustments are kept. Only a core whose rows have room for the wires moves
the overflow (``route_first``, 6,609 at 35%).

What was not checked
--------------------

No detailed route was run on any of the three, so the effect of the reserves
on detailed-routing violations and run time is not measured here. One
placement was used for all three, and the placement's own adjustment was not
varied. Timing was not repaired to a common figure, so the slack values show
each route as the stage left it.
