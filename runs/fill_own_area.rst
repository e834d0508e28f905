Fill over the block's own area
==============================

The block's GDS carries no-fill marks over the die less the PLL keep-out, so
the chip's fill cannot reach a sparse area inside the block. The kit's window
rule (at least 25% of Metal1 to Metal5 in any 800 x 800 um area) must then
hold over the block's own part of every window, wherever the chip's grid
falls. The sign-off now runs without the kit's density deck, whose global and
window rules are the chip's, and ``make density`` holds the block's own
windows to the kit's window limits instead.

Own-area table
--------------

``flow/density_table.py`` measures each layer in 200 um tiles on the grids
that the windows need, and sums every 800 um window stepped at 200 um over
the die (70 windows), clipped to the die less the keep-out. It fails on any
Metal1 to Metal5 window outside 25% to 75%, or on any shape in the keep-out,
and it fails when the GDS has no boundary at the origin.

On the unfilled release 1.1 GDS (run ``density_probe_v11``, tag ``v1.1``
built on a copy of the build of run ``signoff_v13``, whose stages up to the
route have the same inputs) it fails as it must, with exit status 1::

    layer          own  lowest highest  min  max    lowest window (um)  keep-out (um2)
    Metal2       28.71   12.90   33.50   25   75  (1795.36,    0.00)           0.00  outside a limit
    Metal3       33.91   19.06   38.95   25   75  (1795.36,    0.00)           0.00  outside a limit
    Metal4       34.63   11.55   41.99   25   75  (1795.36,    0.00)           0.00  outside a limit
    Metal5       19.95   18.12   23.77   25   75  (1600.00,    0.00)           0.00  outside a limit
    density: 4 of 5 layers with an own-area window outside the kit's window limits or a shape in the keep-out (Metal2, Metal3, Metal4, Metal5)

On the release 1.3 GDS (run ``density_v13``, the filled base of run
``signoff_v13``) it failed on Metal2 and Metal4, at the keep-out corner::

    Metal2       31.58   16.03   36.26   25   75  (1795.36,    0.00)           0.00  outside a limit
    Metal4       39.02   23.30   44.33   25   75  (1795.36,    0.00)           0.00  outside a limit
    density: 2 of 5 layers with an own-area window outside the kit's window limits or a shape in the keep-out (Metal2, Metal4)

Cause
-----

The windows at the keep-out corner hold, besides the keep-out, only the
logic of the east column (queue engine, pick and egress). Its Metal2 is
vertical routing at about 13% of the area, spread so that the gaps between
wires are mostly too narrow for a 1 um strip with 1.0 um to metal on each
side. Over the block's part of window (1795.36, 0) um the drawn Metal2 was
12.9% and the fill added 3.1%. The bank macros west of the column keep about
40% Metal2 of their own and take no fill.

.. image:: metal2_corner.png

The picture (``make density-map``) shows Metal2 in 25 um tiles from
x = 1195 um to the east edge and from the south edge to y = 1000 um, for
the release 1.3 fill on the left and the kept fill on the right. Tiles under
25% are red, the keep-out is blue, and grey runs from black at 0% to white at
50%. The red band at y = 780 um west of the column is the bank channel, whose
windows pass.

Tries
-----

Each try filled the release 1.3 routed database (``5_route.odb`` of run
``signoff_v13``) in a few seconds, and the fill's area in each window was
added to the drawn metal of the release 1.3 GDS (datatype 0), since fill
never overlaps drawn metal. With the release 1.3 fill this reproduced the
table above (16.0% Metal2 and 23.3% Metal4 at (1795.36, 0) um). The figures
are percent over the block's part of the windows at (1600, 0) and
(1795.36, 0) um.

=========================  ==========================================================  =========  =========  =========
Run                        East column fill, before the general fill                   M2 1600    M2 1795    M4 1795
=========================  ==========================================================  =========  =========  =========
``density_v13``            none (release 1.3)                                          18.5       16.0       23.3
``fill_column_1um_042``    1 um strips and squares at 0.42 um, x from 1400 um          26.1       24.4       32.9
``fill_column_wide_10``    strips up to 3 um wide at 1.0 um                            18.9       16.5       25.5
``fill_column_wide_06``    strips up to 3 um wide at 0.6 um                            25.7       24.0       34.7
``fill_column_wide_042``   strips up to 3 um wide at 0.42 um on Metal2 and Metal4      28.0       26.6       37.9
``fill_column``            strips up to 3 um wide, 0.42 um on Metal2, 0.6 um Metal4    28.3       26.6       33.6
=========================  ==========================================================  =========  =========  =========

Only the kit's smallest space reaches 25% on Metal2, and only with strips as
wide as each gap allows: the 1 um strips of the general fill at 0.42 um
stopped at 24.4%. Metal4 meets the window at 0.6 um, which keeps its
capacitance lower. The kept fill (``fill_column``) fills the east column
first, from the bank block's east edge (1676.80 um) to the descriptor
macro's south edge (846.72 um), and the general fill follows everywhere
else. The closer fill stays away from the worst setup path, the BIST write
into the gate-list macro in the northwest.

Density with the kept fill
--------------------------

