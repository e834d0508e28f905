Flow timing against the sign-off
================================

The flow's own timing read the release 1.4 layout 0.02 to 0.52 ns below the
sign-off on the same paths, so it could not tell which paths the sign-off
finds worst. ``make correlation`` now compares the two endpoint by endpoint
on one routed layout. For each mode it lists the 20 worst setup endpoints at
the slow corner and the 20 worst hold endpoints at the fast corner by the
sign-off, and the worst endpoint of each path group, with the sign-off's
slack, the flow's slack and their difference. It reads the layout twice, with
the metal fill left out as the sign-off extracts it, and with the fill
counted as in the hand-off views, and it fails when the first reading differs
by more than 0.03 ns on a listed endpoint. ``flow/endpoint_slacks.tcl``
writes the flow's slack of every endpoint in a session that holds one mode
and one corner, and ``flow/correlation.py`` builds the table. It fails on a
file that is cut short or that lacks an endpoint, as ``make
correlation-probe`` shows on two small files in ``tests/cases/``::

    correlation: tests/cases/truncated_slacks.tsv: no end line, the file is cut short
    correlation: func slow setup: 1 endpoints missing on the flow side, first out_data[118]
    correlation: refused a cut-short file and a missing endpoint, as it must

With ``--limit 0.03`` on the filled reading it failed as it must, with
``correlation: 19 listed endpoints differ by more than 0.03 ns``.

Every run below used release 1.4's routed base (``6_final.odb`` of run
``signoff_v14``) and the sign-off's own output of that run.

Causes
------

Each cause was isolated by changing one input of the flow's timing at a time.

Cell Liberty. The sign-off times the standard cells with the platform's
Liberty (revision 0.1.3), and the flow read the kit's own copy (revision
0.1.4). On the sign-off's own parasitics and constraints, the kit's copy read
the core paths 0.16 to 0.28 ns lower at the slow corner (run
``corr_signoff_parasitics_kit_cells``). Every timing of the routed layout
(the ECO, the hand-off views, the path groups and the routed checks) now
takes the platform's Liberty for the cells (``SIGNOFF_CELL_LIB`` in
``flow/flow.mk``). The layout up to the repair on the routed wires keeps the
kit's copy, which reads slower and so leaves it room, and its route is the
one of release 1.4.

Output budgets. Each output delay counts from the clock arrival at a
register's clock pin (``-reference_pin``). The sign-off's timer takes that
arrival on the data's own side, late for setup and early for hold, with no
reconvergence credit. The layout tool takes the other side and gives credit,
which read the outputs 0.11 to 0.19 ns low for setup and 0.05 to 0.09 ns low
for hold (run ``corr_signoff_parasitics``)::

    out_data[118]   sign-off 0.394   flow 0.240   -0.154
    bist_rdata[41]  sign-off 2.122   flow 1.938   -0.184
    out_data[70]    sign-off 0.458   flow 0.372   -0.087  (hold, fast)

``time_outputs_like_signoff`` in ``flow/timing_settings.tcl`` sets each
such delay again from the clock edge, less the register's arrival on the
data's side. The numbers hold for one corner, so every flow timing session
holds one corner, and ``flow/corner_constraints.tcl`` writes them into a
file of one mode and corner for sessions that time several corners, each in a
mode of its own. With the platform's Liberty and this reading, the flow's timer
on the sign-off's own SPEF files agreed within 0.004 ns on all 90 listed
endpoints (run ``corr_timer``).

Extraction. The layout tool's own extraction is not the sign-off's
extractor. On the same unfilled layout it read 2.4% more capacitance in all,
0.6% more on nets over 50 fF and 12% more on nets under 5 fF, and 0.5% less
resistance. Its options (coupling threshold, resistance limit, neighbour
reach, context depth, engine versions, widenings) either changed nothing or
moved the median by 3 points at most. It cost up to 0.12 ns on the slow
register-file paths (run ``corr_layout_extraction``). The flow now
extracts with OpenROAD's extractor, from a DEF of the layout, with the
platform's rules, the LEF's via resistances and the sign-off's capacitance
factors of 1.12 and 0.88 on the typical extraction
(``extract_with_openroad`` in ``flow/rcx_extraction.tcl``,
``flow/rcx_parasitics.tcl``). With the fill left out its slow and fast SPEF
files equal the sign-off's byte for byte but for the date. Scaling the
capacitance unit of a typical file and scaling the rules gave the same timing,
and the rules file and via resistances were already the sign-off's.

Reference register. The hand-off constraints name one register for all three
corners, the one that is nearest the mean clock arrival at every corner. The
sign-off chooses at each corner. On the sign-off's parasitics the hand-off's
register sits 0.011 ns later than the sign-off's at the slow corner and 0.001
ns at the fast corner (run ``corr_handoff_constraints``). The correlation
and the ECO read the project's constraints at their own corner. ``make
path-groups`` reads the hand-off constraints, as the chip will, so it stays
up to 0.011 ns below the sign-off at the slow corner.

