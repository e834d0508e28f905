Stream-table corner N-well
==========================

The sign-off's drc check on the routed layout of main ``1c382e6`` (die
2,600.16 x 2,003.40 um) reported one NW.b1 marker at (852.20, 1688.38) um.
This is the top east corner of the stream-table macro
(``u_filter.u_table.u_macro``).

Cause
-----

The table draws N-well up to its top edge. Its east edge column ends at
(852.16, 1687.48), the macro's corner. The gap between the table and the gate
list above it is 5.96 um high, and a placement blockage covers it. That
blockage was exactly as wide as the table, so the row script cut the flipped
row in the gap (``ROW_445``, y = 1689.66) flush with the table's side. Its
first site was at 852.48 um. The end cell drew N-well from x = 852.24 and
y = 1689.27, which is 1.792 um from the macro's corner. Rule NW.b1 asks for
1.8 um between wells of different nets.

The earlier fix of run ``macroedge_count_strip`` covers only the pin-edge
halos. The table's top edge is not a pin edge, and the gap blockage is laid
by its own command. The rows beside the table stop 2.24 um from its side, so
only a row that lies wholly in the gap could reach the corner. No other
placement blockage of the floorplan lies against a macro side with rows
past the macro's edge. The gaps between the bank columns and between the link
and free-cell macros span exactly the macros' heights, so the rows that they
cut also overlap the macros and stop 2.24 um from their sides.

Fix
---

``flow/floorplan.tcl`` makes the gap blockage reach 2.4 um past both sides
of the table, as the pin-edge halos do. The first site of the gap rows then
lies at 854.88 um on the current outline, and its N-well is 2.48 um from the
table's side.

On the frozen outline of main ``b7c05ed`` (die 2,595.36 x 1,999.62 um), the
table stands one row lower against the row grid. The first row in the gap is
then unflipped, with its N-well 3.9 um above the corner, and this layout has
no marker even without the fix. The fix keeps the corner clear for either
row parity.

Check
-----

``flow/check_nwell.py`` reads a merged GDS and lists every place where
standard-cell N-well (layer 31/0) comes within 1.8 um of a macro's N-well
without touching it. The placed layouts were merged to GDS by the flow's
own merge step on the placed DEF. Such a layout has no filler cells, so
a cell well at a row end shows only where placement put a cell there.

On the routed layout of ``1c382e6`` the check found exactly the sign-off's
marker::

    N-well of cells within 1.8 um of a macro's N-well: 1 places
        852.20    1688.38  1.792 RM_IHPSG13_1P_256x64_c2_bm_bist

A placed layout leaves most row ends empty, and fillers take them only
after routing. ``flow/check_row_ends.py`` therefore puts a one-site filler
at both ends of every row of a DEF, with the N-well that the kit's cells
draw, and measures it against the macros' N-well of the merged GDS. On a
placed layout of the old outline it finds the sign-off's marker again::

    check_row_ends: 1003 rows, 1 row ends within 1.8 um of a macro's N-well
        852.20    1688.38  1.792

Results
-------

Placed runs at 4 threads on the synthesis netlist of the routed layout. The
old outline is main ``1c382e6``, the frozen one main ``b7c05ed``.

==========================  ===========  ==============  ===========  =========
Layout                      Outline      Gap blockage    Cell wells   Row ends
==========================  ===========  ==============  ===========  =========
routed, ``1c382e6``         old          table's width   1            not run
placed, ``1c382e6``         old          table's width   0            1
placed, ``1c382e6`` + fix   old          width + 2.4 um  0            0
placed, ``b7c05ed``         frozen       table's width   0            0
placed, ``nwell_stream``    frozen       width + 2.4 um  0            0
==========================  ===========  ==============  ===========  =========

"Cell wells" counts places found by ``check_nwell.py``, "Row ends" those of
``check_row_ends.py``. Both found the marker at (852.20, 1688.38) um.

What failed or went unchecked
-----------------------------

The whole-die drc check of the sign-off was not run on the new layout. The
kit deck's ``nwell`` table was run on a 50 um window of the routed GDS
around the marker. It gave two NW.b1 markers at the cut edges of the window,
where the clip splits the macro's wells, and none at the corner, because the
clip also breaks the wells' nets. That run is therefore no evidence either
way. The check compares cell wells with macro wells only. It does not count
spaces between two cell wells, which filler cells close after placement.
