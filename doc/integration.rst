Integration notes
=================

These notes tell you what the chip around ``vqm`` must provide. The ports and
registers are in ``doc/interface.rst``, the floorplan in ``doc/plan.rst``.

Outline and pins
----------------

The die is 2,595.36 x 1,999.62 um at 4 queues per port (``doc/plan.rst``,
Floorplan derivation). The 400 x 400 um square at the die's southeast corner
is left empty on every layer for the chip's PLL.

==========  ============================================================
Edge        Pins
==========  ============================================================
West        parser bus (``in_*``), south of the north macro row
East        egress bus (``out_*``) and ``credit_return``, above the
            keep-out
North       ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``tod_ns``,
            register port (``reg_*``) and BIST (``bist_*``), between
            x = 69 and 1,157 um
South       scan (``scan_*``), west of the keep-out
==========  ============================================================

Signals use Metal1 to Metal5. TopMetal2 belongs to the chip and is not used
by the block.

Hand-off views
--------------

``make`` writes the views of the routed block into ``build/flow/views/``.
Figures of the views in these notes are those of the present layout where
they name a run of ``v18``, and of the layout of commit ``1e67620``, whose RTL
precedes the walk list of the free walker, where they name an earlier run.

==================  ===================  ==============================================
File                Corner or mode       Contents
==================  ===================  ==============================================
``vqm.gds``                              layout with its metal fill and no-fill marks,
                                         merged with the SRAMs' own GDS
``vqm.lef``                              abstract: the pins, and every layer that the
                                         block uses closed over the die except the PLL
                                         keep-out
``vqm.v``                                routed netlist, without fill cells
``vqm_slow.lib``    1.08 V, 125 C        timing model
``vqm_typ.lib``     1.20 V, 25 C         timing model
``vqm_fast.lib``    1.32 V, -40 C        timing model (SRAMs at -55 C)
``vqm_slow.spef``   slow                 parasitics, capacitance x 1.12
``vqm_typ.spef``    typical              parasitics as extracted
``vqm_fast.spef``   fast                 parasitics, capacitance x 0.88
``vqm_func.sdc``    ``func``             constraints of the routed layout
``vqm_shift.sdc``   ``shift``            constraints of the routed layout
==================  ===================  ==============================================

Each SPEF is extracted from the routed and filled layout by OpenROAD's
extractor with the kit's extraction rules and the technology LEF's via
resistance, as the sign-off extracts it, and counts the metal fill, which the
sign-off leaves out (Metal fill and density). For the slow and fast files
every capacitance is scaled by 1.12 and 0.88, with the resistance kept, which
gives the maximum and minimum RC that the sign-off times at those corners.
Without the fill, these files equal the sign-off's.

Each timing model is written in a session that holds only its corner, from
that corner's SPEF, with clock delays counted from the block's clock pins.
The models are written from the ``func`` constraints less their input
drivers, so that no driver of the block's own choosing is counted into the
model's arcs.

The two constraint files are the committed constraints of each mode, read on
the routed layout behind the clock tree with all three corners loaded. Each
outside delay of `Timing`_ counts from the clock pin of one register of the
block (``-reference_pin``), the one nearest the mean clock arrival at every
corner. The files are plain SDC with the input drivers and output loads.
Because they name inner pins, they time the routed netlist with one of the
SPEF files, and the timing models are used without them.

``make`` stops when the detailed route leaves violations. With
``ACCEPT_ROUTE_VIOLATIONS=1`` it goes on, and where extraction refuses a
layout with shorts, the SPEF files, the timing models and the constraint
files are not written.

Timing
------

Every input is timed as driven by ``sg13g2_buf_4`` and every output as loaded
with 10 fF. The outside delays, counted from the mean clock arrival at the
block's registers, are those of ``doc/plan.rst`` (Clocks and timing budgets):
5.0 ns for the parser bus, 5.5 ns for the egress bus, 4.4 ns for credits and
time of day, 16 ns for the register port against ``reg_clk``, and 5.0 ns for
BIST. ``reg_clk`` is asynchronous to ``clk``. In scan shift both clocks run at
40 ns.