``make density`` on the GDS of run ``fill_column`` (the release 1.3 route with
the kept fill, built to views)::

    layer          own  lowest highest  min  max    lowest window (um)  keep-out (um2)
    Activ        34.07   29.23   40.92   25   65  ( 400.00,    0.00)           0.00  not judged
    GatPoly      17.45   15.87   18.83    -    -  (1795.36,  800.00)           0.00  not judged
    Metal1       39.42   38.62   41.39   25   75  (1000.00, 1199.62)           0.00
    Metal2       32.92   26.32   36.26   25   75  ( 400.00, 1199.62)           0.00
    Metal3       37.80   26.98   41.97   25   75  (1795.36,    0.00)           0.00
    Metal4       40.23   33.57   44.33   25   75  (1795.36,    0.00)           0.00
    Metal5       50.17   36.51   56.11   25   75  (1795.36,    0.00)           0.00
    TopMetal1    43.64   43.06   44.48    -    -  (   0.00, 1199.62)           0.00  not judged
    density: 0 of 5 layers with an own-area window outside the kit's window limits or a shape in the keep-out (none)

Over the die, Metal2 rose from 30.61% to 31.91% and Metal4 from 37.81% to
38.99%; the other layers did not change.

Timing before and after
-----------------------

``make path-groups`` on the hand-off views, worst slack in ns. Each cell
gives the unfilled release 1.1, the release 1.3 fill and the kept fill
(runs ``fill_metal35_042`` and ``fill_column``).

=============  =====  =====  ========================  ========================  ========================
Group          Mode   Check  Slow                      Typical                   Fast
=============  =====  =====  ========================  ========================  ========================
Egress         func   setup  0.267, 0.088, 0.088       2.351, 2.220, 2.220       3.380, 3.341, 3.340
BIST           func   setup  0.117, -0.093, -0.094     2.999, 2.945, 2.943       3.924, 3.885, 3.885
Register port  func   setup  9.199, 9.196, 9.196       9.927, 9.926, 9.926       10.337, 10.337, 10.337
Core           func   setup  0.130, 0.021, 0.021       2.690, 2.677, 2.675       3.524, 3.517, 3.516
Egress         func   hold   1.077, 1.020, 1.021       0.634, 0.579, 0.578       0.363, 0.332, 0.333
BIST           func   hold   0.279, 0.271, 0.271       0.136, 0.143, 0.143       0.049, 0.054, 0.054
Register port  func   hold   0.224, 0.219, 0.219       0.077, 0.079, 0.079       -0.010, -0.015, -0.015
Core           func   hold   0.222, 0.223, 0.226       0.106, 0.106, 0.106       0.039, 0.040, 0.040
Egress         shift  setup  28.290, 28.110, 28.111    30.375, 30.244, 30.243    31.403, 31.364, 31.363
BIST           shift  setup  28.770, 28.630, 28.630    31.022, 30.968, 30.966    31.947, 31.908, 31.908
Register port  shift  setup  20.470, 20.461, 20.461    21.369, 21.368, 21.368    21.880, 21.876, 21.876
Core           shift  setup  24.257, 24.200, 24.201    25.834, 25.798, 25.798    26.759, 26.737, 26.736
Egress         shift  hold   1.077, 1.020, 1.021       0.634, 0.579, 0.578       0.363, 0.332, 0.333
BIST           shift  hold   0.278, 0.271, 0.271       0.136, 0.143, 0.143       0.049, 0.054, 0.054
Register port  shift  hold   0.224, 0.219, 0.219       0.077, 0.079, 0.079       -0.010, -0.015, -0.015
Core           shift  hold   0.222, 0.223, 0.226       0.106, 0.106, 0.106       0.039, 0.040, 0.040
=============  =====  =====  ========================  ========================  ========================

The east column's fill moved no worst slack by more than 0.003 ns. The
flow's timing of the views reads 0.02 to 0.2 ns below the sign-off on the
same paths, and the sign-off leaves the fill out (``fill_timing`` in
``signoff/pending``), so the fill's effect is taken from the change: the
fill as a whole takes 0.211 ns from the worst setup path (BIST, slow corner)
and 0.005 ns from the worst hold path (register port scan hops, fast
corner), which leaves +0.314 - 0.211 = +0.103 ns of setup and
+0.009 - 0.005 = +0.004 ns of hold on the sign-off's figures. The negative
flow figures in the table are those of the flow's own timing, which is not
the sign-off.

The sign-off's DRC with the kit's main and extra rules, without the density
deck, passed on the same GDS (``signoff run signoff/vqm.toml --only drc``,
3,078 s, run ``drc_extra_column``)::

    PASS  drc          3 of 3 items passed, 3078 s
            note: density was not checked

The kit's density deck
----------------------

The kit's own density deck ran once on the filled base GDS of run
``fill_column`` (``run_drc.py --density_only``, 1,114 s, run
``kit_density_column``). It judges the block alone as a whole chip, as the
sign-off's density option did, and its figures equal those of the die table
of ``make density``::

    Violated rules are : {'M2.j', 'M3Fil.h', 'M2Fil.h', 'TM2.c', 'AFil.g'}
    M2Fil.h  window_bbox_um : (1600.000,0.000) - (2400.000,800.000)     ratio_percent : 24.336
    M2Fil.h  window_bbox_um : (1795.360,0.000) - (2595.360,800.000)     ratio_percent : 19.933
    M3Fil.h  window_bbox_um : (1795.360,0.000) - (2595.360,800.000)     ratio_percent : 20.233
    M2.j 31.908%, AFil.g 33.022%, TM2.c 0.000%

Against the release 1.3 fill, M4Fil.h now passes and the Metal2 windows rose
from 16.1% and 12.0% to 24.3% and 19.9% of the whole window. Over the
block's part, the window at (1600, 0) um holds 155,748 um2 of Metal2 in
558,144 um2, the 27.90% of the own-area table.

What was not checked
--------------------

The timing of the tries other than the kept one was not measured. Floating
fill was extracted as grounded capacitance, and no crosstalk analysis was
run. The own-area table judges Activ, GatPoly and TopMetal1 against no
window limit; Activ stays within the kit's 25% to 65% window bounds.
