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
            register port (``reg_*``) and BIST (``bist_*``)
South       scan (``scan_*``), west of the keep-out
==========  ============================================================

Signals use Metal1 to Metal5. TopMetal2 belongs to the chip and is not used
by the block.

Hand-off views
--------------

``make`` writes the views of the routed block into ``build/flow/views/``.

==================  ===================  ==============================================
File                Corner or mode       Contents
==================  ===================  ==============================================
``vqm.gds``                              layout, merged with the SRAMs' own GDS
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

Each SPEF is extracted from the routed layout with the kit's extraction rules
and the technology LEF's via resistance, as the sign-off extracts it. For the
slow and fast files every capacitance of the rules is scaled by 1.12 and 0.88,
with the resistance kept, which gives the maximum and minimum RC that the
sign-off times at those corners.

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

The block holds filler cells but no metal fill, and the sign-off's DRC does
not check density, so the chip's fill must cover the block's area.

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

Both revisions have the same pins, abstract, timing constraints and register
map. Read ``REVISION[7:0]`` to tell them apart, and let software follow the
table below.

=============================  ====================  ==========================
Item                           Base (0x01)           Respin (0x02)
=============================  ====================  ==========================
Ports                          as listed             unchanged
``REVISION``                   0x5651_0001           0x5651_0002
Guard-band overhead            0 bytes               20 bytes
``STATUS[8]``                  reads 0, writes have  refusal flag, write one to
                               no effect             clear
Other registers                as listed             unchanged
=============================  ====================  ==========================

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
