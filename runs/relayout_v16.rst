Layout of the fixed RTL
=======================

The three fixes of the RTL (commit ``4ac39df``) change the base netlist, so
the base was laid out again by the flow on the frozen outline, and the respin
was made again by its scripts on the new base. Synthesis gives 54,327 cells,
1.094 mm2, 54.5% of the outline against 53.4% before.

Global route
------------

The global-route overflow moves with small changes of the netlist. Every run
below overflows in the same place, the 50 um strip between the north row of
macros and the north edge, above the link and free-cell macros (x from 1,000
to 2,600 um), where the register port's and register file's cells, the edge
registers of the BIST and time-of-day ports and part of gate control sit at
about 70% density and route east and west along the strip.

======================  =======  ========  ====================================
RTL                     Cells    Overflow  Result
======================  =======  ========  ====================================
``7ac502b`` (release    52,878   224       reproduces the release's figure
1.4's RTL)
register port and       53,200   1,285     over the limit of 500; gate-control
resend fixes only                          cells spread east along the strip
all three fixes         54,327   433       within the limit; routed
======================  =======  ========  ====================================

Detailed route and repair
-------------------------

The detailed route of the 433-track overflow ended with 0 violations, and
the repair on the routed wires left 0 violations after 19 rounds, with setup
+0.072 ns and hold +0.100 ns at the kit's Liberty (run ``route_v16``). The
whole flow from synthesis to the hand-off views took 57 minutes at 14 threads.

ECO on the filled layout
------------------------

The first sign-off run of this layout (``signoff_v16_first``, stopped after
its timing checks) failed electrical on two pins only:

::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_read.bank_capture[160]$_DFF_P_/SCE 2.514 ns (at most 2.507), u_read.bank_capture[33]$_DFF_P_/SCE 2.51 ns (at most 2.507)

The two pins are scan enables of bank capture flops, at the end of a 0.54 pF
branch of the ``scan_en`` tree driven by a ``sg13g2_buf_2`` (2.52 ns at the
far pin, 1.61 ns at the driver). Both modes hold ``scan_en`` by case analysis,
so the timer gave the tree no slew, and neither the repair nor the ECO saw
it. The ECO now judges the limits in one more scene, the functional
constraints without case analysis at the slow corner, which it does not use
for setup or hold. With the fill counted, that scene showed 3 slew and 5
capacitance misses, all on the scan-enable and scan-mode trees and the long
net that missed before. Two rounds of the limits step made 9 drivers larger:

==========================  ================  ================
ECO, fill counted           Before the ECO    After the ECO
==========================  ================  ================
worst setup (func, slow)    +0.111 ns         +0.110 ns
worst hold (func, fast)     +0.105 ns         +0.105 ns
slew misses                 3                 0
capacitance misses          5                 1
route violations                              0
==========================  ================  ================

The one capacitance miss left is ``_062855_/Y``, a ``sg13g2_nor2_2`` that
drives the enable of a window-end clock gate of port 0 at 0.30 pF against
0.30 pF with the fill. The next larger cell found no place within the rows
near it and landed 58 um away, which the step took back. The sign-off, which
leaves the fill out, passes the pin. The BIST step built the tree of
``macro_wdata[26]`` anew and lost 7 ps of setup, so it was taken back.

Sign-off
--------

The whole sign-off run with ``--record`` on the layout after the ECO (run
``signoff_v16_record``) gave SIGNOFF PASS, 29 checks passed, electrical 19 of
19, in 109 minutes, of which the kit's extra DRC rules took most:

=============================  ==================  ==================
Figure                         Release 1.4's RTL   This RTL
                               (``signoff_v15_``   (``signoff_v16_``
                               ``record``)         ``record``)
=============================  ==================  ==================
setup slack (func, slow)       +0.391 ns           +0.188 ns
hold slack (func, fast)        +0.022 ns           +0.094 ns
synthesized cells              52,878              54,327
wire length                    6.54 m              7.06 m
power on the workload          59.77 mW            61.61 mW
IR drop                        0.090%              0.088%
=============================  ==================  ==================

The worst setup path is the egress output ``out_data[92]`` from its bank
capture flop, +0.188 ns without the fill and +0.108 ns in the hand-off views
with it. The own checks passed on this layout: check-routed (worst output
transition 0.198 ns), the scan shift of the routed netlist through all nine
chains, the four-state simulation, the density over the block's own area
(lowest window Metal2 25.8%) and the path groups of the views (setup
+0.108 ns, hold +0.105 ns). ``make correlation`` agrees with the sign-off
within 0.004 ns on the 90 listed endpoints without the fill (run
``corr_v16``).

The respin's whole sign-off run with ``--record`` on the respin rebuilt on
this base (run ``signoff_v16_respin_record``) gave SIGNOFF PASS, 30 checks
passed, in 120 minutes. Its frozen check found no cell added, removed,
resized or moved and 108 nets routed again. Its setup (+0.188 ns) and hold
(+0.094 ns) equal the base's, its patched RTL synthesizes to 54,207 cells,
and it draws 61.59 mW with an IR drop of 0.088%. DRC with the kit's extra
rules and LVS are clean, and its mutants (93% and 90%) leave the base's four
survivors.

Release bars
------------

The sign-off was then run under the release bars on the same build, with
``signoff run signoff/vqm.toml --release`` and ``signoff run
signoff/vqm_respin.toml --release``:

.. list-table::
   :header-rows: 1
   :widths: 20 34 26 10 10

   * - Revision
     - Run
     - Verdict
     - Record
     - Time
   * - Base (0x01)
     - ``signoff_v16_release``
     - SIGNOFF PASS, 30 passed
     - 21 of 21
     - 69 min
   * - Respin (0x02)
     - ``signoff_v16_respin_release``
     - SIGNOFF PASS, 31 passed
     - 21 of 21
     - 63 min

The record check compared 21 figures of each revision with those that the
runs with ``--record`` wrote to ``runs/signoff.csv`` and passed all 21. The release bars leave the kit's extra DRC rules
out on a block of over 10,000 cells; they ran and passed in the runs with
``--record``. ``make signoff`` as one command was not run on this layout:
its own checks (check-routed, scan shift, four-state, density and the
respin's checks) ran on their own (runs ``check_routed_v16``,
``scan_shift_v16``, ``fourstate_v16``, ``density_v16``,
``respin_checks_v16``).
