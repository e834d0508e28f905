Output drive at the pins
========================

The release 1.0 layout (run ``signoff_release``) drove part of the egress bus
with edges slower than its own pins allow. The check of output transitions
that ``make check-routed`` now runs, on that layout's routed database, gives::

    check routed: bist_*  64 outputs, worst 1.984 ns at bist_rdata[15], 2 over the budget
    check routed: in_*    1 outputs, worst 0.090 ns at in_ready, 0 over the budget
    check routed: out_* 138 outputs, worst 3.378 ns at out_data[54], 110 over the budget
    check routed: reg_*  33 outputs, worst 0.457 ns at reg_rdata[9], 0 over the budget
    check routed: scan_*   9 outputs, worst 0.102 ns at scan_out[6], 0 over the budget
    check routed: output transition at the slow corner, worst 3.378 ns at out_data[54], 112 of 245 outputs over 1.00 ns

Cause
-----

Every output has a buffer of its own from the port buffering before global
placement. The placer sees a two-pin net between that buffer and the pin and
leaves the buffer next to its driver. On the egress bus the drivers are the
output AND-OR gates in the channel between the banks, at x = 461 to 1,716 um,
and the pins lie on the east edge at x = 2,595 um. ``out_data[54]`` was a
``sg13g2_buf_4`` at x = 461 um driving 0.655 pF, and ``out_data[50]``, the
end of the worst setup path, had 1.41 ns of wire after its last buffer and a
2.8 ns edge at the pin. The repair worked to the cells' own limits only, and
no limit stood on the ports, so nothing in the flow saw these edges. Two BIST
outputs on the north edge had the same fault on shorter wires.

Fix
---

- Both modes' constraints set a transition limit of 1.0 ns on every output
  (``doc/plan.rst``, Clocks and timing budgets).
- Before the repair after global placement, ``flow/port_buffers.tcl`` moves
  the buffer of every output to its pin by query.
- It then buffers each egress wire, from its driver to the pin buffer, with
  a ``sg13g2_buf_4`` every 450 um, the first beside the driver: 507 repeaters
  on the 138 egress wires. Outputs on the other edges keep their pin buffers
  alone.
- The pin buffers, the repeaters and the buffer of every input are kept from
  later repair (``dont_touch``).

Judgement at placement and global route
---------------------------------------

Each variant was timed at the slow corner on the flow's own wire estimates,
with ideal clocks at placement and the built tree at global route. The
figures are the worst output transition of the egress bus, the count of
outputs over 1.0 ns, the worst egress setup slack and the worst setup slack
of the whole block. The estimates read long unbuffered wires optimistic, so
release 1.0's egress slack here stands well above its sign-off figure.

============================  ==========  ========  =========  =========  ==========
Variant                       Egress      Over      Egress     Worst      Overflow
                              edge (ns)   1.0 ns    slack      slack      (tracks)
============================  ==========  ========  =========  =========  ==========
Release 1.0, placed           1.828       89        +1.740     +0.467
Pin buffers, placed           0.348       0         +1.140     +0.798
Pin buffers and repeaters,    0.123       0         +1.316     +0.802
placed
Release 1.0, global route     1.762       62        +1.374     +0.819     338
Pin buffers, global route     0.285       0         +0.737     -0.195     296
Pin buffers, repair with a    0.341       0         +0.898     +0.818     392
400 um wire limit
Repeaters on every output     (not timed)                                 904
Pin buffers and repeaters,    0.123       0         +1.117     +0.946     224
global route
============================  ==========  ========  =========  =========  ==========

The variants that were tried and dropped:

- Pin buffers alone (commit ``630be9b``) routed clean and met the budget, but
  the repair left the wires behind the pin buffers with edges of up to 1.8 ns
  (a ``sg13g2_nand3_1`` driving 134 fF), and the sign-off's slack and
  electrical checks gave the egress paths +0.329 ns against +0.515 ns in
  release 1.0.
