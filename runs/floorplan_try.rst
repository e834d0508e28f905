Floorplan changes at the 53% outline
====================================

The RTL of commit ``8286a34`` (``QUEUES_PER_PORT`` = 4) was placed, clocked
and globally routed with ``make grt ACCEPT_OVERFLOW=1`` once with the main
line's floorplan and once for each floorplan change below, on 6 and then 8
threads. The outline, the 53% rule, the arrangement of the macros and the
layer reserves of the main line (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
stayed the same in every run. The first run gave the main line's figures
again (74,205 tracks, WNS -0.585 ns, TNS -9.02 ns, the same design area),
so it serves as the baseline. Its metrics file was overwritten by the next
run, so its hold figure and cell count are those of ``grt_capacity``.

Where the baseline overflows
----------------------------

Each edge of the router's congestion report of the main route was placed in
an area of the floorplan by its centre and split into horizontal and
vertical edges. The report's own sum differs from the router's table by up
to 10%, so the areas give shares, not exact counts.

========================================  ===========  ==========
Area                                      Horizontal   Vertical
========================================  ===========  ==========
Strip between the upper banks and north   16,948       869
Column between bank 1 and descriptors     1,065        13,981
West strip                                272          9,876
Over macros                               584          7,763
Gaps in the north row                     202          5,533
East column                               3,408        1,630
Gap between the bank columns              45           3,101
Bank channel                              1,895        60
North edge strip                          1,753        19
========================================  ===========  ==========

Two things in the map and the placement point at the floorplan:

* The strip between the upper banks and the north row overflows most at its
  east end (x from 1,300 to 1,700 um), where it meets the column between
  bank 1 and the descriptor macro. The stream table closes the north row
  above that corner, so every wire between the strip and the east column
  turns inside the 175 um of the strip and runs down the 245 um column. The
  285 um of row that the north row leaves over lie east of the table, where
  little passes.
* The channel between the bank rows has 49 um of rows between its two
  40 um halos. It held 64,140 um2 of cells, of which 30,689 um2 belong to the
  read path, and another 25,565 um2 of the read path was placed in the strip
  above the upper banks. Read-path nets (capture flops, pair data) are
  among the named nets of the vertical overflow in the west strip. The
  floorplan had given the 110 um of
  height left over by the derivation to the strip, not to the channel.

Changes
-------

=================  ===================================================================
Run                Change to ``flow/floorplan.tcl``
=================  ===================================================================
east stack         Stream table and gate list flush with the east edge of the core
                   (x 1,802.88 um), so that the north row's spare width lies west of
                   the stack, as a 324 um opening above the column between bank 1 and
                   the descriptor macro.
channel 170        Channel between the bank rows 170 um instead of 130 um (90 um of
                   rows), taken from the strip above the upper banks (now 133 um, 93 um
                   of rows). The upper banks, descriptor and count macros move up 41.58
                   um.
both               Both changes together.
parser pins        Both changes, with the parser pins held between the middles of the
                   two bank rows (y 321 to 1,118 um) instead of the whole west edge up
                   to the north row.
west strip 100     Both changes, with the west strip 100 um wide instead of 60 um,
                   taken from the column between bank 1 and the descriptor macro
                   (now 205 um). The banks, link and free-cell macros move 39.84 um east.
=================  ===================================================================

Results
-------

The overflow by layer is the router's congestion table of the main route.
The end-of-stage figure sums the report written after the repairs. The share
above the fill is the router's estimate of the die area where demand exceeds
what detailed routing can fill, and the tracks over 115% count the demand
beyond that fill. Timing is the slow corner with global-route parasitics at
the end of the stage.

==============================  ==========  ==========  ===========  ==========  ===========
Figure                          Baseline    East stack  Channel 170  Both        Parser pins
==============================  ==========  ==========  ===========  ==========  ===========
Overflow, Metal2                32,574      27,531      25,395       25,149      25,371
Overflow, Metal3                19,760      22,960      18,297       15,735      18,278
Overflow, Metal4                15,417      10,398      12,900       13,123      12,273
Overflow, Metal5                6,454       7,830       6,968        5,372       6,729
Overflow, main route            74,205      68,719      63,560       59,379      62,651
Overflow, end of stage          74,757      73,007      61,666       57,201      61,647
Die above the fill, main route  11.3%       7.9%        9.0%         8.2%        8.5%
Tracks over 115%, main route    21,552      13,666      17,602       15,140      13,450
Setup WNS (ns)                  -0.585      -0.460      -0.871       +0.663      +0.184
Setup TNS (ns)                  -9.02       -0.52       -1.14        0.00        0.00
Hold WNS (ns)                   -0.707      -0.178      -0.535       +0.014      -0.086
Cells                           72,831      74,098      74,884       71,666      73,436
Cell area (mm2)                 1.487       1.496       1.511        1.468       1.488
==============================  ==========  ==========  ===========  ==========  ===========

Overflow of the main route by area:

========================================  ==========  ==========  ===========  ==========
Area                                      Baseline    East stack  Channel 170  Both
========================================  ==========  ==========  ===========  ==========
Strip between the upper banks and north   17,817      24,492      17,320       16,027
Column between bank 1 and descriptors     15,046      9,192       7,381        6,984
West strip                                10,148      7,071       12,170       11,634
Over macros                               8,347       3,307       6,636        6,471
Gaps in the north row                     5,735       11,249      5,591        6,988
East column                               5,038       2,796       6,003        1,652
Gap between the bank columns              3,146       3,293       3,175        3,236
Bank channel                              1,955       3,154       1,894        2,579
North edge strip                          1,772       4,165       1,446        1,630
========================================  ==========  ==========  ===========  ==========

With the stack moved east, the gaps in the north row include the new 324 um
opening.

The east stack halves the vertical overflow over the macros and cuts the
column by 39%, but the vertical overflow moves into the opening (10,794
tracks in the gaps), the strip above the banks gains 6,700 tracks of
horizontal overflow and Metal3 gains 3,200. The total falls by 7% at the main route and by 2% at the end of
the stage, while the share of the die above the fill falls from 11.3% to
7.9%.

The taller channel holds the read path: 57,370 um2 of it lies in the channel
and none in the strip. The column's overflow halves, the west strip's rises
by a fifth, and the total falls by 14% at the main route and 18% at the end
of the stage. Setup ends 0.29 ns worse than the baseline; the failing path
was not traced.

Both changes together lower the overflow by 20% at the main route and 23%
at the end of the stage, and the stage ends with setup and hold met and with
1,165 fewer cells than the baseline. What remains lies in the strip
above the banks (horizontal) and in the vertical passages, where the west
strip is now the largest single area (11,634).

Holding the parser pins between the middles of the bank rows, on top of
both changes, made the route worse (62,651 tracks at the main route), and
the west strip's vertical overflow stayed at 11,991. The spread of the pins
along the edge is therefore not what crowds the west strip, and the strip
above the banks gained 3,500 tracks. The west strip's source was not traced
further.

With both changes the west strip carried 190 tracks of vertical overflow per
um of width and the column 26, so 40 um of the column were given to the west
strip. That run overflowed by 78,251 tracks at the main route (Metal2
28,789, Metal3 27,243, Metal4 13,933, Metal5 8,286), with 10.9% of the die
above the fill, setup WNS -0.731 ns, TNS -1.21 ns, hold -0.510 ns, 72,102
cells and 1.476 mm2. The wider strip drew more of the input stage and its
wires west: the router's demand rose by 11% over the run with both changes,
the west strip's vertical overflow rose to 15,485 and the channel's
horizontal overflow to 10,862, while the column fell to 4,050.

Conclusion
----------

No change reached a third less overflow (49,470 tracks or fewer), so
``flow/`` is unchanged. The best figure, 59,379 tracks with both changes,
still leaves 8.2% of the die above what detailed routing can fill, against
11.3%. The data agree with ``route_first`` and ``grt_capacity``: the
passages between the macros are the limit, and moving gaps or cells between
them shifts much of the overflow from one passage to the next. Of the two
changes, the taller channel gains more and has a cause that the placement
confirms, since it keeps the read path beside the bank pins. It changes the
130 um channel that the plan states, so it needs a change of the plan before
it can enter the flow.

What was not checked
--------------------

No run went past global route, so detailed-routing violations and run time
were not measured. ``make check-placed check-floorplan`` was not run on the
changed floorplans, since none was kept. The channel was tried at 170 um
only, the stack only flush with the east edge, the parser pins only in one
range and the west strip only at 100 um. The timing figures are those at
the end of the stage without a common repair target, so they show each
route as the stage left it. Each layout was placed once, with the flow's
seed.
