Sign-off of release 1.2
=======================

``make signoff`` ran on a clean clone of commit ``a392978`` with the default
eight threads (four for the respin), from an empty build folder, in 2 hours
29 minutes. It rebuilt the base from synthesis to GDS and views, now with
metal fill on Metal1 to TopMetal1 and no-fill marks in the GDS
(``runs/metal_fill.rst``), ran the sign-off of the base with the kit's
density rules on and the project's own checks, then built the respin on the
base's routed database, filled it again after its ECO routes, and ran its
sign-off and checks. The RTL is that of release 1.0.

The base's sign-off did not finish inside ``make signoff``: 24 minutes in,
after its power check, the kernel killed it for want of memory, while a
sign-off run of the third stepping's layout (``runs/rev3_resend.rst``)
shared the machine. Everything else ran. The base's sign-off was then run
alone, with the same command, on the same build folder, after ``make
signoff`` had ended (1 hour 2 minutes, nothing else running).

Summary lines of ``make signoff``::

    signoff summary: built         PASS, global-route overflow 224 tracks
    signoff summary: sign-off      no verdict
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS
    signoff summary: respin built  PASS
    signoff summary: respin        SIGNOFF OPEN vqm_respin (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, faults
    signoff summary: respin-checks PASS
    signoff summary: FAIL, logs in build/signoff-parts
    check routed: output transition at the slow corner, worst 0.147 ns at out_data[92], 0 of 245 outputs over 1.00 ns
    xor: 237 layers compared, 11 drawn, 226 empty in both, 0 differ
    check respin spares: PASS, 7 spare gates and flops, under 30

The base's sign-off, run alone::

    SIGNOFF OPEN vqm (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.314093 hold_slack_ns=0.008699 power_mw=59.762 ir_drop_pct=0.0902 wire_length_um=6.5457e+06

Neither revision is signed off. Both have one open check, the DRC, whose
failing items are exactly the density rules listed in ``signoff/pending``::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: ... 25.00' at (2000.00, 400.00), (2195.36, 400.00)
    fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ... 25.00' at (2195.36, 400.00)
    fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: ... 25.00' at (2000.00, 400.00), (2195.36, 400.00)
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The kit's main and extra rules pass on the fill. The respin's record check
passed against ``runs/signoff.csv``, so the fill moved none of the sign-off's
figures, since the sign-off's extraction leaves the fill out. The check-routed
output transition rose from 0.146 to 0.147 ns, because its own extraction
counts the fill. The XOR now compares 11 drawn layers below Metal1, the Activ
no-fill mark among them, equal in both revisions.

Figures
-------

=============================  ==================  ==================  ===================
Figure                         ``vqm``             ``vqm_respin``      Release 1.1 ``vqm``
=============================  ==================  ==================  ===================
setup slack, worst             +0.314 ns           +0.314 ns           +0.314 ns
hold slack, worst              +0.009 ns           +0.009 ns           +0.009 ns
setup, hold with the fill      +0.104, +0.004 ns   (same layout)       (no fill)
output transition, worst       0.147 ns            (same layout)       0.146 ns
density rules failed           6                   6                   12
IR drop (VSS)                  0.090%              0.090%              0.090%
power (workload, typical)      59.76 mW            59.74 mW            59.76 mW
wire length                    6.546 m             6.547 m             6.546 m
vias                           697,373             697,476             697,373
cells (synthesis)              52,878              52,877              52,878
global-route overflow          224 tracks          (base layout)       224 tracks
=============================  ==================  ==================  ===================

The timing with the fill is the sign-off's figure less the fill's effect from
``make path-groups`` (run ``fill_metal35_042``). Release 1.1's density count
is that of run ``fill_unfilled``.

What was not done
-----------------

``make signoff SIGNOFF_ARGS=--release`` was not run on this commit. Run
``signoff_v13`` ran it on release 1.3, whose base and respin are built from
the same sources, and both failed only on the six density rules
(``runs/signoff_v13.rst``).
The bench run ``past_base`` fails on both revisions (review entry D3) and
stays out of the sign-off bench list as a listed miss; later commits add
``tod_step_inside``, which fails on both too.
