Sign-off of the closed base and the respin
==========================================

``make signoff`` ran on a clean clone of commit ``e312b69`` with the
default eight threads. It rebuilt synthesis, floorplan, placement, clock tree,
global and detailed route, the repair on the routed layout, the ECO stage,
fill, GDS and the hand-off views, ran the whole sign-off of the base and the
project's own checks, then built the respin on the base's routed database
and ran its sign-off and checks. A first start of the same run was stopped
after its build, because a picture command run in its folder rebuilt the
route under the running sign-off. It was started again on an emptied build
folder, and only the second start is reported here.

Summary lines of the run::

    signoff summary: built         PASS, global-route overflow 338 tracks
    SIGNOFF PASS vqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS
    signoff summary: respin built  PASS
    signoff summary: respin        SIGNOFF OPEN vqm_respin (not signed off): 30 passed; open: record
    signoff summary: respin-checks PASS
    xor: 237 layers compared, 10 drawn, 227 empty in both, 0 differ
    check respin spares: PASS, 7 spare gates and flops, under 30

Base
----

Three whole sign-off runs of the build folder led here. Run
``signoff_whole0`` repeated the result of ``signoff_rows`` on the frozen
RTL. Run ``signoff_whole1`` had the read-ahead and register-read changes, the
count macro's strip and the corrected post-route extraction. It passed slack
and electrical, and failed on two things that those changes brought: the
outline, which the flow still derived from the grown cell area (die
5.2092 mm2 against the goal of at most 5.190), and one NW.b1 marker at the
stream table's top east corner. The outline is now frozen at the cell area of
the frozen RTL (``flow/outline.tcl``), and the gap blockage above the table
reaches 2.4 um past its sides (``runs/nwell_stream.rst``).

==========================  ================  ================  ================
Check                       ``signoff_whole0``  ``signoff_whole1``  ``signoff_final``
==========================  ================  ================  ================
setup, worst                -0.428 ns         +0.533 ns         +0.515 ns
hold, worst                 +0.029 ns         +0.096 ns         +0.090 ns
electrical                  12 slew, 12 cap   clean             clean
DRC markers                 2 (NW.b1)         1 (NW.b1)         0
die area                    5.1897 mm2        5.2092 mm2        5.1897 mm2
global-route overflow       48,833 tracks     228 tracks        338 tracks
wire length                 6.84 m            6.52 m            6.51 m
power                       59.16 mW          59.05 mW          59.44 mW
cells (synthesis)           51,982            52,878            52,878
verdict                     OPEN              FAIL              PASS
==========================  ================  ================  ================

The worst setup path at the slow corner is an egress output, which meets
its 5.5 ns outside budget with the clock latency that the port budget
allows::

    Startpoint: u_read.lane_source[21]$_DFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: out_data[50] (output port clocked by clk)
    ...
         5   30.1978    0.1722    0.4730    2.9123 v u_read.lane_source[21]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
         6   70.7593    0.3683    0.4317    3.3440 v rebuffer21436/X (sg13g2_buf_1)
         1   37.0841    0.5192    0.5969    3.9409 ^ _039408_/Y (sg13g2_a22oi_1)
         1   58.5214    0.8414    0.9264    4.8673 v remap32232/Y (sg13g2_nand3_1)
         1  556.4670    1.0926    0.6539    5.5212 v rebuffer31637/X (sg13g2_buf_2)
                        3.1054    1.5737    7.0948 v out_data[50] (out)
    ...
                                 -0.3340   13.1101   clock uncertainty
                                 -5.5000    7.6101   output external delay
                                            7.6101   data required time
                                           -7.0948   data arrival time
                                            0.5153   slack (MET)

The worst hold path at the fast corner is a bank write into
``u_ingress.u_bank2`` at +0.090 ns.

Respin
------

The respin was built on this run's routed base with both scripts: the
overhead and revision moved tie connections only, and the refusal flag took
7 spare gates and flops, with no cell added, removed or moved, and both ECO
routes ended with 0 violations. Its sign-off gave::

    SIGNOFF OPEN vqm_respin (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults
    error run: runs/signoff.csv has no row for vqm_respin

Every check passed: equivalence of the respin netlist with the patched RTL,
the frozen table against the base (base layers, placement, clock tree, pins
and outline), slack (+0.515 ns setup, +0.090 ns hold), DRC and LVS. The
record was open as listed, because no earlier whole run of the respin had
given figures. ``make record`` then wrote both revisions' figures from this
run into ``runs/signoff.csv``.

What was not done
-----------------

The bench run ``past_base`` fails on this RTL (review entry D3) and stays
out of the sign-off bench list as a listed miss. The base's record check passed
against ``runs/signoff.csv`` of run ``signoff_whole1``. No later run has
checked the respin's record against the table written from this one.
