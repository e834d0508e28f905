Static IR drop from the chip's TopMetal2 feeds
==============================================

The sign-off read 0.066% of static drop on the routed main line (RTL of
commit ``9b7b661``) while it fed every TopMetal1 strap over its whole length,
which no chip does. The chip feeds the block from TopMetal2, which the block
never uses, so the drop that the chip will see starts at the crossings of
its TopMetal2 straps with the block's TopMetal1 straps.

The chip's grid is now stated in ``doc/integration.rst``: TopMetal2 straps
10 um wide, one VDD and one VSS strap in every 300 um of height, VSS 150 um
above VDD. ``flow/feed_points.tcl`` (``make feed-points``) puts a feed
point at each crossing of a strap with a TopMetal1 strap of its rail, and
the points stand as ``power.sources`` in ``signoff/vqm.toml``. Each run below
was ``signoff run --only ir`` on the main line's routed layout, with the
pitch as the only change.

=================================  ==========  ==========  ==========  ============================
Feed                               Points      VDD drop    VSS drop    Worst point
=================================  ==========  ==========  ==========  ============================
Every TopMetal1 strap              85 / 86     0.066%      0.056%      VDD at (13.7, 1176.1) um
TopMetal2 at 300 um (the setting)  582 / 503   0.070%      0.084%      VSS at (64.3, 52.7) um
TopMetal2 at 600 um                327 / 258   0.078%      0.134%      VSS at (64.3, 52.7) um
=================================  ==========  ==========  ==========  ============================

::

  PASS  ir           2 of 2 items passed, 441 s
          note: static, with ideal supplies: VDD at the 582 points of power.sources; VSS at the 503 points of power.sources
  0.07025 % (at most 3), 0.843 mV at _067948_ (24.478, 1176)
  0.083583 % (at most 3), 1 mV at rebuffer29220 (64.285, 52.707)

The drop stays far under the 3% share at both pitches. A TopMetal1 strap
carries its 30 um column with little loss over a few hundred um, so most of
the drop lies in the Metal1 rails and the via stacks under each strap. The
weakest point is the southwest corner, 247 um below the lowest VSS strap at
300 um, and it grows with the pitch.

What was not checked
--------------------

Only one placement of the straps was run at each pitch. The feed points are
single points at each crossing, not the area of a 10 um strap's via array,
and the chip's own drop in TopMetal2 is not part of the figure. Current
density (``ir/NET.current.csv``) was not checked against the kit's limits.
