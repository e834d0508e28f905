Layout of the walk-list RTL
===========================

The walk list (commit ``37c158e``) changes the base netlist, so the base was
laid out again by the flow on the frozen outline, and the respin was made
again by its scripts on the new base. Synthesis gives 53,509 cells, 1.085 mm2,
54.1% of the outline (make check-floorplan), against 54,327 cells before.

Global route
------------

The first global route (run ``grt_v17``) ended at 667 tracks of overflow,
over the limit of 500, although the main route left only 173. The repair
behind the route had to mend 1.4 ns of setup after the tree, resized 1,108
cells and added 1,724 hold buffers. The worst paths were gate control's scan
of the window ends, from ``u_gate.scan_port`` and ``u_gate.scan_time`` to the
window-end registers and their clock gates. The placer had put about 750 of
gate control's cells, mostly window-end registers, in the 60 um input strip
along the west edge, down to the south edge, where the layout of the earlier
RTL had none below 1,200 um. Counted on the databases after the tree:

=========================  ============  ===========  ===================
``u_gate`` cells at x      Earlier RTL   This RTL     This RTL, strip at
under 400 um                                          half density
=========================  ============  ===========  ===================
y from 1,200 to 1,400 um   102           152          0
y under 1,200 um           0             601          1
=========================  ============  ===========  ===================

Three tries that did not address the spill were not kept:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Try
     - Main route
     - End of stage
     - Result
   * - scan chains with the flops of each clock gate together
       (``grt_v17_scan_gates``)
     - 3,306
     - 2,990
     - hold endpoints at the tree fell from 1,619 to 534, but the chains
       ran long wires along the west edge
   * - the same within 200 um of each 50 um band
       (``grt_v17_scan_segment``)
     - 204
     - 1,689
     - setup -4.59 ns at the end of the stage
   * - hold margin 0.05 ns in the global-route repair
       (``grt_v17_hold_half``)
     - 173
     - 713
     - 614 hold buffers, but the setup repair still resized 1,108 cells

A detailed route of the 667-track global route with a one-off limit of 700
(run ``route_v17_spill``) still had 4,062 violations after 11 iterations and
about 100 minutes, most of them in the input strip and under the stream
table, and was stopped.

``flow/floorplan.tcl`` now holds the input strip, below the top of the upper
banks, to half density with a partial placement blockage. The input stage
still fits, and gate control stays in the north band. The global route then
ended at 324 tracks (239 after the main route), with 583 hold buffers and
setup -1.12 ns at its end (run ``grt_v17_strip``).

Detailed route
--------------

The detailed route of that global route at 14 threads fell from 47,927
violations after the first iteration to 310 after the seventeenth, in 121
minutes, where the router stopped its first call:

::

  [WARNING DRT-9910] 310 violations are left after 17 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more room at the places above: a lower density or more padding, a larger die, or more layers. A further call goes on from these wires and may close the route.

The flow's antenna repair then added 433 jumpers and 21 diodes, and the next
call stood at 832 violations when the run was stopped, so the
layout has no routed database, views or sign-off. The first iteration of the
layout of commit ``1e67620`` had 18,209 violations at 433 tracks of
global-route overflow, so the overflow did not foretell the detailed route
here.

Of the last 832 violations, 540 lie in the 50 um strip along the north edge
above the link and free-cell macros (x from 1,800 to 2,000 um and from 2,500
to 2,600 um). The named nets there are mostly the BIST captures of the
free-cell and link macros (``u_queue.free_a_data``,
``u_queue.free_read_data``, ``u_queue.link_read_data``), the register file's
write data and counters, the BIST's macro write data and the new queue of
released frames (``u_queue.release_last``); most of the rest are nets of
buffers that the repairs added. The next layout needs more room there, as
the router says.

A try that also held the north strip over the link and free-cell macros to
half density (run ``grt_v17_north``, not kept) ended its global route at 185
tracks, but the first iteration of its detailed route left 78,696
violations, against 48,633 for the kept layout timed the same way, so less
cell area in that strip is not the room that the router asks for.

North pins
----------

