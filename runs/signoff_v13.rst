Sign-off of release 1.3
=======================

Release 1.3 adds the third stepping, revision 0x03, to the two revisions of
release 1.2. Its sign-off was made in two runs: a whole sign-off run of the
third stepping that wrote its figures to ``runs/signoff.csv``, and ``make
signoff`` under the release bars on a clean clone.

Figures of the third stepping
-----------------------------

Run ``signoff_v13_rev3_record`` ran ``signoff run signoff/vqm_rev3.toml
--record`` on a build of the base, the respin and the third stepping made in
an empty build folder from the design and flow sources of commit
``0b5364b`` (1 hour 2 minutes, most of it in
the DRC with the kit's extra rules). The record check compares later runs
with these figures, so it reads N/A in this run::

    SIGNOFF OPEN vqm_rev3 (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record
    figures: synth_cells=52958 wire_length_um=6.5512e+06 power_mw=59.747 setup_slack_ns=0.31411 hold_slack_ns=0.008699

Every other check passed, among them frozen (no cell added, removed,
resized or moved against the base), equiv and rtl (the routed netlist equal
to the RTL with the resend), bench, coverage and mutants on the third
stepping's RTL and bench. The mutant survivors are the base's five. The DRC's
failing items are the six density rules of ``signoff/pending``, as in both
other revisions. The kit's main and extra rules pass.

The project's own checks of the third stepping on the same build, ``make
rev3-checks``::

    xor_layers 237
    xor_layers_differ 0
    check respin spares: PASS, 28 spare gates and flops, under 30
    check respin spares: PASS, 35 spare gates and flops, under 36
    SCAN SHIFT PASS
    FOURSTATE PASS

The four-state bench first failed on the third stepping's RTL, since it read
``REVISION`` against the base's 0x5651_0001. It now takes the revision as a
define, and ``make rev3-fourstate`` gives 3.

Release bars
------------

Run ``signoff_v13`` was ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit ``0b5364b`` with the default eight threads (four for the
respin and the third stepping), from an empty build folder. While it built,
before its first sign-off run started, the clone was moved on to commit
``51bade4``, which adds only the third stepping's rows of
``runs/signoff.csv``. The base and
the respin are built from the same sources as release 1.2: between commit
``a392978`` and ``51bade4`` nothing changes in ``rtl/``, ``constraints/``,
``design.json``, the base's and respin's flow scripts and patches, or their
sign-off configurations, and the bench file gains runs that no sign-off list
holds. This run is therefore also the release-bars run of release 1.2's
layouts.

The release bars fail on any open item and leave out the kit's extra DRC
rules on a block of over 10,000 cells. Summary lines::

    signoff summary: built         PASS, global-route overflow 224 tracks
    signoff summary: sign-off      SIGNOFF FAIL vqm (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS
    signoff summary: respin built  PASS
    signoff summary: respin        SIGNOFF FAIL vqm_respin (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
    signoff summary: respin-checks PASS
    signoff summary: rev3 built    PASS
    signoff summary: rev3          SIGNOFF FAIL vqm_rev3 (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
    signoff summary: rev3-checks   PASS
    signoff summary: FAIL, logs in build/signoff-parts
    check routed: output transition at the slow corner, worst 0.147 ns at out_data[92], 0 of 245 outputs over 1.00 ns
    xor: 237 layers compared, 11 drawn, 226 empty in both, 0 differ (respin)
    check respin spares: PASS, 7 spare gates and flops, under 30
    xor: 237 layers compared, 11 drawn, 226 empty in both, 0 differ (third stepping)
    check respin spares: PASS, 28 spare gates and flops, under 30
    check respin spares: PASS, 35 spare gates and flops, under 36

The whole run took 3 hours 54 minutes, about 55 minutes of it for each
sign-off run. The third stepping's ECO route left 0 violations.

The base's sign-off::

    FAIL  drc          3 of 9 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=52878 wire_length_um=6.5457e+06 power_mw=59.762 setup_slack_ns=0.31409 hold_slack_ns=0.008699
    SIGNOFF FAIL vqm (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

In each revision the only failing check is the DRC, and its failing items
are exactly the six density rules listed in ``signoff/pending``, each marked
open there. The record check passed in all three (17 of 17 figures), and
the project's own checks passed. Without the release bars the verdict would be SIGNOFF OPEN, as in
run ``signoff_v12``.

Figures
-------

=============================  ==================  ==================  ===================
Figure                         ``vqm``             ``vqm_respin``      ``vqm_rev3``
=============================  ==================  ==================  ===================
setup slack, worst             +0.314 ns           +0.314 ns           +0.314 ns
hold slack, worst              +0.009 ns           +0.009 ns           +0.009 ns
setup, hold with the fill      +0.104, +0.004 ns   (same layout)       +0.104, +0.004 ns
density rules failed           6                   6                   6
IR drop (VSS)                  0.090%              0.090%              0.090%
power (workload, typical)      59.76 mW            59.74 mW            59.75 mW
wire length                    6.546 m             6.547 m             6.551 m
vias                           697,373             697,476             697,778
nets routed again (vs base)    0                   41                  132
cells (synthesis)              52,878              52,877              52,958
=============================  ==================  ==================  ===================

The base's and respin's figures equal those of run ``signoff_v12``. The
third stepping's come from run ``signoff_v13_rev3_record``, and this run's
record check held them within its 2%. The timing with the fill is the
sign-off's figure less the fill's effect from ``make path-groups`` (runs
``fill_metal35_042`` and ``rev3_views_check``).

Views and density of the third stepping
---------------------------------------

Run ``rev3_views_check`` read the third stepping's hand-off views and GDS on
the build of run ``signoff_v13_rev3_record``. The density script
(``flow/density_table.py``, as ``make density`` runs it) gives the base's
figures within 0.01%::

    layer        whole  min  max  lowest highest  min  max  lowest window (um)
    Metal1       38.18   35   60   29.74   41.33   25   75  (1795, 0)
    Metal2       30.60   35   60   12.02   36.26   25   75  (1795, 0)  outside a limit
    Metal3       36.64   35   60   20.23   41.81   25   75  (1795, 0)  outside a limit
    Metal4       37.82   35   60   17.48   43.79   25   75  (1795, 0)  outside a limit
    Metal5       48.62   35   60   27.38   56.04   25   75  (1795, 0)
    TopMetal1    42.29   25   70   32.78   44.47    -    -  (1795, 0)

``make view-transitions VIEWS=build/flow/views_rev3`` gives a worst output
transition of 0.143 ns at ``bist_rdata[13]`` in the slow model at 10 fF.

Timing with the fill
--------------------

``make path-groups`` on the third stepping's hand-off views, whose
parasitics count the fill, gives the filled
base's table of ``runs/metal_fill.rst`` within 0.001 ns in every group,
corner and mode: BIST setup at the slow corner -0.093 ns, core +0.021 ns,
egress +0.088 ns, and register-port hold at the fast corner -0.015 ns in the
flow's timing. The fill's effect on the sign-off's figures is therefore the
base's, +0.104 ns setup and +0.004 ns hold.

What was not done
-----------------

The runs of review entries E1 to E4 (``runs/rev3_review_runs.rst``) came in
after commit ``51bade4``, so this run's benches do not hold them, and no
sign-off bench list holds them. ``make rev3-bench`` runs them on the third
stepping, where they pass. The base's ``make path-groups`` was not run again
on this build; its figures are those of run ``fill_metal35_042`` on the same
layout. No run without the release bars was made of the base and the respin
on this commit; run ``signoff_v12`` is their last.
