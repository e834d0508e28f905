Metal fill and density
======================

Release 1.1 held filler cells but no metal fill, and its DRC ran without the
kit's density rules. Run ``fill_unfilled`` ran the kit's density deck, as the
sign-off runs it with ``[decks] density = true``, on the release 1.1 GDS
(``signoff run --only drc`` on the clean build of ``750472c``). It failed 12
rules::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/M3.j, M3Fil.h (2), M4.j, M4Fil.h (2), M5.j, M5Fil.h (24), TM1.c, TM2.c

The block's own figures were Activ 33.0%, GatPoly 16.9%, Metal1 33.8%,
Metal2 27.8%, Metal3 32.9%, Metal4 33.6%, Metal5 19.3%, TopMetal1 14.0% and
TopMetal2 0% of the die, and the lowest windows were those at the PLL
keep-out corner (Metal2 9.7%, Metal4 8.7% at (1795, 0) um).

Fill stage
----------

``flow/metal_fill.tcl`` runs on the routed database after the fill cells and
before the final report, so the fill is in ``6_1_fill.odb``, in the final
DEF and in the GDS streamed from it. The fill command takes one rectangle, so
it fills the core above the keep-out and the core west of it, 3 um apart.
No shape lies in the keep-out (``make check-routed`` checks every fill shape)
or on TopMetal2. The macros' obstructions keep Metal1 to Metal4 fill off the
SRAMs; Metal5 and TopMetal1 are filled over them like the grid.

Each try below was filled on the release 1.1 routed database in a few
seconds, extracted at the slow and fast corners as the hand-off views are,
and timed with ``flow/path_groups.tcl`` against the same constraints. The
timing columns give the change of the worst setup slack of the BIST and core
groups at the slow corner and of the worst hold slack at the fast corner.
The Metal columns are the fill's share of the die.

=======================  ===================================  ===  ===  ===  ===  ====  ====  ======  ======  ======
Run                      Shapes and space to other metal      M1   M2   M3   M4   M5    TM1   BIST    core    hold
=======================  ===================================  ===  ===  ===  ===  ====  ====  ======  ======  ======
``fill_platform_rules``  platform's 2 x 5 um, 1.0 um          3.2  1.2  1.1  2.3  17.8  0     -       -       -
``fill_squares_06``      2 x 2 and 1 x 1 um squares, 0.6 um   4.5  4.1  2.8  5.9  23.5  28.3  -       -       -
``fill_strips_042``      1 um strips, 0.42 um, one pass       4.7  4.4  3.2  6.9  29.0  28.3  -       -       -
``fill_two_pass_042``    strips then squares, 0.42 um         5.0  5.9  3.8  7.4  29.3  28.3  -0.315  -0.141  -0.005
``fill_two_pass_10``     strips then squares, 1.0 um          4.4  2.8  1.9  4.3  21.8  28.3  -0.179  -0.093  -0.004
``fill_two_pass_20``     strips then squares, 2.0 um          3.9  1.0  0.9  1.6  14.1  28.3  -0.113  -0.075  -0.004
``fill_low_layers``      0.42 um on Metal1 to Metal4 only     5.0  5.9  3.8  7.4  0     0     -0.194  -0.049  0.000
``fill_top_layers``      0.42 um on Metal5, TopMetal1 only    0    0    0    0    29.3  28.3  -0.096  -0.092  -0.005
``fill_metal3_042``      0.42 um on Metal3, 1.0 um elsewhere  4.4  2.8  3.8  4.3  21.8  28.3  -0.193  -0.099  -0.005
``fill_metal345_042``    0.42 um on Metal3 to 5, else 1.0 um  4.4  2.8  3.8  7.4  29.3  28.3  -0.270  -0.123  -0.005
``fill_metal35_042``     0.42 um on Metal3, 5, else 1.0 um    4.4  2.8  3.8  4.3  29.3  28.3  -0.210  -0.109  -0.005
=======================  ===================================  ===  ===  ===  ===  ====  ====  ======  ======  ======

