Sign-off of release 1.4
=======================

Release 1.4 signs the block off as a block. The three configurations run
without the kit's density deck, whose rules are the chip's, and ``make
density`` holds each revision's own-area windows to the kit's window limits
(``runs/fill_own_area.rst``). The fill fills the east column beside the
keep-out first, and the third stepping's sign-off bench holds the runs of
review entries E1 to E4.

Build
-----

Run ``signoff_v14`` was ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone with an empty build folder and the default threads (eight for the base,
four for the respin and the third stepping). The clone was made at commit
``7afc97a`` and built the base to its routed layout (``5_route.odb``, 45
minutes), whose sources are the same at every later commit. It was moved to
commit ``15c87ef``, which made the fill, the final report and the GDS, and
then to the release commit ``e4a2ed2``, on which ``make signoff`` ran from
start to end (2 hours 23 minutes). Each stage was redone where the content of its inputs
had changed, and kept where it had not.

The routed database of the base is byte for byte the one of run
``signoff_v13`` (same MD5), so the fill figures of run ``fill_column``, made on
that database, are those of this layout.

Summary
-------

The release bars fail on any open item and leave out the kit's extra DRC
rules on a block of over 10,000 cells::

    signoff summary: built         PASS, global-route overflow 224 tracks
    signoff summary: sign-off      SIGNOFF PASS vqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff summary: check-routed  PASS
    signoff summary: scan-shift    PASS
    signoff summary: fourstate     PASS
    signoff summary: density       PASS
    signoff summary: respin built  PASS
    signoff summary: respin        SIGNOFF PASS vqm_respin: 31 passed; not applicable: rebuilt, levels, faults
    signoff summary: respin-checks PASS
    signoff summary: rev3 built    PASS
    signoff summary: rev3          SIGNOFF FAIL vqm_rev3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    signoff summary: rev3-checks   PASS
    signoff summary: FAIL, logs in build/signoff-parts

Figures of the base::

    SIGNOFF PASS vqm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    setup_slack_ns 0.314093, hold_slack_ns 0.008699, wire_length_um 6.5457e+06, power_mw 59.762
    drc: 3 of 3 items passed; the kit's extra rules were not run: this is a release of over 10,000 cells; density was not checked
    check routed: output transition at the slow corner, worst 0.148 ns at out_data[92], 0 of 245 outputs over 1.00 ns
    check routed: keep-out 2195.36 0.00 to 2595.36 400.00 um: 0 shapes inside

The respin::

    SIGNOFF PASS vqm_respin: 31 passed; not applicable: rebuilt, levels, faults
    xor: 237 layers compared, 11 drawn, 226 empty in both, 0 differ
    check respin spares: PASS, 7 spare gates and flops, under 30

The third stepping::

    SIGNOFF FAIL vqm_rev3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_resend_all_ports_cycles, bench_resend_port_off_start_ns, bench_resend_step_back_start_ns, bench_resend_twice_start_ns
    figures: bench_resend_twice_start_ns=136 bench_resend_step_back_start_ns=135 bench_resend_port_off_start_ns=135 bench_resend_all_ports_cycles=96
    xor: 237 layers compared, 11 drawn, 226 empty in both, 0 differ
    check respin spares: PASS, 28 spare gates and flops, under 30
    check respin spares: PASS, 35 spare gates and flops, under 36
    SCAN SHIFT PASS
    FOURSTATE PASS

Every other check of the third stepping passed, frozen, bench and gatesim
among them: its sign-off bench now runs E1 to E4 in the combined
``schedules,read_ahead,gate_cases`` run (5.8 s of 17.0 s for all twelve
runs), and gatesim ran them on both netlists. The four new runs print figures
of their own, which the record check requires in ``runs/signoff.csv``, and
only a run with ``--record`` writes them. The mutants lost one survivor
(control mutant 97 in ``gate_control.sv``), which the runs of E1 to E4 kill,
and kept four of the base's five.

Run ``signoff_v14_rev3_record`` ran ``signoff run signoff/vqm_rev3.toml
--record`` on the same build, which wrote the third stepping's rows of
``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 3239 s
    SIGNOFF PASS vqm_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_resend_twice_start_ns=136 bench_resend_step_back_start_ns=135 bench_resend_port_off_start_ns=135 bench_resend_all_ports_cycles=96 synth_cells=52958

Without the release bars its DRC ran the kit's extra rules too, and they
passed on the third stepping's fill.

Run ``signoff_v14_rev3`` then ran ``signoff run signoff/vqm_rev3.toml
--release`` on the same build with the clone moved to the release commit,
which adds those rows::

    PASS  drc          3 of 3 items passed, 1996 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vqm_rev3: 31 passed; not applicable: rebuilt, levels, faults

Release commit
--------------

The release commit is ``8b6d14b``. Between ``e4a2ed2`` and it, nothing that
the base's or the respin's build or sign-off reads changes: the commits add
records and documents, the monitor's file to the prerequisites of make's own
bench, the new bounds to the wording of the bench rows of
``signoff/pending``, and the third stepping's four rows of
``runs/signoff.csv``. The base's and the respin's runs above therefore stand
for the release commit.

Own-area density of each revision, the lowest window of Metal2, Metal3 and
Metal4 over the block's part (``make density``, ``make respin-density``,
``make rev3-density``):

==============  ========  ========  ========  ================
Revision        Metal2    Metal3    Metal4    Verdict
==============  ========  ========  ========  ================
Base            26.32     26.98     33.57     0 of 5 layers out
Respin          26.33     26.98     33.57     0 of 5 layers out
Third stepping  26.33     26.98     33.57     0 of 5 layers out
==============  ========  ========  ========  ================

The mutant survivors are the base's five in all three revisions. The
sign-off's slack equals that of the unfilled release 1.1 layout (setup
+0.314093 ns, hold +0.008699 ns) and its slow-corner wire capacitance that of
release 1.3 (1,387.652 pF), although the fill grew, so its extraction still
leaves the fill out and ``fill_timing`` stays in ``signoff/pending``.

What was not checked
--------------------

The release bars leave out the kit's extra DRC rules. They passed on the
base's filled layout in run ``drc_extra_column`` and on the third stepping's
in run ``signoff_v14_rev3_record``, and were not run on the respin's. The kit's density deck is not part of the
sign-off; it ran once on the base (run ``kit_density_column``).