Every output switches in at most 1.0 ns at the slow corner with the 10 fF
load, driven by a buffer at its pin, and the constraints of both modes set
that limit. Your wire from the pin to the receiving cells adds to this edge,
and must keep it within the kit's 2.51 ns at their inputs at the slow corner.

Output transitions
------------------

The table gives the worst output transition, rise or fall, of each port
group in each timing model at the 10 fF load of the constraints.
``make view-transitions`` prints it from the three models of
``build/flow/views/``. Each output pin of a model carries the capacitance of
the block's own wire to that pin, and the timer adds it to your load, so the
figures are those at the block's pin with 10 fF on it. They come from the
base layout of run ``signoff_v11``, and the respin's models give the same.

===============  ==================  =========  =========  =========
Port group       Worst port          Slow (ns)  Typ (ns)   Fast (ns)
===============  ==================  =========  =========  =========
Egress bus       ``out_data[92]``    0.138      0.086      0.057
Parser           ``in_ready``        0.083      0.053      0.034
Register port    ``reg_rdata[12]``   0.123      0.076      0.048
BIST             ``bist_rdata[13]``  0.142      0.090      0.059
Scan             ``scan_out[7]``     0.110      0.076      0.051
===============  ==================  =========  =========  =========

Every output is driven by a buffer at its pin, and the egress wires from the
channel between the banks to the east edge are buffered every 450 um, so the
edges at the pins stay well inside the 1.0 ns budget.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a pitch of
30.24 um, running north to south. Metal5 straps run east to west under them
and across the SRAMs' Metal4 supply pins. The block leaves TopMetal2 to the
chip, and the chip feeds both rails through it.

The chip must run TopMetal2 straps east to west across the whole width of the
block, 10 um wide, with one VDD strap and one VSS strap in every 300 um of
height and each VSS strap 150 um above a VDD strap. Each TopMetal2 strap
connects through a TopVia2 array to every TopMetal1 strap of its own rail
that it crosses, so the block is fed at those crossings and nowhere else. Over
the PLL keep-out the TopMetal1 straps start at y = 401.64 um, so a strap that
lies lower feeds only the straps west of x = 2,195 um.

The sign-off places the straps with VDD centred at y = 150 + 300k um and VSS
at y = 300 + 300k um from the block's origin, which gives 582 VDD and 503 VSS
feed points (``make feed-points`` writes them into the ``[power]`` table of
``signoff/vqm.toml``). The static IR drop of the block, from those feed points
down to the cells and SRAMs, is limited to 3% of the supply per rail. This is
the block's share, and the chip's own drop in its TopMetal2 grid and above
adds to it.

==================================  ==========  ==========  ==============
Feed                                VDD drop    VSS drop    Run
==================================  ==========  ==========  ==============
TopMetal2 at 300 um, 10 um wide     0.055%      0.090%      ``signoff_v11``
TopMetal2 at 300 um, 10 um wide     0.047%      0.093%      ``signoff_release``
TopMetal2 at 300 um, 10 um wide     0.070%      0.084%      ``ir_feeds``
TopMetal2 at 600 um, 10 um wide     0.078%      0.134%      ``ir_feeds``
TopMetal1 pins fed everywhere       0.066%      0.056%      ``ir_feeds``
==================================  ==========  ==========  ==============

The drop is set by the block's own Metal1 rails and vias, not by the chip's
pitch, because a TopMetal1 strap carries its 30 um column's current with
little loss over a few hundred um. The layouts of run ``ir_feeds`` came
before release 1.0 (run ``signoff_release``), and the first row is release
1.1's. There the worst VSS point lies at (56.6, 37.5 um), in the block's
southwest corner, 262 um below the lowest VSS feed at y = 300 um. In release
1.0 it lay at (2,513.7, 401.0 um), at the south end of a TopMetal1 strap over
the PLL keep-out.