The north pins (register port, time of day, BIST and the clocks and resets)
had been spread by the pin placer over the whole north edge, and 64
``bist_rdata`` pins and most of the register port's lay above the link and
free-cell macros. Their edge registers then sat in the strip above those
macros, and about 300 nets ran from the rows below the macro row up to that
strip (counted on the placement of ``grt_v17_strip``). The macros leave no
vertical track over them, so these nets squeezed through the 40 um gap
between the two macros and the 8 um between the free-cell macro and the die
edge. That is where the last violations of ``route_v17_strip`` sat.

``flow/floorplan.tcl`` now keeps the north pins west of the link macro (x
from 69 to 1,157 um). Three other tries, each placed at 4 threads, were not
kept:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Try
     - Main route
     - End of stage
     - Setup at end of stage (ns)
   * - north pins west of the link macro (``grt_v18_pins``, kept)
     - 27
     - 39
     - -1.72
   * - gap of 80 um between the link and free-cell macros and a 20 um
       channel east of the free-cell macro (``grt_v18_gap``)
     - 1,160
     - 827
     - -1.69
   * - both (``grt_v18_gap_pins``)
     - 313
     - 266
     - -3.76
   * - north pins only over the column beside the stream table
       (``grt_v18_pins_column``)
     - 11
     - 60
     - -4.52

The first detailed-route iteration of the kept try left 19,946 violations,
against 48,633 for ``grt_v17_strip`` timed the same way, and its detailed
route reached 0 violations after six iterations in about 6 minutes (run
``route_v18_pins``).

Slew and capacitance margin
---------------------------

On that route the repair on the routed wires ended at -0.427 ns of setup,
and with the fill and the sign-off's Liberty the ECO started from -0.323 ns
with 65 pins over their slew limit and 33 over their capacitance limit. The
misses were nets that run round a macro: gate control and filter nets across
the stream table, and queue-engine nets round the descriptor macro. Their
drivers had been sized at the global route for the global route's wire,
and the detailed route made these wires up to half as long again. The worst
setup path, into ``u_gate.gate_upd_end[10]``, lost 2.5 ns in one AOI gate of
the smallest size that drove 0.22 pF round the table:

::

  1    0.221    2.911    2.487   12.387 ^ _074928_/Y (sg13g2_a22oi_1)

The ECO's upsizing of the drivers could not mend them in place. The rows
round those nets are full, so legalization moved the larger cells away, and
that step lost 0.86 ns of setup and was taken back.

``flow/global_route.tcl`` now repairs slew and capacitance behind the global
route with a 40% margin (run ``grt_v18_margin``). The repair added 881
buffers against 565, the overflow stayed at 39 tracks, and setup at the end
of the stage is +0.36 ns against -1.72 ns.

Detailed route and ECO
----------------------

The detailed route of ``grt_v18_margin`` came out clean, and the repair on
the routed wires ended at +0.009 ns of setup and +0.015 ns of hold with the
kit's Liberty, with 3 pins at their limits, in 28 minutes (run
``route_v18_margin``). The ECO, timed with the fill and the sign-off's
Liberty, started from +0.152 ns of setup, +0.044 ns of hold and 3 pins
just over their limits with the fill counted (slew 2.57 and 2.53 ns against
2.51, and 0.30 pF against 0.30).

Its limits step made three drivers larger. Legalized in full rows, one of
them, the buffer behind the descriptor macro's ``A_DOUT[24]``, moved 500 um
away and left 0.17 pF on the macro's output, and a sign-off run of the
electrical check failed that pin (162.9 fF against 64 fF at the slow
corner, run ``signoff_v18_electrical``). ``flow/eco.tcl`` now puts back the
size and place of a driver that legalization moves more than 20 um
(``LIMIT_MOVE``). On this layout the step then gains nothing and is taken
back, and the electrical check passes.

Clock leaves
------------

A whole sign-off run of that layout (commit ``1f724a4``, run
``signoff_v18_first``) passed every check that it reached in 27 minutes but
``clocks``, and was stopped:

