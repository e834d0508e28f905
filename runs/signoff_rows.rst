Sign-off of the floorplan with wiring gaps
==========================================

``make signoff FLOW_THREADS=8`` ran on a clean clone of commit ``021af61``
(RTL of ``a6ca47d``, frozen). It rebuilt synthesis, floorplan, placement,
clock tree, global and detailed route, the repair on the routed layout,
fill, GDS and the hand-off views, ran the whole sign-off and then the
project's own checks. The whole run took about 70 minutes, 48 of them in
the sign-off command (DRC alone 24 minutes).

Summary lines of the run::

    signoff summary: built         PASS, global-route overflow 48833 tracks
    signoff summary: sign-off      SIGNOFF FAIL vqm (not signed off): 21 passed; failed: crossings, routing, antenna, drc, lvs, slack, clocks, electrical, record
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS

The detailed route ended with no violation and extraction accepted the
layout. Most failures are pending rows of the first run that no longer fail
(routing, antenna, LVS shorts and macro wires, DRC spacing, hold in both
modes, port skew, clock slew, port buffers); those rows are removed. What
still fails, from the report:

==========================  ===========================================  ==========================
Check                       First run (``signoff_first``)                This run
==========================  ===========================================  ==========================
setup, func, slow           -5.825 ns, 83 endpoints                      -0.428 ns, 2 endpoints
hold, worst                 -1.306 ns (shift)                            +0.029 ns
router violations           28,187                                       0
DRC markers                 12,626                                       2 (NW.b1)
LVS                         403 shorts, 23,804 macro wires               clean
electrical, slow            278 slew, 127 capacitance                    12 slew, 12 capacitance
crossings                   3,724 unlisted                               4 unlisted, 1 entry unmatched
wire length                 8.11 m                                       6.84 m
power                       60 mW                                        59.2 mW
==========================  ===========================================  ==========================

The worst setup path runs from ``u_regfile.global_select[6]`` to
``u_regfile.access_rdata[0]``; the flow's own report on its extraction read
+0.25 ns on the same layout, so the two extractions differ there. The
electrical misses sit on the reference-count macro's pins. The crossing
misses are the reset synchronizers' own second stages, which need an entry,
and an entry whose pin names match nothing on the layout. Each stands in
``signoff/pending`` with its figure.

What was not done
-----------------

No ECO on the routed database has yet mended the last misses.
``runs/signoff.csv`` still holds the first run's figures, so the record
check fails. The read-ahead bench miss (``make bench-misses``) is outside
this run's bench list.