The platform's rules keep 4.9 um from TopMetal1, more than the 12.9 um gaps
between the straps allow for a 5 um shape, and place 2 x 5 um shapes across
the routing direction. The kit asks 3 um (TM1Fil.c) and 0.42 um (MFil.c), and
a fill width of 1 um on Metal1 to Metal5 (M1Fil.a1). Strips along the routing
direction fill the gaps between wires best, and a second pass of squares
takes what the strips leave; the second pass keeps its spaces to the first
pass's shapes (no pair of Metal2 fill shapes closer than 0.42 um in run
``fill_two_pass_042``).

The worst setup path is the BIST write into the gate-list macro, a chain of
eleven small inverters and buffers from the BIST unit's write register to the
macro's pin, with the flop and inverters driving 90 to 260 fF each (sign-off
report of run ``signoff_v11``). Fill on every layer slows it:
Metal1 to Metal4 fill took 0.194 ns, Metal5 and TopMetal1 fill 0.096 ns. No
setting reaches the Metal2 minimum (33.7% at the kit's smallest spaces), and
the keep-out corner's windows stay short on Metal2 and Metal3 at any setting,
so the kept fill (``fill_metal35_042``) uses the kit's smallest space only
where a rule needs it: Metal3 for its global minimum (36.6% against 34.8% at
1.0 um) and Metal5 for its windows (21.7% at the keep-out corner at 1.0 um).
Metal4 at 0.42 um would pass one more window for 0.06 ns more.

Density with the fill
---------------------

``make density`` on the filled GDS of the base (run ``fill_metal35_042``)::

    density: /var/cache/vqm-b12/flow/results/vqm/base/6_final.gds, windows of 800 um in steps of 400 um
    layer        whole  min  max  lowest highest  min  max  lowest window (um)
    Activ        33.00   35   55   29.23   38.40   25   65  (400, 0)  outside a limit
    GatPoly      16.91   15    -   12.42   18.50    -    -  (1795, 0)
    Metal1       38.18   35   60   29.74   41.33   25   75  (1795, 0)
    Metal2       30.60   35   60   12.02   36.26   25   75  (1795, 0)  outside a limit
    Metal3       36.64   35   60   20.23   41.81   25   75  (1795, 0)  outside a limit
    Metal4       37.81   35   60   17.47   43.79   25   75  (1795, 0)  outside a limit
    Metal5       48.63   35   60   27.38   56.04   25   75  (1795, 0)
    TopMetal1    42.29   25   70   32.78   44.47    -    -  (1795, 0)
    TopMetal2     0.00   25   70    0.00    0.00    -    -  (0, 0)  outside a limit
    density: 5 of 9 layers outside a limit of the kit's density rules

The sign-off's DRC with the density rules on the filled layout (``signoff
run --only drc`` on the local build of run ``fill_metal35_042``, 57 minutes)
failed these items, and passed the kit's main and extra rules on the fill::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/GFil.i: 29 of '5.9. GFil.i Max. GatPoly:nofill area (µm²) is 400.0 um x 400.0 um'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...' at (2000.00, 400.00), (2195.36, 400.00)
    fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ...' at (2195.36, 400.00)
    fail rule/M4Fil.h: 2 of '5.18. M4Fil.h: ...' at (2000.00, 400.00), (2195.36, 400.00)
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Of the 12 density rules that the unfilled layout failed, the fill cleared
M1.j, M3.j, M4.j, M5.j, M5Fil.h and TM1.c, and the Metal2 to Metal4 windows
fell from 7, 2 and 2 to 2, 1 and 2 (the deck marks each window at its
centre). GFil.i was the layout's own fault: the first no-fill marks covered
the whole die on GatPoly too, where the kit allows 400 x 400 um at most. The
GatPoly mark was taken out (GatPoly fill stands on Activ fill, which the
Activ mark keeps out), and the other marks raised no rule. The rest stand in
``signoff/pending`` with these figures.

Extraction with and without fill
--------------------------------

The sign-off's slow-corner SPEF of the filled layout (``signoff run --only
parasitics,slack,electrical``) equals that of the unfilled release 1.1
layout on every one of 73,580 nets, and its slack figures are the same
(setup +0.31409 ns, hold +0.008699 ns), so the sign-off leaves the fill out.

