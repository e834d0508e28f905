Global-route reserves from blocked tracks
=========================================

The main line (RTL of commit ``9b7b661``, ``QUEUES_PER_PORT`` = 4) routed
with no detailed-route violation while its global route counted 48,833
tracks of overflow. The layer reserves (0.65 on Metal2, 0.5 on Metal3, 0.15
on Metal4 and Metal5) had been set for run time, not from the layout, so the
overflow said nothing about the detailed route and the flow gated on the
detailed router alone.

Blocked tracks
--------------

``make track-blockage`` counts, on the globally routed database, every track
of Metal1 to Metal5 that a minimum-width wire cannot use, with the
spacing table's distance to each shape: supply wires (Metal1 rails and
Metal5 straps), supply via stacks (rail to TopMetal1, Metal5 to TopMetal1,
Metal4 to Metal5 over the SRAMs), macro obstructions and pins, and the PLL
keep-out. Shares of track length are given by cause over the whole die. The
gcell columns give the share of 7.2 um gcells that a track cannot cross,
which is how the router counts a track.

=======  ======  ======  ======  =======  ==========  ===========  ===========
Layer    Wires   Vias    Macros  Keep-out Cell area,  Cell area,   Over macros,
                                          length      gcells       gcells
=======  ======  ======  ======  =======  ==========  ===========  ===========
Metal1   10.6%   0.9%    57.3%   3.1%     27.4%       28.7%        100%
Metal2   0       0.6%    57.3%   3.1%     2.2%        16.0%        100%
Metal3   0       0.3%    57.3%   3.1%     1.5%        4.7%         100%
Metal4   0       4.7%    57.2%   3.1%     2.0%        15.2%        100%
Metal5   18.3%   5.8%    0       3.1%     10.8%       17.0%        24.8%
=======  ======  ======  ======  =======  ==========  ===========  ===========

The SRAMs cover 57% of the track length and close Metal2 to Metal4 over
them completely. In the cell area the via stacks under each TopMetal1 strap
close about one Metal2 and Metal4 track in six at gcell scale, and the
Metal5 straps one in six.

The router already takes all of this out. Its original resources, before
any reserve, against the raw tracks (tracks times gcell edges) and against
the free share that the count gives:

=======  ===========  ===========  ============  ===============
Layer    Raw tracks   Router       Router share  Counted free
=======  ===========  ===========  ============  ===============
Metal2   1,492,056    509,455      34.1%         33.5%
Metal3   1,708,840    646,130      37.8%         38.0%
Metal4   1,492,056    509,095      34.1%         33.8%
Metal5   1,708,840    1,297,443    75.9%         76.0%
=======  ===========  ===========  ============  ===============

They agree within 0.6 points on every layer, so a reserve on top of them
counts the grid, the stacks and the macros a second time. No region
adjustment over the macros is needed either: the router gives Metal2 to
Metal4 zero capacity there, and its Metal5 figure includes the macro grid.

Calibration
-----------

``flow/global_route.tcl`` now sets 0 on Metal2 to Metal5. Each setting was
global-routed from the same clocked database on 4 threads. The main line's
figures are those of its own build on 8 threads, and an own run with its
reserves gave the same 47,215 tracks.

=====================  =========  ========  ========  ========  ========  =========  ============
Run                    Reserves   Metal2    Metal3    Metal4    Metal5    Main       End of stage
=====================  =========  ========  ========  ========  ========  =========  ============
``grt_reserve_rows``   0.65,      26,441    9,572     7,937     3,265     47,215     48,833
                       0.5, 0.15
``grt_reserve_half``   0.3, 0.15  5,352     380       5,172     765       11,669     not run
``grt_reserve_zero``   0          0         3         36        5         44         44
``grt_gate_bad``       0          688       9         2,073     16        2,786      3,677
=====================  =========  ========  ========  ========  ========  =========  ============

``grt_gate_bad`` is the floorplan of commit ``fdcc67d``, whose detailed route
left 57,402 violations (``route_first``). It was placed and clocked again
and taken through ``make grt`` of this flow, which stopped as it should:

::

  flow: global-route overflow 3677 tracks at the end of the stage, 2786 tracks after the main route
  flow: the global-route overflow is over the limit of 500 tracks

The detailed route of ``grt_reserve_zero`` (``route_reserve_zero``) ends
with no violation, so the overflow again foretells the detailed route.

=========================  =================  ==================
Detailed route             0.65, 0.5, 0.15    0 (this flow)
=========================  =================  ==================
Violations                 0                  0
Router time, CPU           373 s (8 threads)  387 s (4 threads)
Wire                       6.82 m             6.68 m
Vias                       689,921            701,941
=========================  =================  ==================

The closing notes of the sign-off command report that these reserves halved
detailed-routing time on another IHP design. Here the CPU time of the
router rose by 4%, which is accepted.

Gate
----

``make grt`` now fails when the overflow at the end of the stage passes 500
tracks, and ``make route`` still fails on any violation. The limit lies about
ten times above the clean main line and seven times below the failing
floorplan. ``make signoff`` builds through both, and its summary marks the
build failed when the overflow passes the limit.

What was not checked
--------------------

The failing floorplan was not taken through a detailed route with the new
setting, so its 57,402 violations belong to the old reserves. Only these two
layouts bound the limit, and no layout between them was routed. The
placement keeps its own adjustment of 0.05 (``flow/fastroute.tcl``), which
was not changed. Cell pins and their access vias were not counted as
blockage, since the router's demand covers the wires that start at them.
Timing was not compared between the two settings.
