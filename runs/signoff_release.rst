Sign-off of both revisions
==========================

``make signoff`` ran on a clean clone of commit ``eda8c32`` with the default
eight threads (four for the respin), in 2 hours 11 minutes. It rebuilt the
base from synthesis to GDS and views, ran the whole sign-off of the base and
the project's own checks, then built the respin on the base's routed database
and ran its sign-off and checks. The sources of ``eda8c32`` equal those of
``e312b69``, the commit of run ``signoff_final``. The run started from an
empty build folder.

Summary lines::

    signoff summary: built         PASS, global-route overflow 338 tracks
    signoff summary: sign-off      SIGNOFF PASS vqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS
    signoff summary: respin built  PASS
    signoff summary: respin        SIGNOFF PASS vqm_respin: 31 passed; not applicable: rebuilt, levels, faults
    signoff summary: respin-checks PASS
    signoff summary: PASS
    xor: 237 layers compared, 10 drawn, 227 empty in both, 0 differ
    check respin spares: PASS, 7 spare gates and flops, under 30

Both revisions are signed off. The respin's record check, which was open in
run ``signoff_final`` because ``runs/signoff.csv`` had no respin rows, passed
against the rows written from that run. Every main figure of both revisions
equals that run's to the last digit, so the flow rebuilt the same layout.

Figures
-------

==============================  ================  ================
Figure                          ``vqm``           ``vqm_respin``
==============================  ================  ================
setup slack, worst (func slow)  +0.515 ns         +0.515 ns
hold slack, worst (func fast)   +0.090 ns         +0.090 ns
hold slack in shift (fast)      +0.117 ns         +0.117 ns
electrical misses               0                 0
DRC markers                     0                 0
router violations               0                 0
IR drop                         0.0925%           0.0925%
power (workload, typical)       59.44 mW          59.42 mW
wire length                     6.513 m           6.514 m
vias                            695,609           695,769
cells (synthesis)               52,878            52,877
cells (placed, with fill)       73,338            73,338
die area                        5.1897 mm2        5.1897 mm2
lines / branches covered        100% / 100%       100% / 100%
mutants caught (all, control)   93.3%, 85.0%      93.3%, 85.0%
global-route overflow           338 tracks        (base layout)
==============================  ================  ================

Synthesis of the patched RTL, the reference of the respin's equivalence
checks, gives one cell fewer than the base's. The respin's frozen check found no cell
added, removed, resized or moved, the base layers, placement, clock tree,
pins and outline unchanged, and 70 nets with changed wires, 22 of them given
to the changes (``runs/respin_overhead.rst``, ``runs/respin_refusal_flag.rst``).

What was not done
-----------------

The bench run ``past_base`` fails on this RTL (review entry D3) and stays out
of the sign-off bench list as a listed miss. Survivors of the mutant draw are
the five of ``runs/mutants.rst``.

Release check
-------------

Run ``signoff_release_bars`` repeated ``make signoff`` on a clean clone of
commit ``7c5485f``, which holds this record's first part, with
``SIGNOFF_ARGS=--release``, in 1 hour 20 minutes. Under the release bars the
sign-off leaves out the kit's extra DRC rules on a block of over 10,000 cells,
which the first run had passed, and fails on any open item. Summary lines::

    signoff summary: built         PASS, global-route overflow 338 tracks
    signoff summary: sign-off      SIGNOFF PASS vqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS
    signoff summary: respin built  PASS
    signoff summary: respin        SIGNOFF PASS vqm_respin: 31 passed; not applicable: rebuilt, levels, faults
    signoff summary: respin-checks PASS
    signoff summary: PASS

Every figure of both reports equals that of run ``signoff_release`` but the
bench's simulation time. Commit ``7c5485f`` is tagged ``v1.0``.

Neither run checked metal density, which the sign-off's DRC leaves out.