::

  fail port_skew/func/slow_1p08V_125C/clk: 0.59458 ns (at most 0.5), u_gate.tod_now[25]$_DFF_PP0_/CLK at 3.024, mean 2.429; 1 of 1359 port registers over
  fail slew/func/typ_1p20V_25C: 906.54 ps (at most 150), u_queue.free_read_data[18]$_DFF_P_/CLK; 4 of 14810 pins over

The tree is built on the placement. Two leaf buffers had landed in the north
strip and served flops below the link and free-cell macros, 440 to 490 um
away, so their wires ran round the macro row: 1,377 um for
``clknet_leaf_210_clk`` (``u_queue.free_read_data[17]`` and ``[18]``) and
891 um for ``clknet_leaf_364_clk`` (``u_gate.tod_now[25]``). The ECO's first
step now moves each clock pin that lies more than 300 um from the buffer of a
leaf net longer than 800 um to the nearest leaf of the same root at the same
depth, and removes a leaf buffer left without a load. On this layout it moved
those three pins and removed one buffer, and setup and hold with the fill
stayed at +0.152 ns and +0.044 ns.

Density over the block's own area
---------------------------------

``make density`` failed on the first layout: the 800 um window over the
keep-out corner held 24.83% Metal2 over the block's own area, under the
kit's 25%. The fill of the east column now reaches 1 um from the die's east
and south edges, the only free room left in that window, which adds 4,339
um2 of Metal2 fill.

Respin
------

The respin's scripts rebuilt both changes on this base. The first change
(guard-band overhead and revision) is a rewiring of ties, as before. The
second change reads the status write strobe from the base's synthesized
netlist as ``sg13g2_and2_1 _062377_`` on ``_015187_`` and ``_013471_``.
Both nets are driven by gates of the smallest drive, about 700 um apart: a
NOR2 in the north strip above the link macro and an inverter in the channel
west of it. One spare gate between them loaded one of them with a long wire,
and three choices of spare failed the sign-off's electrical check:

.. list-table::
   :header-rows: 1

   * - Spare for the strobe
     - Result (slow corner)
     - Run
   * - NAND2 near the flag's pins, north strip
     - ``_052098_/Y`` 325.3 fF against 300
     - ``signoff_v18_respin_first``
   * - NAND2 near both inputs' drivers (``spare_133``)
     - slew 2.68 ns against 2.507 on ``spare_133_nand2/A`` and
       ``u_regfile.global_select[1]/D``
     - ``signoff_v18_respin_part``
   * - NAND2 with the least added wire (``spare_184``), south of the link
       macro
     - slew up to 3.97 ns, setup -2.103 ns
     - ``signoff_v18_respin_nets``

``flow/respin_refusal_flag.tcl`` now builds the strobe as a spare mux2
beside the driver of one input (``S ? 0 : A``), and carries the other input
to its select through a spare inverter beside that input's driver, so that
the inverter drives the long wire. Of the two ways round, the one with less
wire in all, counted to the flag's clear gate, is taken: the mux2
``spare_159_mux2`` in the north strip on ``_015187_`` (874.6 um of wire by
the script's estimate, against 1,529.4 um the other way) and the inverter
``spare_119_inv`` on ``_013471_``. Each base net gains under 70 um of wire. A
first form took the inverter beside the pin of ``_013471_`` nearest the
mux2, south of the link macro (``spare_184_inv``): its wire ran 1,168 um
round the macro, and the electrical check failed it at 316.6 fF against
300 fF (run ``signoff_v18_respin_inv``).

In the present form the inverter's net ``u_regfile.status_write_select`` has
924 um of wire and 0.233 pF against the inverter's 0.3 pF limit, with a
slew of 1.30 ns, and setup through the strobe into the flag flop is +3.619
ns at the slow corner (read with the sign-off's slow-corner parasitics of
run ``signoff_v18_respin_elec``). The change uses 7 spare gates and flops, as
before.

The respin's own checks then passed (run ``respin_checks_v18_mux``), and its
whole sign-off run with ``--record`` gave SIGNOFF PASS with 30 checks in 119
minutes (run ``signoff_v18_respin_record``, ``runs/signoff_v18.rst``).