Run ``fill_retry_16d`` tried again with version 1.6d of the sign-off command
on a new build of the same layout. Its slack figures are again those of the
unfilled layout (setup +0.31409 ns, hold +0.008699 ns), and the four nets
below, to which the fill adds the most, read 0.81 of the median ratio between
the sign-off's slow-corner capacitance and the flow's, where the fill's share
is about 19% of their capacitance. The sign-off still leaves the fill out.

The flow's own extraction, which the final report and the hand-off views
use, counts it. Between the final SPEFs of the unfilled and the filled base,
the total capacitance rises by 2.4%, a net's by a median 0.9% and by at most
37%:

==============  ==============  ============  ======
Net             Unfilled (fF)   Filled (fF)   Change
==============  ==============  ============  ======
``net33014``    3.81            5.23          +37%
``net4377``     4.34            5.92          +37%
``net4545``     4.58            6.17          +35%
``net92``       4.09            5.47          +34%
==============  ==============  ============  ======

These nets run on Metal3 and Metal5 through filled channels. The extraction
takes the fill's capacitance as capacitance to ground, which overstates
floating fill; no extraction of floating fill was run.

Timing before and after
-----------------------

``make path-groups`` on the hand-off views of the unfilled (release 1.1) and
the filled base, worst slack in ns. The views' constraints are written from
each layout's own extraction, and the filled layout's move the egress paths'
reference register by about 0.15 ns, so the egress rows also take that move;
with the unfilled layout's constraints the fill takes 0.028 ns from the
egress paths. These figures come from the flow's timing of the views, which
reads 0.02 to 0.2 ns below the sign-off on the same paths, so the changes
count, not the levels.

Each cell gives the slack before and after the fill.

=============  =====  =====  ===============  ===============  ===============
Group          Mode   Check  Slow             Typical          Fast
=============  =====  =====  ===============  ===============  ===============
Egress         func   setup  0.267, 0.088     2.351, 2.220     3.380, 3.341
BIST           func   setup  0.117, -0.093    2.999, 2.945     3.924, 3.885
Register port  func   setup  9.199, 9.196     9.927, 9.926     10.337, 10.337
Core           func   setup  0.130, 0.021     2.690, 2.677     3.524, 3.517
Egress         func   hold   1.077, 1.020     0.634, 0.579     0.363, 0.332
BIST           func   hold   0.279, 0.271     0.136, 0.143     0.049, 0.054
Register port  func   hold   0.224, 0.219     0.077, 0.079     -0.010, -0.015
Core           func   hold   0.222, 0.223     0.106, 0.106     0.039, 0.040
Egress         shift  setup  28.290, 28.110   30.375, 30.244   31.403, 31.364
BIST           shift  setup  28.770, 28.630   31.022, 30.968   31.947, 31.908
Register port  shift  setup  20.470, 20.461   21.369, 21.368   21.880, 21.876
Core           shift  setup  24.257, 24.200   25.834, 25.798   26.759, 26.737
Egress         shift  hold   1.077, 1.020     0.634, 0.579     0.363, 0.332
BIST           shift  hold   0.278, 0.271     0.136, 0.143     0.049, 0.054
Register port  shift  hold   0.224, 0.219     0.077, 0.079     -0.010, -0.015
Core           shift  hold   0.222, 0.223     0.106, 0.106     0.039, 0.040
=============  =====  =====  ===============  ===============  ===============

Applied to the sign-off's figures, the fill leaves the worst setup path
(BIST) at +0.314 - 0.210 = +0.104 ns, the worst egress path at about +0.22 ns
and the worst hold path (register-port scan hops at the fast corner) at
+0.009 - 0.005 = +0.004 ns. Hold stays above zero.

Respin
------

The respin takes the base's fill out before its changes, so that they route
as on the unfilled layout, and the fill stage fills it again after its ECO
routes: 51,405, 55,636, 63,075, 65,021, 316,030 and 26,427 shapes on Metal1
to TopMetal1, against 51,405, 55,651, 63,077, 65,031, 316,033 and 26,427 in
the base. The XOR against the base below Metal1 found 0 of 237 layers
different, with the no-fill mark on Activ equal in both, and the
spare count stayed at 7.

What was not checked
--------------------

Floating fill was not extracted as floating, and no crosstalk analysis was
run. The kit's own fill scripts were not run over the block to see that they
leave it alone. Density is judged on the block alone; the die's figures
depend on the chip's fill around and over it.