Metal fill and density
----------------------

The block is handed over filled on Metal1 to Metal5 and TopMetal1, over the
whole core except the PLL keep-out. The fill lies in the routed database and
in the GDS, on each layer's fill datatype (22): strips along the layer's
routing direction and squares, 1 um wide on Metal1 to Metal5, and 5 or 6 um
wide between the TopMetal1 straps. It keeps 0.42 um from other metal on
Metal3 and Metal5, 1.0 um on Metal1, Metal2 and Metal4, and 3 um on
TopMetal1. The east column beside the keep-out, between the bank block and
the descriptor macro, is filled first with Metal2 strips up to 3 um wide at
0.42 um from other metal and Metal4 strips at 0.6 um, since its Metal2
routing leaves only narrow gaps. That fill reaches 1 um from the die's east
and south edges. The fill is floating. TopMetal2 over the
block is the chip's and holds nothing of the block.

Density over the block's own area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS carries no-fill marks, so the chip's fill cannot mend a sparse area
inside the block. The block therefore meets the kit's window rules over its
own area by itself: every 800 um window over the die less the keep-out, in
steps of 200 um, holds 25% to 75% of Metal1 to Metal5 over the block's part
of the window. ``make density`` gives this table and fails on any window
outside those limits. Your chip's 800 um grid will not line up with the
block's, which is why the windows step at 200 um. The figures below come from
run ``density_v18``.

==========  ========  ===========  ============  ==============
Layer       Own area  Lowest       Highest       Rule, window
            (%)       window (%)   window (%)    (%)
==========  ========  ===========  ============  ==============
Activ       33.67     28.03        42.19         25 to 65
GatPoly     16.89     15.53        18.78         none
Metal1      40.11     38.60        42.08         25 to 75
Metal2      33.62     25.61        37.35         25 to 75
Metal3      38.36     27.64        41.71         25 to 75
Metal4      39.86     28.49        43.94         25 to 75
Metal5      50.41     34.13        57.56         25 to 75
TopMetal1   43.64     43.06        44.48         none
==========  ========  ===========  ============  ==============

The own area is 5.0297 mm2 of the die's 5.1897 mm2. The lowest windows of
Metal2 to Metal5 lie over the keep-out corner, at (1795.36, 0) um, where the
east column's logic alone fills the block's part. The table is the block's
hand-off density. It does not replace the kit's density deck, which you run
on the whole chip.

Density over the die
~~~~~~~~~~~~~~~~~~~~

The kit's density rules hold over the whole die and over any 800 um area of
the chip. The table gives the block's figures over its own area and over the
die, which counts the empty keep-out (``make density``, run ``density_v18``).

==========  ========  ========  =================  ==============  ===============
Layer       Own area  Die       Lowest die window  Rule, global    Kit rule
            (%)       (%)       (%)                (%)
==========  ========  ========  =================  ==============  ===============
Activ       33.67     32.63     28.03              35 to 55        AFil.g, AFil.g1
GatPoly     16.89     16.37     11.74              15 or more      GFil.g
Metal1      40.11     38.87     30.72              35 to 60        M1.j, M1.k
Metal2      33.62     32.59     19.21              35 to 60        M2.j, M2.k
Metal3      38.36     37.18     20.73              35 to 60        M3.j, M3.k
Metal4      39.86     38.63     21.37              35 to 60        M4.j, M4.k
Metal5      50.41     48.85     25.60              35 to 60        M5.j, M5.k
TopMetal1   43.64     42.29     32.78              25 to 70        TM1.c, TM1.d
TopMetal2   0.00      0.00      0.00               25 to 70        TM2.c, TM2.d
==========  ========  ========  =================  ==============  ===============