- A 400 um wire limit on the repair after placement (not committed) added
  6,592 buffers over the whole block, raised the overflow to 392 tracks and
  still left the egress paths at +0.384 ns. Setup repair removed the only
  buffer of ``out_ready``, which the sign-off's electrical check failed
  (``port_buffers: 1 ports meet logic with no buffer or pad between``). The
  input buffers have been kept from repair since.
- A setup margin of 0.3 ns in the ECO on the routed layout (not committed):
  the ECO's own timing, with both corners in one session, read the egress
  paths 0.44 ns below the sign-off, and its one setup step added a slew miss
  and was taken back.
- Repeaters on every output wire, north edge included, crowded the 40 um
  strip above the north macro row, and the global route ended at 904 tracks
  of overflow, over the limit of 500.

Routed result
-------------

The layout was built from synthesis to GDS by ``make signoff`` on a clean
clone of commit ``750472c`` (run ``signoff_v11``). Its check of output
transitions in ``make check-routed`` gives::

    check routed: bist_*  64 outputs, worst 0.142 ns at bist_rdata[13], 0 over the budget
    check routed: in_*    1 outputs, worst 0.083 ns at in_ready, 0 over the budget
    check routed: out_* 138 outputs, worst 0.146 ns at out_data[92], 0 over the budget
    check routed: reg_*  33 outputs, worst 0.123 ns at reg_rdata[12], 0 over the budget
    check routed: scan_*   9 outputs, worst 0.109 ns at scan_out[7], 0 over the budget
    check routed: output transition at the slow corner, worst 0.146 ns at out_data[92], 0 of 245 outputs over 1.00 ns
    check routed: PASS output transition

======================================  ====================  ====================
Figure (slow corner unless named)       Release 1.0           Release 1.1
======================================  ====================  ====================
Egress bus, worst output transition     3.378 ns, 110 over    0.146 ns, 0 over
BIST, worst output transition           1.984 ns, 2 over      0.142 ns, 0 over
Register port, worst transition         0.457 ns              0.123 ns
Parser and scan, worst transition       0.090, 0.102 ns       0.083, 0.109 ns
Egress paths, worst setup slack         +0.515 ns             +0.394 ns
Whole block, worst setup slack          +0.515 ns             +0.314 ns
Worst hold slack (fast corner)          +0.090 ns             +0.009 ns
Electrical misses                       0                     0
Global-route overflow                   338 tracks            224 tracks
Router violations                       0                     0
Placed cells                            73,338                74,132
Cell area                               1,485,887 um2         1,497,936 um2
Power on the workload                   59.44 mW              59.76 mW
======================================  ====================  ====================

Release 1.0's transitions come from the same check on that layout's routed
database, and its slacks and the rest from run ``signoff_release``.

The egress paths did not keep all of release 1.0's margin. Of the 138
outputs, 137 have +0.585 ns or more, and ``out_data[118]`` has +0.394 ns. Its
capture flop ``u_read.bank_capture[246]`` drives 266 fF at a fanout of four,
with a 1.38 ns edge, and its AND-OR gate drives 80 fF to the inverter that
timing-driven placement left in the channel. The repeater chain itself takes
about 1.7 ns for the 1.8 mm to the pin. The repair does not resize cells on paths
with positive slack, and a setup margin in the ECO could not be used, since
the ECO reads port paths about 0.2 to 0.44 ns below the sign-off. The
block's worst setup path is now a BIST write into the gate-list macro
(``u_bist.macro_wdata[1]`` to ``A_BIST_DIN[1]``, +0.314 ns), which the output
buffers do not touch.

Hold is met with less margin than before. The worst hold paths are scan hops
of chain 8 in the register port at the fast corner (``u_regport.read_data``
into ``u_regport.addr_in``, +0.009 ns in both modes). The ECO's hold step,
with its margin of 0.06 ns, added 479 cells, and its route did not come out
clean, so the step was taken back. A trial with a margin of 0.03 ns (not
committed) added 36 cells and routed clean, but cost 0.23 ns of setup and 36
slew misses, and was taken back too.

What was not checked
--------------------

The BIST and register-port outputs were judged by their transitions only;
their wires were not given repeaters. The output transition check reads the
layout at the slow corner alone, which gives the slowest edges.
