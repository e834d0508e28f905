North-row order and wiring gaps
===============================

Every run below took the RTL of commit ``825a6e8`` (``QUEUES_PER_PORT`` = 4)
through placement, the clock tree and the global route with the main line's
layer reserves (0.65 on Metal2, 0.5 on Metal3, 0.15 above), on 3 or 4
threads. Some went on through the detailed route and the final report. The
flow is deterministic: a second run of ``fp_west_order`` with another seed
variable gave the same figures, so each layout was placed once.

Cause
-----

The overflow map of the first runs showed two things. The read path spilled
out of the 130 um channel into the strip above the upper banks (runs
``fp_channel170`` and ``floorplan_try``), and the narrow gaps between macros
(the bank columns and the north row) were filled with cells whose pins took
the vertical tracks that the wires across the macro rows need. Over the
macros Metal2 to Metal4 are closed, so these gaps, the west strip and the
column east of the banks carry every vertical wire. With the link and
free-cell macros at the west end of the north row, the queue engine's
traffic to them crossed the whole strip above the banks.

Changes
-------

=====================  ==========================================================
Run                    Change, cumulative from the row above unless stated
=====================  ==========================================================
``fp_scan_area``       outline from the cell area with every flop at its scan
                       twin's area (core 2,678.40 x 2,060.10 um), measure only
``fp_untimed``         timing-driven placement off, at the 53% outline, measure
                       only
``fp_stack_east``      ``fp_scan_area`` with the stack flush east and a 170 um
                       channel
``fp_gap40``           and a 40 um gap between the bank columns
``fp_west_order``      and the stack at the west end, link and free-cell macros
                       at the east end
``fp_halo_area``       ``fp_gap40`` with the halos counted as macro area
                       (core 2,742.24 x 2,109.24 um), measure only
``fp_halo_west``       ``fp_west_order`` with the halos counted, measure only
``fp_halo_gaps``       and no cells in the gaps between the bank columns and
                       between the link and free-cell macros
``fp_halo_strip``      and no cells in the west strip beside the upper banks
``floorplan_53``       the 53% outline with the floorplan of ``fp_west_order``
``floorplan_rows``     and no cells in the two gaps (the main line)
``floorplan_rows_eco`` and the repair on the routed layout (``flow/post_route.tcl``)
``floorplan_reserve``  ``floorplan_rows`` with reserves of 0.3, 0.25 and 0.1,
                       measure only
=====================  ==========================================================

Results
-------

Overflow is the router's congestion table of the main route, in tracks
against the reserves. The share of the die above the fill is the router's
own estimate of where demand exceeds what detailed routing can fill.
Detailed-route violations are those of the router's last iteration. Timing
is the final report's worst setup slack at the slow corner on extracted
wires, with the limit violations that it lists.

=====================  ========  =========  ==========  =============================
Run                    Overflow  Above the  Detailed    Final report
                                 fill       route
=====================  ========  =========  ==========  =============================
``grt_reserve_main``   74,205    11.3%      28,187 [1]_ not reached
``fp_scan_area``       56,278    6.3%       not run     not run
``fp_untimed``         125,497   25.1%      not run     not run
``fp_stack_east``      44,126    4.5%       not run     not run
``fp_gap40``           32,681    3.5%       0           not run
``fp_west_order``      30,086    2.3%       0           +0.95 ns, 1 hold, 2 slew,
                                                        5 capacitance
``fp_halo_area``       45,706    4.0%       not run     not run
``fp_halo_west``       21,220    1.4%       not run     not run
``fp_halo_gaps``       11,682    0.5%       not run     not run
``fp_halo_strip``      13,332    0.3%       not run     not run
``floorplan_53``       55,835    6.4%       0           +0.28 ns, 54 slew,
                                                        50 capacitance
``floorplan_rows``     51,598    5.9%       0           +0.36 ns, 6 slew,
                                                        8 capacitance
``floorplan_rows_eco`` 51,598    5.9%       0           +0.25 ns, hold +0.100 ns,
                                                        8 capacitance
``floorplan_reserve``  11,297    6.4%       not run     not run
=====================  ========  =========  ==========  =============================

.. [1] ``route_first``, the same floorplan on the RTL of ``fdcc67d``.

The detailed router cleared every layout whose share above the fill was
6.4% or less, within 1.5 to 5 minutes, although the global route still
counted 30,000 to 56,000 tracks over the reserves. The first floorplan, at
11.3%, had ended with 28,187 violations. The overflow against the reserves
is therefore no gate: the flow now records it and stops on the detailed
route's violations instead. Lower reserves (``floorplan_reserve``) cut the
count to 11,297 without changing the share above the fill.

The outline stays at the 53% rule. Counting the scan flops or the halos
into the outline helped the route further (down to 0.3%), but the 53%
outline routes clean with the new floorplan, so neither was kept.

The eight capacitance misses left after the repair are outputs of the
reference-count macro (up to 0.23 pF against its 0.064 pF limit): its read
data runs to capture flops that placement put away from the pins, and the
repair on the routed layout does not buffer a macro's outputs.

What was not checked
--------------------

Only ``floorplan_rows`` and ``floorplan_rows_eco`` ran a sign-off of any
kind; the others were judged by the flow's own reports. The measure-only
outlines were not taken past global route. The shift mode was not timed in
these runs.
