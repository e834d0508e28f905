First whole sign-off
====================

``signoff run signoff/vqm.toml -j 8 --record`` ran once on the layout of
``route_first`` (RTL of commit ``fdcc67d``, 4 queues per port), whose global
route overflowed and whose detailed route stopped with 57,402 violations. It
took 66 minutes and ended:

::

  SIGNOFF FAIL vqm (not signed off): 20 passed; failed: crossings, routing, antenna, drc, lvs, slack, clocks, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The bench, coverage, gate-level simulation, equivalence of the final netlist
with the synthesized one and with the RTL, structure, placement, macros, grid,
power, IR drop, parasitics, corners, constraints and exceptions passed. Every
failing item stands in ``signoff/pending`` with its figure and cause.

A first start of the run stopped at its netlist checks, because the spare
groups' tie nets and tie cells shared their names; the final report now
renames those nets (``route_first``).

Timing
------

=====  =================  ===========  ==========  ==========  ==========
Mode   Corner             Setup (ns)   TNS (ns)    Hold (ns)   Hold TNS
=====  =================  ===========  ==========  ==========  ==========
func   slow_1p08V_125C    -5.825       -58.99      -0.098      -0.337
func   typ_1p20V_25C      +1.365       0.000       -0.197      -3.211
func   fast_1p32V_m40C    +3.184       0.000       -0.343      -13.64
shift  slow_1p08V_125C    +20.072      0.000       -1.306      -63.43
shift  typ_1p20V_25C      +21.151      0.000       -0.856      -44.67
shift  fast_1p32V_m40C    +21.779      0.000       -0.606      -43.01
=====  =================  ===========  ==========  ==========  ==========

The worst setup path runs from the register address ``u_regfile.addr[8]``
through its decode into the enable of a register-file clock gate, over five
nets of 88 to 492 fF, the last with a slew of 6.8 ns. The estimate at global
route had missed by only 0.143 ns. Outputs miss by 0.321 ns at
``out_data[23]``. The clock reaches the registers at a mean of 2.589 ns at the
slow corner, and 15 of the 1,308 port registers lie more than 0.5 ns from that
mean (worst 0.724 ns). 278 pins break the slew limit and 127 the capacitance
limit. In shift the paths from ``reg_clk`` (1.0 ns of latency) into ``clk``
(2.6 ns) miss hold by up to 1.306 ns.

Layout and decks
----------------

======================================  ==============================
Figure                                  Value
======================================  ==============================
Die                                     2,595.36 x 1,999.62 um
Core                                    2,580.00 x 1,984.50 um
Cells (without fill)                    74,678, 1.496 mm2
Utilization (cells and macros)          87.0%
Wire                                    8.11 m, 827,232 vias
Router violations                       28,187
Shorts                                  28,490
Antenna violations                      258 nets
DRC markers                             12,626
LVS                                     403 shorts, 23,804 wires on
                                        macros' inner Metal2
Power                                   60.0 mW (internal 49.1, macros
                                        24.8, clock 10.9)
Static IR drop                          0.90 mV (0.075%)
======================================  ==============================

The DRC markers are nearly all spacing on Metal2 to Metal5 (M2.b 5,923,
M3.b 3,097, M5.b 1,885, M4.b 1,616), where the router's shorts lie. Two
NW.b1 markers sit at the upper corners of the gate-list macro and are not
wiring. The IR drop feeds each rail over all of its TopMetal1 pins, since no
pitch of the chip's TopMetal2 straps is given yet; it is far below what feed
points at a real pitch will give.

Crossings
---------

The run found 3,961 crossings without an entry. Entries now list the
register-port handshake (synchronizers), its address, data, direction and
read data (qualified), the clock gates that the core reset opens, and each
domain's reset clearing the other domain's handshake synchronizer.
``signoff run --only crossings`` then leaves 3,724 crossings from the two
reset ports, which reach every register of their domain through the gate at
the output of ``reset_sync`` and not only its two flops.

What was not checked
--------------------

Density was not checked by the DRC deck. Every figure here rests on a layout
that was never routable, so timing, clocks and the electrical limits show
the detours and merged wires of that route as well as the design. The
mutation score (70% of 30, 75% of the control mutants) was pending at that
commit, and the bench has changed since.
