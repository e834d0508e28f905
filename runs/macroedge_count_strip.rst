Reference-count macro strip and halo sides
==========================================

The routed layout of run ``signoff_rows`` broke the slew and load limits on
the pins of the reference-count macro (``u_queue.u_count.u_macro``) and had
two NW.b1 markers at the top corners of the gate-list macro. Both came from
the floorplan script.

Cause of the electrical misses
------------------------------

The count macro stood on the descriptor macro's halo. Its pins face down, so
the 40 um below them was blocked and the descriptor macro lay beyond it.
No row was within reach of a pin. Placement put the tie cells, write
registers and capture flops of the macro on the nearest rows, which were
above the macro or west of the east column, and every net then ran round
the macro. The tie cell of ``B_BM[14]`` stood 140 um above the pin, on the far
side of the macro. The read data drove buffers up to 560 um of route away.
A macro output cannot be mended by a buffer far from it, so the repair on the
routed layout left them. Nothing was wrong with the limits that the repair
read: the flow reads the macros' slow and fast Liberty, and its own final
report listed the same nine capacitance misses.

The other nine macros were checked for the same pattern, with the distance
from each signal pin to the nearest cell on its net after the clock tree.
Every other macro has rows past its halo, and its median distance is 48 to
61 um. The count macro's median was 155 um, with 170 of 208 pins over 100 um.

Cause of the NW.b1 markers
--------------------------

Each SRAM macro draws N-well 0.225 um beyond its pin edge. Rows that overlap a
macro stop 2.4 um short of its sides, but the rows past a pin edge were cut at
the halo, which was exactly as wide as the macro. The end cell of such a row
then reaches 0.24 um over the macro's column with its N-well. Above the
gate list (mirrored, pins up) the first row past the halo is flipped, so its
N-well starts 1.565 um above the macro's N-well. That is closer than rule
NW.b1 of the SG13G2 Layout Rules (section 5.1) allows between wells of
different nets. The markers lie exactly there, at x = 67.80 and 484.20 um.

The kit's deck run on the whole die (table ``nwell``, deep mode) gave no
marker on the layout of main ``4b265e9``, because there both wells reach the
supply. A check of every N-well pair under 1.8 um outside the macros, which
counts every separate well as another net, finds the two markers of the
sign-off and nothing else.

Fix
---

``flow/floorplan.tcl`` puts the count macro 40 um of rows above the
descriptor macro's top edge, under its own 40 um halo. This leaves 76 um of
rows above it for the free-cell macro's registers. Every pin-edge halo now
reaches 2.4 um past the macro's sides, as far as the rows beside the macro
stop. No row end is then within 2.16 um of a macro's N-well. The change
applies to all ten macros.

Results
-------

Layout of the frozen RTL of main ``4b265e9``, routed at 4 threads, against
the layout of main built from the same RTL (``macroedge_base``).

Sign-off electrical check, slow corner, lines of the report::

    before: 12 pins over; worst u_queue.u_count.u_macro/B_BM[14] 1.889 ns (at most 0.5952)
    before: 12 pins over; worst u_queue.u_count.u_macro/B_DOUT[12] 87.69 fF (at most 64)
    after:  11 pins over; worst rebuffer32050/A 2.717 ns (at most 2.507)
    after:   2 pins over; worst rebuffer21599/X 306.1 fF (at most 300)

==============================================  ==================  =======================
Figure                                          ``macroedge_base``  ``macroedge_count_strip``
==============================================  ==================  =======================
count macro pins over slew, slow                3                   0
count macro pins over capacitance, slow         11                  0
other pins over slew, slow (worst)              10 (3.357 ns)       11 (2.717 ns)
other pins over capacitance, slow               1                   2
electrical items failing (of 19)                12                  4
typical and fast corners                        fail                pass
count pins over 100 um from their net           170 of 208          41 of 208
N-well pairs under 1.8 um outside macros        2                   0
flow's own capacitance misses                   9                   0
worst setup slack, flow's extraction            +0.198 ns           +0.744 ns
global-route overflow (tracks)                  48,833              44,377
detailed-route violations                       0                   0
==============================================  ==================  =======================

Main line with the strip
------------------------

Run ``macroedge_main`` built main ``0649c6a`` (with this fix and the newer
RTL) at 4 threads. The detailed route left no violation, the global-route
overflow was 41,980 tracks and the flow's worst setup slack +0.414 ns. The
sign-off electrical check found no macro pin over a limit at any corner, and
10 slew and 8 capacitance misses at the slow corner on register-port,
register-file and east-column nets, up to 16% and 5% over::

    10 pins over; worst load_slew30357/A 2.916 ns (at most 2.507), u_regport.access_wdata[7]$_DFF_P_/SCD 2.771 ns (at most 2.507)
    8 pins over; worst rebuffer21308/X 630.1 fF (at most 600), rebuffer18479/X 619.3 fF (at most 600)

The sign-off's drc check on the layout of ``macroedge_count_strip`` ran its
well rules (tables ``nwell`` and ``nbulay``) and its main rules with no
marker. Its extra rules had not finished when this record was written, so
the check has no verdict here.

What is left and unchecked
--------------------------

The remaining slew and load misses sit on nets that cross the east column
between the strip under the free-cell macro and the logic below the
descriptor macro. Their route goes round the two macros, and the flow's
extraction reads them just under the limit. The record of run
``macroedge_margin`` takes them up. The free-cell
macro's strip is 38 um lower, and its pins moved further from their cells
(90th percentile 123 to 188 um) without a limit broken on them.