The block's own area does not reach the global minimum of 35% on Metal2 and
Activ, so the rest of your chip must make up the difference. With ``A`` the
chip's area in mm2, the rest of the chip (keep-out included) must hold at
least ``0.35 A - 1.6910`` mm2 of Metal2 and ``0.35 A - 1.6935`` mm2 of Activ,
that is, a density over the rest of at least ``35% + 0.0694 / (A - 5.0297)``
on Metal2 and ``35% + 0.0669 / (A - 5.0297)`` on Activ. For a 10 mm2 chip
that is 36.4% on both. TopMetal2 over the block is yours to fill. The die
windows at the keep-out corner count the keep-out as empty, and your own
layout in the keep-out raises them.

The kit's density deck (``run_drc.py --density_only``) was run once on the
filled base GDS, on the block alone (run ``kit_density_column``, the layout of
run ``fill_column``, before the walk-list RTL). It gave that layout's die
figures and failed five rules, each for the reasons above: AFil.g (33.02% Activ), M2.j (31.91%
Metal2), M2Fil.h at the windows (1600, 0) and (1795.36, 0) um (24.34% and
19.93%, counting the empty keep-out), M3Fil.h at (1795.36, 0) um (20.23%)
and TM2.c (0% TopMetal2). Every other rule of the deck passed, M4Fil.h among
them.

Keep the chip's fill out of the block:

- The abstract ``vqm.lef`` closes Metal1 to TopMetal1 over the die less the
  keep-out, so the chip's router and fill see those layers as taken.
- The GDS carries no-fill marks (datatype 23) on Activ and on Metal1 to
  Metal5 and TopMetal1 over the die less the keep-out, which the kit's fill
  scripts leave unfilled. GatPoly carries none, because the kit allows GatPoly
  no-fill areas of at most 400 x 400 um (rule GFil.i), and its fill stands on
  Activ fill, which the Activ mark keeps out.

Fill TopMetal2 over the block, and every layer over the keep-out, with the
chip's own fill.

Fill and timing
~~~~~~~~~~~~~~~

The sign-off's extraction leaves the fill out: its parasitics of the filled
layout equal those of the unfilled layout net by net, so the sign-off's slack
is that of the unfilled block. The hand-off SPEFs count the fill. They are
extracted with the sign-off's own extractor and settings, with the fill
shapes given to it as grounded wires, which is the pessimistic reading of
floating fill. The last repair of the block, the ECO on the filled layout
(``runs/fill_eco.rst``), is timed the same way, so the views close on their
own and need no margin on the sign-off's figures.

``make path-groups`` times every path group of the views at every corner in
both modes and fails on a negative slack. The table gives the worst slack of
the views over all groups, corners and modes, beside the sign-off's figures
of the same layout, which leave the fill out (runs ``checks_v18``,
``respin_checks_v18_mux``, ``signoff_v18_record`` and
``signoff_v18_respin_record``).

============  =================  =================  ===================
Revision      Views setup (ns)   Views hold (ns)    Sign-off setup/hold
============  =================  =================  ===================
Base (0x01)   +0.152             +0.044             +0.354 / +0.058
Respin        +0.152             +0.044             +0.354 / +0.058
============  =================  =================  ===================

The worst setup path of the views is the descriptor macro's read data into
its capture flop (``u_queue.u_desc.u_macro/A_DOUT[21]`` into
``u_queue.desc_a_data[21]``, ``func``, slow), and the worst hold path a scan
hop in gate control (``u_gate.next_state[53]`` into ``u_gate.announced[25]``,
fast).

Views and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off times each mode at each corner in a session of its own, with the
platform's cell Liberty and its own extraction, which leaves the fill out.
Timed the same way, the views give the sign-off's slack within 0.004 ns on
the 20 worst setup endpoints at the slow corner, the 20 worst hold endpoints
at the fast corner and the worst endpoint of each path group, in both modes,
once the fill is left out of their extraction: within 0.004 ns on release
1.4's layout (run ``corr_unfilled``) and on the layout of ``1e67620`` (run
``corr_v16``). To time the views as the sign-off does:

- Load one corner in each session, with that corner's SPEF.
- Read the cells' timing from the platform's Liberty, the one of the
  OpenROAD flow scripts. The kit's newer copy read core paths up to 0.28 ns
  slower at the slow corner.
- Count each output budget from the reference register's late clock arrival
  for setup and its early arrival for hold, with no reconvergence credit, as
  OpenSTA does. A timer that takes the other side read the outputs up to
  0.19 ns low.
- Use the constraints in ``vqm_func.sdc`` and ``vqm_shift.sdc`` as they
  stand. They name one reference register for all corners, which sits
  0.011 ns later than the register that the sign-off chooses at the slow
  corner, so port paths read up to 0.011 ns differently.

=========================================  ========  ==========  ==========
Path                                       Sign-off  Views, no   Views, with
                                                     fill        fill
=========================================  ========  ==========  ==========
Egress ``out_data[92]``, slow              +0.188    +0.188      +0.111
Queue engine ``unit_end[15]``, slow        +0.367    +0.365      +0.223
Window-end clock gate of port 6, slow      +0.380    +0.380      +0.195
Bank 2 write data, hold at fast            +0.094    +0.094      +0.105
=========================================  ========  ==========  ==========

The figures are those of the layout of ``1e67620`` (run ``corr_v16``).

``make correlation`` repeats the comparison on a layout and its sign-off
output (``SIGNOFF_OUT``), and fails when the views without the fill differ
from the sign-off by more than 0.03 ns on a listed endpoint.

Test
----

Hold ``scan_mode`` and ``scan_en`` at 0 in functional use. In test,
``scan_mode`` at 1 opens every clock gate, takes the resets straight from
``rst_n`` and ``reg_rst_n`` and disables every SRAM. Chains 0 to 7 shift on
``clk`` and chain 8 on ``reg_clk``.

Use BIST only with traffic stopped, and reset the core afterwards, because
BIST overwrites the memories behind the queues.

Respin
------

The second stepping is a metal-only change of the base layout. The spare
groups (scan flop, NAND2, NOR2, inverter, mux2, XOR2) lie on a lattice over
the standard-cell area. The guard-band overhead and the revision register
come from ECO constants, so the chip sees the respin in ``REVISION[7:0]``,
which reads 0x01 in the base and 0x02 after the respin.

Every revision has the same pins, abstract, timing constraints and register
map. Read ``REVISION[7:0]`` to tell them apart, and let software follow the
table below.

=============================  ===================  ===================
Item                           Base (0x01)          Respin (0x02)
=============================  ===================  ===================
Ports                          as listed            unchanged
``REVISION``                   0x5651_0001          0x5651_0002
Guard-band overhead            0 bytes              20 bytes
``STATUS[8]``                  reads 0, writes      refusal flag, write
                               have no effect       one to clear
Other registers                as listed            unchanged
=============================  ===================  ===================

With the respin a frame needs 20 more bytes of its gate window (160 ns at
1 Gb/s, 1,600 ns at 100 Mb/s). Schedules made for the base that already
allow for the preamble, start delimiter and gap in their intervals or in
``GUARD_MARGIN`` can drop that allowance on the respin.

``make`` writes the respin's hand-off views beside the base's, in
``build/flow/views_respin/``: the GDS, the abstract LEF, the netlist, Liberty
and SPEF at the slow, typical and fast corners, and the constraints of both
modes. ``make view-transitions VIEWS=build/flow/views_respin`` prints the
respin's output transitions. The respin's
GDS matches the base's on every layer below Metal1, by the XOR of ``make
respin-checks``, so the base's masks for active, poly, implants, wells and
contacts serve both revisions.

The respin's RTL and bench are the base sources with the patches in
``eco/``. ``make respin-rtl`` writes the patched copy and its design
description to ``build/respin/``, and ``make respin-bench`` runs every bench
run on it, together with a clock-by-clock test of the refusal flag.
