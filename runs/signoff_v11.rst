Sign-off of release 1.1
=======================

``make signoff`` ran on a clean clone of commit ``750472c`` with the default
eight threads (four for the respin), from an empty build folder, in 2 hours 36 minutes. It rebuilt
the base from synthesis to GDS and views, with buffers at the output pins and
repeaters on the egress wires (``runs/output_drive.rst``), ran the whole
sign-off of the base and the project's own checks, then built the respin on
the base's routed database and ran its sign-off and checks. The RTL is that
of release 1.0. ``runs/signoff.csv`` held the figures of the same layout,
written by sign-off runs of the figure checks with ``--record`` on a build of
the same sources, so the record check compared against them.

Summary lines::

    signoff summary: built         PASS, global-route overflow 224 tracks
    signoff summary: sign-off      SIGNOFF PASS vqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS
    signoff summary: respin built  PASS
    signoff summary: respin        SIGNOFF PASS vqm_respin: 31 passed; not applicable: rebuilt, levels, faults
    signoff summary: respin-checks PASS
    signoff summary: PASS
    check routed: output transition at the slow corner, worst 0.146 ns at out_data[92], 0 of 245 outputs over 1.00 ns
    xor: 237 layers compared, 10 drawn, 227 empty in both, 0 differ
    check respin spares: PASS, 7 spare gates and flops, under 30

Both revisions are signed off.

Figures
-------

==============================  ================  ================  ==================
Figure                          ``vqm``           ``vqm_respin``    Release 1.0 ``vqm``
==============================  ================  ================  ==================
setup slack, worst (func slow)  +0.314 ns         +0.314 ns         +0.515 ns
egress paths, worst setup       +0.394 ns         +0.394 ns         +0.515 ns
hold slack, worst (func fast)   +0.009 ns         +0.009 ns         +0.090 ns
hold slack in shift (fast)      +0.009 ns         +0.009 ns         +0.117 ns
output transition, worst        0.146 ns          (same layout)     3.378 ns
electrical misses               0                 0                 0
DRC markers                     0                 0                 0
router violations               0                 0                 0
IR drop (VSS)                   0.090%            0.090%           0.093%
power (workload, typical)       59.76 mW          59.74 mW          59.44 mW
wire length                     6.546 m           6.547 m           6.513 m
vias                            697,373           697,476          695,609
cells (synthesis)               52,878            52,877            52,878
cells (placed, with fill)       74,132            74,132            73,338
die area                        5.1897 mm2        5.1897 mm2        5.1897 mm2
lines / branches covered        100% / 100%       100% / 100%       100% / 100%
mutants caught (all, control)   93.3%, 85.0%      93.3%, 85.0%      93.3%, 85.0%
global-route overflow           224 tracks        (base layout)     338 tracks
==============================  ================  ================  ==================

The output transition is the check-routed figure at the slow corner with the
10 fF load. Release 1.0's figures are those of run ``signoff_release``, and
its output transition that of the same check on its routed database.

The respin's frozen check found no cell added, removed, resized or
moved, and 40 nets with changed wires, where 23 were given to the two
changes. The respin took the same spare
groups as in release 1.0 for the refusal flag, and the spare ties of groups
24 and 33 and the revision's own tie-low for the overhead and revision
(``runs/respin_overhead.rst``, ``runs/respin_refusal_flag.rst``).

The hand-off views of both revisions hold a model and a SPEF for each corner
and the constraints of both modes. ``make view-transitions`` on this build
gives the table of ``doc/integration.rst``, Output transitions, for both.

What was not done
-----------------

The bench run ``past_base`` fails on this RTL (review entry D3) and stays out
of the sign-off bench list as a listed miss. The release bars
(``SIGNOFF_ARGS=--release``) were not run on this commit. Commit ``750472c``
is tagged ``v1.1``. Metal density is not
checked by the sign-off's DRC.