Inputs of a gate. The layout tool times the inputs of a gate that carry one
signal as switching together. Timing them one at a time, as the sign-off
does, changed no listed endpoint and took 3 hold endpoints under 0.03 ns of
difference. ``tools/layout_timing.tcl`` sets it for every timing session.

Metal fill. The sign-off's extractor leaves the fill out. The hand-off SPEF
files count it, now by giving the fill shapes to OpenROAD's extractor as wires
of a grounded net, which is the pessimistic reading of floating fill. This
reading costs more than the layout tool's own reading of the fill did (runs
``corr_unfilled`` and ``corr_filled`` against ``corr_layout_extraction`` and
``corr_layout_extraction_filled``, func mode)::

    endpoint                         fill, OpenROAD   fill, layout tool
    u_gate.u_list.u_macro/A_BIST_DIN[1]   -0.323          -0.211
    u_regfile.access_rdata[21]            -0.153          -0.109
    u_filter.queue_full_mask[0]           -0.236          -0.154
    out_data[118]                         -0.017          -0.019

The fill also delays the clock tree, so the reference register's arrival
moves from 1.986 to 2.037 ns at the slow corner. With the fill counted the
worst setup path, the BIST write into the gate-list macro, reads -0.013 ns,
and the worst hold path, a scan hop of chain 8, reads -0.001 ns.

Results
-------

Worst difference on the listed endpoints, flow less sign-off in ns, with the
count of listed endpoints over 0.03 ns in brackets. Before is the flow of
release 1.4 (the kit's cell Liberty, the layout tool's extraction, the
hand-off constraints and the layout tool's own defaults), after is ``make
correlation`` on this branch.

====================  ==================  ===============  ==================  ===============
Check                 Before, no fill     After, no fill   Before, fill        After, fill
====================  ==================  ===============  ==================  ===============
func setup, slow      -0.370 (20)         -0.004 (0)       -0.524 (20)         -0.327 (19)
func hold, fast       -0.129 (4)          +0.000 (0)       -0.126 (12)         -0.011 (0)
shift setup, slow     -0.276 (23)         -0.002 (0)       -0.369 (23)         -0.207 (2)
shift hold, fast      -0.129 (4)          +0.000 (0)       -0.126 (12)         -0.011 (0)
====================  ==================  ===============  ==================  ===============

Runs ``corr_before_unfilled``, ``corr_unfilled``, ``corr_before_filled``
and ``corr_filled``. Without the fill 90 listed endpoints agree within
0.004 ns, and over all endpoints only two SRAM enable pins differ by more
than 0.03 ns (``A_MEN`` of banks 0 and 1, +0.033 ns, with 5.1 and 6.3 ns of
slack). With the fill every listed endpoint over 0.03 ns is the fill's.
The summary lines of the two readings::

    correlation: fill left out, as the sign-off extracts
    correlation: 90 listed endpoints, worst difference -0.004 ns, 0 over 0.03 ns
    correlation: fill counted, as in the hand-off views
    correlation: 90 listed endpoints, worst difference -0.327 ns, 21 over 0.03 ns

=========================  ==================  ==================
Flow figure                Before              After
=========================  ==================  ==================
Worst setup, no fill       +0.117 ns           +0.310 ns
Worst hold, no fill        -0.010 ns           +0.009 ns
Worst setup, fill          -0.094 ns           -0.013 ns
Worst hold, fill           -0.015 ns           -0.001 ns
=========================  ==================  ==================

The sign-off's figures are +0.314 and +0.009 ns.

What failed or was not checked
------------------------------

- No setting of the layout tool's extraction reproduced the sign-off's, so
  the flow's timing no longer uses it. The output transition check reads
  OpenROAD's extraction too (0.147 ns at ``out_data[92]`` on release 1.4,
  against 0.148 ns before), but the repair on the routed layout
  (``flow/post_route.tcl``) still uses the layout tool's own, since its
  repair command extracts by itself.
- The ECO now times with these settings, each mode at each corner in a mode
  of its own read from a file of ``flow/corner_constraints.tcl``
  (``runs/fill_eco.rst``). Two scenes in one mode with the project's
  constraints, as the ECO read them before, put ``out_data[118]`` at
  +0.288 ns against the sign-off's +0.394 ns.
- On the base of the ECO on the filled layout the comparison was made again
  against that layout's own sign-off output (run ``corr_v15``): 91 listed
  endpoints within 0.002 ns without the fill. The typical corner, the respin
  and the third stepping were not compared endpoint by endpoint.
- Synthesis still reads the kit's cell Liberty.
- The two SRAM enable pins that differ by 0.033 ns were not looked into.
- Both readings of the fill ground it. The true cost of floating fill lies
  below them and was not measured.
